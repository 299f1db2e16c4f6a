# CLOCKS
# Both clock ports run at 100 MHz in shift, each domain with its own chains.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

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
