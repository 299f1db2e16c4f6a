set_thread_count 1
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCKS_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCKS_DEF)
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# PARASITICS
# Extracted SPEF where the layout has one, else the placement estimate with the flow's clock wire setting.
if {$::env(CLOCKS_SPEF) ne ""} {
  read_spef $::env(CLOCKS_SPEF)
  puts "clocks: parasitics extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
  puts "clocks: parasitics estimated"
}
set_propagated_clock [all_clocks]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# TREES
# A port that still drives many pins directly has no tree behind it.
foreach clock {clk_core clk_ring} {
  set fanout [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
  set arrivals {}
  set untimed 0
  set falling 0
  set fall_edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
      # The timer carries only the falling edge through the ICGx1 model, so a sink behind a gate
      # is measured on that edge, less half the period (the constraints give no other waveform).
      set late [get_property $pin arrival_max_fall]
      set early [get_property $pin arrival_min_fall]
      if {![finite $late] || ![finite $early]} {
        incr untimed
        continue
      }
      set late [expr {$late - $fall_edge}]
      set early [expr {$early - $fall_edge}]
      incr falling
    }
    lappend arrivals $late $early
  }
  puts "clocks: $clock untimed $untimed falling $falling"
  set sinks [expr {[llength $arrivals] / 2}]
  if {$sinks == 0} {
    puts "clocks: $clock sinks 0 root_fanout $fanout"
    continue
  }
  set late [tcl::mathfunc::max {*}$arrivals]
  set early [tcl::mathfunc::min {*}$arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  puts [format "clocks: %s sinks %d root_fanout %d min_ps %.2f max_ps %.2f mean_ps %.2f" \
    $clock $sinks $fanout $early $late [expr {$sum / [llength $arrivals]}]]
}

# SKEW AS THE TIMER SEES IT
report_clock_skew -setup -digits 2
report_clock_skew -hold -digits 2

# MEMORY CLOCK PIN PAIRS
# A register file with a read and a write clock pin: each pin's arrival, so that the spread of a
# bank's pair can be reported. The timer gives no check between the two pins.
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst findITerm rclk] eq "NULL" || [$inst findITerm wclk] eq "NULL"} continue
  set figures {}
  foreach pin {rclk wclk} {
    set name "[$inst getName]/$pin"
    set late [get_property [get_pins $name] arrival_max_rise]
    set early [get_property [get_pins $name] arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
      set late [get_property [get_pins $name] arrival_max_fall]
      set early [get_property [get_pins $name] arrival_min_fall]
      if {[finite $late] && [finite $early]} {
        set late [expr {$late - $half_period}]
        set early [expr {$early - $half_period}]
      } else {
        set late none
        set early none
      }
    }
    lappend figures $late $early
  }
  if {[lsearch $figures none] >= 0} {
    puts "clocks: pair [$inst getName] untimed"
    continue
  }
  puts [format "clocks: pair %s read_late %.2f read_early %.2f write_late %.2f write_early %.2f" \
    [$inst getName] {*}$figures]
}
