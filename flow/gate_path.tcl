# CLOCK-GATE ENABLE PATHS
# The worst path to each chain bank's clock-gate enable on a final layout, read with the parasitics
# given (sign-off's extraction at SS), propagated clocks and the core period of CORE_PERIOD_PS. Both
# clock paths are expanded, so that the launch and capture arrivals, the gate's setup, the
# uncertainty and the common-path credit stand line by line. The paths are reported with the gates
# as laid out, then with each gate swapped to its RVT and to its LVT twin in this session, to give
# the gating check's setup in both. Nothing is changed or written back.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
check_constraints gate_path
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set enables [get_pins u_lz.u_chain*.u_cg.u_icg/ENA]
if {[llength $enables] != 4} {
  error "gate_path: [llength $enables] chain bank clock-gate enables found, 4 expected"
}
set summary [open $::env(FLOW_OUT)/gate_path.txt w]
foreach variant {layout R L} {
  set report $::env(FLOW_OUT)/gate_path_$variant.rpt
  set handle [open $report w]
  close $handle
  foreach pin $enables {
    set gate [get_cells -of_objects $pin]
    set master [get_property $gate ref_name]
    if {$variant ne "layout"} {
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
        error "gate_path: no threshold voltage in the name of $master"
      }
      set master $stem$variant
      replace_cell $gate $master
    }
    sta::redirect_string_begin
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
      -no_line_splits
    set text [sta::redirect_string_end]
    set handle [open $report a]
    puts $handle $text
    close $handle
    foreach {label pattern} {
      launch {([-0-9.]+) \^ u_lz.u_head[0-3].u_mem/rclk}
      enable {([-0-9.]+) [\^v] u_lz.u_chain[0-3].u_cg.u_icg/ENA}
      gate_clock {([-0-9.]+) \^ u_lz.u_chain[0-3].u_cg.u_icg/CLK}
      uncertainty {(-?[0-9.]+) +[-0-9.]+ +clock uncertainty}
      credit {(-?[0-9.]+) +[-0-9.]+ +clock reconvergence pessimism}
      setup {(-?[0-9.]+) +[-0-9.]+ +library setup time}
      slack {(-?[0-9.]+) +slack}
    } {
      if {![regexp $pattern $text -> value]} {
        error "gate_path: no $label line in the path to [get_full_name $pin] ($variant)"
      }
      set term($label) $value
    }
    set line [format "%-7s %-26s %-22s launch %6.1f enable %7.1f gate clock %7.1f uncertainty %5.1f credit %5.1f setup %6.1f slack %7.1f ps" \
                $variant [get_full_name $gate] $master $term(launch) $term(enable) $term(gate_clock) \
                $term(uncertainty) $term(credit) $term(setup) $term(slack)]
    puts $summary $line
    puts "gate_path: $line"
  }
}
close $summary
