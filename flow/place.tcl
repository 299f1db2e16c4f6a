source [file join [file dirname [info script]] setup.tcl]
check_constraints place

# CELLS FOR REPAIR
# The weakest sizes crowd the pins, and DFFHQx4 has no scan twin. SLVT leaks several times more
# than RVT, so it is held back until RVT and LVT have failed to meet the clock.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set_dont_use *_ASAP7_75t_SL
keep_sequential_vt

# ROUTING LAYERS
# Signals stay on M2 to M7. M1 holds the cell pins and M8 and M9 belong to the grid.
set_routing_layers -signal M2-M7 -clock M2-M7

# SCAN FLIP-FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect
check_supplies place

# PORT BUFFERS
# Every switching port gets its own RVT buffer. buffer_ports passes over scan_en and scan_mode,
# which are constant in this mode, so they get theirs by hand and their trees from repair.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/global.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/global.tns.rpt
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_OUT)/global.paths.rpt

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
check_constraints place
# Saved for the timing budget of the design as synthesized, before repair (flow/budget.tcl)
write_db $::env(FLOW_OUT)/global.odb

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
if {[sta::worst_slack -max] < 0} {
  unset_dont_use *_ASAP7_75t_SL
  keep_sequential_vt
  repair_timing -setup
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/place.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/place.tns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/place.hold.rpt
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_OUT)/place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/place.electrical.rpt
report_design_area > $::env(FLOW_OUT)/place.area.rpt

report_cell_mix $::env(FLOW_OUT)/place.cells.rpt

write_db $::env(FLOW_OUT)/place.odb
write_def $::env(FLOW_OUT)/place.def
write_verilog $::env(FLOW_OUT)/place.v
