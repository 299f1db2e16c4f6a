# The tree is built, so the port budgets read by setup count from the mean register arrival.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_constraints.tcl]
check_constraints_but_spares metal_nets
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# CHANGED NETS
# Slew and load of every net that the change routed, on the extracted layout at SS.
set file [open $::env(FLOW_PLAN)]
if {![regexp {set metal_nets \{([^\}]*)\}} [read $file] -> metal_nets]} {
  error "metal_nets: the plan names no nets"
}
close $file
set report [open $::env(FLOW_OUT)/metal.nets.rpt w]
puts $report [format "%-28s %6s %10s %10s" net pins cap_fF slew_ps]
foreach name [lsort $metal_nets] {
  set net [get_nets $name]
  set pins [get_pins -of_objects $net]
  set slew 0.0
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value ne "INF" && $value > $slew} { set slew $value }
  }
  puts $report [format "%-28s %6d %10.2f %10.1f" $name [llength $pins] [get_property $net capacitance] $slew]
}
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
