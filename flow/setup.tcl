# LIBRARIES
# From the clock tree on, the fast corner is loaded beside the slow one so that hold is repaired at both.
if {[info exists ::env(FLOW_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}
set_thread_count $::env(FLOW_THREADS)

# CONSTRAINTS
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

# SETTINGS
# The values that the 900 MHz releases are built with. A speed grade names a settings file of its
# own in FLOW_SETTINGS, which changes them.
# sequential_vt: the one threshold flavour of flip-flops and latches; empty for any.
set ::sequential_vt {}
# clock_gate_vts: the threshold flavours that clock gates may take; empty for any.
set ::clock_gate_vts {}
# hold_options: further options of hold repair.
set ::hold_options {}
# pin_table: a pin table (make views) whose places the floorplan gives the pins; empty to place them.
set ::pin_table {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# Flip-flops and latches of other flavours than sequential_vt, and clock gates of flavours outside
# clock_gate_vts, are left out of repair. Each stage calls this after its own don't-use lists, and
# again after it frees a flavour.
proc keep_sequential_vt {} {
  foreach vt {R L SL} {
    if {$::sequential_vt ne "" && $vt ne $::sequential_vt} {
      set_dont_use [list DFF*_ASAP7_75t_$vt SDF*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt]
    }
    if {[llength $::clock_gate_vts] && $vt ni $::clock_gate_vts} {
      set_dont_use [list ICG*_ASAP7_75t_$vt]
    }
  }
}

# CHECKS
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

# An unconstrained endpoint, an unclocked register or a loop stops the stage. The one exception is
# a spare flip-flop (spare_gNN_dff_M) of a layout that carries spare groups from placement on: its
# clock is on its group's tie-low cell, and it is counted.
proc check_constraints {stage} {
  set report $::env(FLOW_OUT)/$stage.check_setup.rpt
  check_setup -verbose > $report
  set lines {}
  set spare_clocks 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    # Library warnings that the tool layer has judged (FLOW_KNOWN_WARNINGS) are not gaps.
    if {[string trim $line] eq "" || [known_warning $line]} continue
    if {[regexp {^\s*spare_g\d+_dff_\d+/CLK$} $line]} {
      incr spare_clocks
      continue
    }
    lappend lines $line
  }
  close $file
  # The summary line of unclocked pins counts the spare clocks alone when nothing else is left.
  if {$spare_clocks && [llength $lines] == 1 && [regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $lines 0] -> count]
      && $count == $spare_clocks} {
    set lines {}
  }
  set text [join $lines "\n"]
  if {$text ne ""} {
    puts $text
    error "$stage: check_setup found gaps in the constraints, see $report"
  }
  if {$spare_clocks} {
    puts "$stage: $spare_clocks spare flip-flop clocks tied low, no other gap in the constraints"
  }
}

# Every supply pin must be on VDD or VSS once global_connect has run.
proc check_supplies {stage} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr open
      }
    }
  }
  if {$open} {
    error "$stage: $open supply pins are unconnected"
  }
}

# Cell count, area and threshold mix, without macros and taps.
proc report_cell_mix {file} {
  set cells 0
  set area 0.0
  array set flavour {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr flavour($vt)
    }
  }
  set summary [open $file w]
  puts $summary "cells $cells"
  puts $summary [format "area_um2 %.1f" $area]
  foreach vt {R L SL} {
    puts $summary [format "share_%s %.1f" $vt [expr {100.0 * $flavour($vt) / $cells}]]
  }
  close $summary
}
