source [file join [file dirname [info script]] power.tcl]

# POWER BY INSTANCE
# Each cell is put in the group that report_power counts it in: memories, then cells whose outputs
# are all clocks, then registers, then the rest.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set name [get_full_name $inst]
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clocks 0
  foreach pin $outputs {
    if {[sta::is_clock $pin]} { incr clocks }
  }
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set group macro
  } elseif {[llength $outputs] && $clocks == [llength $outputs]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  puts $table [join [list $name [get_property $inst ref_name] $group {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_report: instances written to $::env(POWER_INSTANCES)"
