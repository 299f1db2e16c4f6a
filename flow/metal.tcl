# LIBRARIES
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

source [file join [file dirname [info script]] metal_hold.tcl]

# The tree is built, so the port budgets count from the mean register arrival.
set clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

proc known_warning {line} {
  if {![info exists ::env(FLOW_KNOWN_WARNINGS)]} {
    return 0
  }
  foreach code $::env(FLOW_KNOWN_WARNINGS) {
    if {[string first $code $line] >= 0} {
      return 1
    }
  }
  return 0
}
source [file join [file dirname [info script]] spare_constraints.tcl]

# GLOBAL ROUTE
# M1 and the grid above M7 stay as they are, so the changed nets route on M2 to M7. The slew,
# load and timing of the changed nets are read here, before the routing session details them.
set_routing_layers -signal M2-M7
set congestion $::env(FLOW_OUT)/metal.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "metal: global route overflows, see $congestion"
}

# PARASITICS
# The changed nets from their global routes, every held net from the 1.2 layout's extraction.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_HELD_SPEF)
}
check_constraints_but_spares metal

# CHANGED NETS
set report [open $::env(FLOW_OUT)/metal.global_route.rpt w]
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
report_checks -path_delay max -corner slow -through [get_nets $metal_nets] -group_path_count 10 \
  > $::env(FLOW_OUT)/metal.global_route.setup.rpt
report_checks -path_delay min -corner fast -through [get_nets $metal_nets] -group_path_count 10 \
  > $::env(FLOW_OUT)/metal.global_route.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(FLOW_OUT)/metal.global_route.electrical.rpt
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/metal.global_route.wns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/metal.global_route.whs.rpt
