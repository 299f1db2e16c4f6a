# TIMING BUDGET OF A PLACED DESIGN
# Failing endpoints and the worst paths of a database saved inside a stage, before that stage's
# repair: at global placement with ideal clocks, or with the clock tree built. Scan flip-flops,
# clock gates, derates and uncertainty are in. Nothing is changed or written back.
if {$::env(FLOW_BUDGET_CLOCKS) eq "propagated"} {
  set clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
check_constraints budget
if {$::env(FLOW_BUDGET_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/budget.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/budget.tns.rpt
# Every endpoint below zero, one path each, by path group
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 \
  > $::env(FLOW_OUT)/budget.endpoints.rpt
# The worst path of each group, with every pin, its load and slew
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(FLOW_OUT)/budget.paths.rpt
report_cell_mix $::env(FLOW_OUT)/budget.cells.rpt
