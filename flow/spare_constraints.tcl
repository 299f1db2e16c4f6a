# Spare flip-flops (spare_gNN_dff_M) have their clocks on their group's tie-low cell, so their
# unclocked clock pins are the one gap in the constraints that a layout with spare cells may show.
proc check_constraints_but_spares {stage} {
  set report $::env(FLOW_OUT)/$stage.check_setup.rpt
  check_setup -verbose > $report
  set file [open $report]
  set gaps {}
  set spare_clocks 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*spare_g\d+_dff_\d+/CLK$} $line]} {
      incr spare_clocks
    } elseif {[string trim $line] ne "" && ![regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]
              && ![known_warning $line]} {
      lappend gaps $line
    }
  }
  close $file
  if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "$stage: check_setup found gaps in the constraints, see $report"
  }
  puts "$stage: $spare_clocks spare flip-flop clocks tied low, no other gap in the constraints"
}
