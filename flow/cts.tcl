source [file join [file dirname [info script]] setup.tcl]
check_constraints cts
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal M2-M7 -clock M2-M7

# CLOCK WIRES
# Clock trunks are priced as M5, which has a third of the default clock resistance.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# CLOCK TREE
# RVT buffers only, so the tree keeps its delay across the threshold mix of the logic.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again so that the port delays count from the mean register arrival.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
check_constraints cts

# REPAIR
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/tree.wns.rpt
repair_timing -setup
if {[sta::worst_slack -max] < 0} {
  unset_dont_use *_ASAP7_75t_SL
  repair_timing -setup
}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/cts.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/cts.tns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/cts.hold.rpt
report_clock_skew > $::env(FLOW_OUT)/cts.skew.rpt
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_OUT)/cts.paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(FLOW_OUT)/cts.hold_paths.rpt
report_cell_mix $::env(FLOW_OUT)/cts.cells.rpt

write_db $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/cts.def
write_verilog $::env(FLOW_OUT)/cts.v
