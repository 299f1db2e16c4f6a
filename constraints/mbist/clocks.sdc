# CLOCKS
# The core clock's period in ps: 1111 (900 MHz) unless a speed grade gives CORE_PERIOD_PS.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1111}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 8000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they carry twice the cell derate.
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}
