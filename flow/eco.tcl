# The tree is built, so the port budgets read by setup count from the mean register arrival.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
check_constraints eco
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_SL}
keep_sequential_vt
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ROUTED PARASITICS
read_spef $::env(FLOW_SPEF)
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/before.wns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/before.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/before.electrical.rpt

# CELLS BEFORE THE REPAIR
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend nets [$net getName] }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

remove_fillers
set before [cell_states]

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15 {*}$::hold_options
detailed_placement
check_placement -verbose

# WIRES TO REDO
# The router keeps sound wires, so the nets of every new, removed, moved or resized cell lose theirs.
set after [cell_states]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend touched {*}[lindex $state 3]
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend touched {*}[lindex $state 3]
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# DETAILED ROUTE
source [file join [file dirname [info script]] pin_edges.tcl]
set blockages [pin_edge_blockages]
detailed_route -output_drc $::env(FLOW_OUT)/eco.drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
report_cell_mix $::env(FLOW_OUT)/eco.cells.rpt

# FILL
# Each threshold flavour needs fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def
write_verilog $::env(FLOW_OUT)/final.v

# TIMING ON THE FINAL WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
read_spef $::env(FLOW_OUT)/final.spef
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/eco.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/eco.tns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/eco.hold.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -digits 1 > $::env(FLOW_OUT)/eco.hold_$corner.rpt
}
foreach clock {clk_core clk_ring} {
  foreach corner {slow fast} {
    report_clock_skew -clock $clock -corner $corner -digits 1 > $::env(FLOW_OUT)/eco.skew_${clock}_$corner.rpt
    report_clock_latency -clock $clock -corner $corner -digits 1 > $::env(FLOW_OUT)/eco.latency_${clock}_$corner.rpt
  }
}
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_OUT)/eco.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/eco.electrical.rpt
