# DESIGN
# The routed 1.1 layout is read from its DEF, because turning nets into special nets on a database
# read from .odb stops the router.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_INPUT_DEF)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Every inst and net of 1.1, fill aside
set old_nets {}
foreach net [$block getNets] {
  lappend old_nets [$net getName]
}

# GROUPS
# spare_groups holds for each group its candidate sites, nearest the grid point first.
source $::env(FLOW_SITES)
set choice {}
foreach group $spare_groups {
  dict set choice [lindex $group 0] 0
}

proc inst_box {master x y} {
  set master [[ord::get_db] findMaster $master]
  set x1 [ord::microns_to_dbu $x]
  set y1 [ord::microns_to_dbu $y]
  list $x1 $y1 [expr {$x1 + [$master getWidth]}] [expr {$y1 + [$master getHeight]}]
}

# Fill under the group goes, and nothing else may stand there.
proc clear_sites {cells} {
  set block [ord::get_db_block]
  foreach cell $cells {
    lassign $cell name master x y orient
    lassign [inst_box $master $x $y] x1 y1 x2 y2
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} continue
      if {![string match FILLER* [[$inst getMaster] getName]]} {
        error "spares: $name would overlap [$inst getName]"
      }
      odb::dbInst_destroy $inst
    }
  }
}

# Inputs, flip-flop clocks among them, go to the group's tie-low cell. Outputs stay open.
proc add_group {name cells} {
  set block [ord::get_db_block]
  clear_sites $cells
  set tie [odb::dbNet_create $block spare_${name}_tie]
  $tie setSigType SIGNAL
  foreach cell $cells {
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
  }
}

proc remove_group {name cells} {
  set block [ord::get_db_block]
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    if {$inst ne "NULL"} { odb::dbInst_destroy $inst }
  }
  set tie [$block findNet spare_${name}_tie]
  if {$tie ne "NULL"} { odb::dbNet_destroy $tie }
}

proc candidate {group} {
  lindex [lindex $group 2] [dict get $::choice [lindex $group 0]]
}

foreach group $spare_groups {
  add_group [lindex $group 0] [candidate $group]
}
global_connect

# HELD WIRING
# Each 1.1 net becomes special, with its wires and vias as special shapes, so that the router sees
# them as fixed metal and routes only the new tie nets.
set held 0
foreach name $old_nets {
  set net [$block findNet $name]
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$via eq "NULL"} {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire $via $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "spares: $held nets of 1.1 held as fixed metal"

# TIE NETS
# The router's hooks name the new cells whose pins it cannot reach.
source $::env(FLOW_HOOKS)
set_routing_layers -signal M2-M7
set drc $::env(FLOW_OUT)/spares.drc.rpt
for {set round 0} {$round < 4} {incr round} {
  # Judged at global route: the tie nets must fit the tracks that the held wiring leaves.
  set congestion $::env(FLOW_OUT)/congestion_$round.rpt
  file delete $congestion
  global_route -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "spares: global route overflows in round $round, see $congestion"
  }
  puts "spares: round $round, global route without overflow"
  set unreachable {}
  if {[catch {detailed_route -output_drc $drc -verbose 0} message]} {
    set unreachable [unreachable_cells $::env(FLOW_LOG)]
    if {![llength $unreachable]} {
      error $message
    }
  }

  # A group with a pin out of reach, a marker over it or a tie net without wire moves to its next
  # candidate. Where a pin was out of reach, nothing was routed and only those groups move.
  set markers {}
  if {![llength $unreachable] && [file exists $drc]} {
    set file [open $drc]
    foreach line [split [read $file] "\n"] {
      if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
        lappend markers [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
      }
    }
    close $file
  }
  set failed {}
  foreach group $spare_groups {
    set name [lindex $group 0]
    set cells [candidate $group]
    set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
    foreach cell $cells {
      lassign [inst_box [lindex $cell 1] [lindex $cell 2] [lindex $cell 3]] a b c d
      set x1 [expr {min($x1, $a)}]; set y1 [expr {min($y1, $b)}]
      set x2 [expr {max($x2, $c)}]; set y2 [expr {max($y2, $d)}]
    }
    set bad 0
    foreach cell $cells {
      if {[lindex $cell 0] in $unreachable} { set bad 1 }
    }
    if {![llength $unreachable] && [[$block findNet spare_${name}_tie] getWire] eq "NULL"} { set bad 1 }
    foreach marker $markers {
      lassign $marker a b c d
      if {$a <= $x2 + 1000 && $c >= $x1 - 1000 && $b <= $y2 + 1000 && $d >= $y1 - 1000} { set bad 1 }
    }
    if {$bad} { lappend failed $group }
  }
  puts "spares: round $round, [llength $markers] markers, [llength $failed] groups to move"
  if {![llength $failed]} break
  foreach group $failed {
    set name [lindex $group 0]
    set next [expr {[dict get $choice $name] + 1}]
    if {$next >= [llength [lindex $group 2]]} {
      error "spares: $name has no candidate left"
    }
    remove_group $name [candidate $group]
    dict set choice $name $next
    add_group $name [candidate $group]
  }
  global_connect
}
if {[llength $failed]} {
  error "spares: [llength $failed] groups still fail to route after $round rounds"
}

# REFILL
# The placement check follows on the spliced layout, since here the held wiring is special and
# counts as blocking the cells under it.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# The tie nets' wiring and the new cells go to the splice. The held nets are written back from
# the 1.1 DEF, not from here.
set chosen [open $::env(FLOW_OUT)/spares.choice.rpt w]
foreach group $spare_groups {
  puts $chosen "[lindex $group 0] [lindex $group 1] candidate [dict get $choice [lindex $group 0]]"
}
close $chosen
write_def $::env(FLOW_OUT)/scratch.def
