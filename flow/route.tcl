# The tree is built, so the port budgets read by setup count from the mean register arrival.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
check_constraints route
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_SL}
keep_sequential_vt
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# Signals and clocks on M2 to M7. M1 holds cell pins and M8 and M9 carry the grid only.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
source [file join [file dirname [info script]] pin_edges.tcl]
set blockages [pin_edge_blockages]
puts "route: [llength $blockages] pin edges blocked on M5"
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/global_route.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/global_route.tns.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -digits 1 > $::env(FLOW_OUT)/global_route.hold_$corner.rpt
}

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_OUT)/route.drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

report_cell_mix $::env(FLOW_OUT)/route.cells.rpt

# FILL
# Each threshold flavour needs fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def
write_verilog $::env(FLOW_OUT)/route.v

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/route.spef
read_spef $::env(FLOW_OUT)/route.spef
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/route.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/route.tns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/route.hold.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -digits 1 > $::env(FLOW_OUT)/route.hold_$corner.rpt
}
foreach clock {clk_core clk_ring} {
  foreach corner {slow fast} {
    report_clock_skew -clock $clock -corner $corner -digits 1 > $::env(FLOW_OUT)/route.skew_${clock}_$corner.rpt
    report_clock_latency -clock $clock -corner $corner -digits 1 > $::env(FLOW_OUT)/route.latency_${clock}_$corner.rpt
  }
}
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_OUT)/route.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/route.electrical.rpt
