# The tree is built, so the port budgets read by setup count from the mean register arrival.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_constraints.tcl]
check_constraints_but_spares spares
set_propagated_clock [all_clocks]

# TIMING ON THE FINAL WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
read_spef $::env(FLOW_OUT)/final.spef
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/spares.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/spares.tns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/spares.hold.rpt
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_OUT)/spares.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/spares.electrical.rpt
