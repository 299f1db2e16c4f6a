source [file join [file dirname [info script]] setup.tcl]
check_constraints place_gates
set block [ord::get_db_block]

# HEAD BANK CLOCK GATES
# Each head register file has a gate for its read clock and one for its write clock. A gate goes
# beside the macro pin that it drives, outside the macro's pin edge, and legalization then takes it
# to the nearest free site.
proc gate_distance {gate pin} {
  set gate_box [$gate getBBox]
  set pin_box [$pin getBBox]
  set dx [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
  set dy [expr {abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

set gates {}
set clearance [ord::microns_to_dbu 1.5]
foreach inst [$block getInsts] {
  if {![regexp {^(.*\.u_head\d)\.u_cg_(read|write)\.u_icg$} [$inst getName] -> bank port]} continue
  set macro [$block findInst $bank.u_mem]
  set pin [$macro findITerm [dict get {read rclk write wclk} $port]]
  set before [gate_distance $inst $pin]
  set macro_box [$macro getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $clearance - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  $inst setLocation $x $pin_y
  $inst setPlacementStatus PLACED
  lappend gates [list $inst $pin $before]
}
if {[llength $gates] != 8} {
  error "place_gates: [llength $gates] head bank clock gates found, 8 expected"
}

detailed_placement
check_placement -verbose

set report [open $::env(FLOW_OUT)/place_gates.rpt w]
set farthest 0.0
foreach gate $gates {
  lassign $gate inst pin before
  set after [gate_distance $inst $pin]
  set farthest [expr {max($farthest, $after)}]
  puts $report [format "%-36s %-6s %8.2f um %8.2f um" [$inst getName] [[$pin getMTerm] getName] $before $after]
}
close $report
puts [format "place_gates: 8 head bank clock gates at their pins, the farthest %.2f um away" $farthest]

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/place_gates.wns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/place_gates.hold.rpt
report_cell_mix $::env(FLOW_OUT)/place_gates.cells.rpt

write_db $::env(FLOW_OUT)/place_gates.odb
write_def $::env(FLOW_OUT)/place_gates.def
write_verilog $::env(FLOW_OUT)/place_gates.v
