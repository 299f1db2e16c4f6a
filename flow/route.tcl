# The tree is built, so the port budgets read by setup count from the mean register arrival.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
check_constraints route
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_SL}
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# Signals and clocks on M2 to M7. M1 holds cell pins and M8 and M9 carry the grid only.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/global_route.wns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/global_route.hold.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_OUT)/route.drc.rpt -verbose 0

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def
write_verilog $::env(FLOW_OUT)/route.v
