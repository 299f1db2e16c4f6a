# Clock arrival at the clock pins of every memory macro, with propagated clocks, in the slow corner:
# the plan's closure step for the speed grade asks that no chain bank's clock arrive before the
# head banks'. Reads the layout named by CLOCKS_DEF with the parasitics of CLOCKS_SPEF.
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
if {$::env(CLOCKS_SPEF) eq ""} {
  error "memory_clocks: no parasitics named"
}
read_spef $::env(CLOCKS_SPEF)
set_propagated_clock [all_clocks]
# Timing is updated once before pins are asked for their arrival.
report_tns

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(clk|rclk|wclk)$} $pin]} continue
    set name "[$inst getName]/$pin"
    set late [get_property [get_pins $name] arrival_max_rise]
    set early [get_property [get_pins $name] arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      error "memory_clocks: $name has no clock arrival"
    }
    puts [format "memory_clocks: %-28s %-5s late_ps %7.1f early_ps %7.1f" [$inst getName] $pin $late $early]
    incr count
  }
}
if {$count == 0} {
  error "memory_clocks: no memory clock pin found"
}
puts "memory_clocks: $count clock pins"
