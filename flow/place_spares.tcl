source [file join [file dirname [info script]] setup.tcl]
check_constraints place_spares
set block [ord::get_db_block]

# SPARE GROUPS BEFORE THE CLOCK TREE
# spare_groups holds, for each group, its candidate sites on free rows, nearest the grid point
# first, from the same site query as the spare groups of release 1.2. Each group takes its first
# candidate that no cell covers. Its cells are fixed, so that the clock tree, repair and
# legalization work around them, and every input, flip-flop clocks among them, goes to the group's
# tie-low cell. Outputs stay open.
source $::env(FLOW_SITES)

proc candidate_free {cells} {
  set block [ord::get_db_block]
  foreach cell $cells {
    lassign $cell name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    set x1 [ord::microns_to_dbu $x]
    set y1 [ord::microns_to_dbu $y]
    set x2 [expr {$x1 + $width}]
    set y2 [expr {$y1 + $height}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} continue
      return 0
    }
  }
  return 1
}

set groups 0
set cells_added 0
set report [open $::env(FLOW_OUT)/place_spares.choice.rpt w]
foreach group $spare_groups {
  lassign $group name kind candidates
  set chosen -1
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    if {[candidate_free [lindex $candidates $index]]} {
      set chosen $index
      break
    }
  }
  if {$chosen < 0} {
    error "place_spares: group $name has no free candidate"
  }
  set tie [odb::dbNet_create $block spare_${name}_tie]
  set spare_insts {}
  $tie setSigType SIGNAL
  foreach cell [lindex $candidates $chosen] {
    lassign $cell inst_name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
    $inst setOrient [dict get {N R0 FS MX FN MY S R180} $orient]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[string match TIELO* $master] && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      }
    }
    incr cells_added
    lappend spare_insts $inst
  }
  # Repair must not buffer or resize the tie net or the combinational spares. The spare flip-flops
  # stay free of the mark, which the clock tree builder refuses on a register.
  $tie setDoNotTouch 1
  foreach inst $spare_insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts $report "$name $kind candidate $chosen"
  incr groups
}
close $report
global_connect
check_supplies place_spares
check_placement -verbose
puts "place_spares: $groups groups, $cells_added cells fixed before the clock tree"

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/place_spares.wns.rpt
report_cell_mix $::env(FLOW_OUT)/place_spares.cells.rpt

write_db $::env(FLOW_OUT)/place_spares.odb
write_def $::env(FLOW_OUT)/place_spares.def
write_verilog $::env(FLOW_OUT)/place_spares.v
