source /opt/signoff/sdc.tcl

# The core clock's period in ps: 1111 (900 MHz) unless a speed grade gives CORE_PERIOD_PS.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1111}]

# REGISTER RING (clk_ring)
# ring_id is a strap that never moves while clk_ring runs. It is timed as an ordinary ring input
# at the ring budget, which a static pin meets with room and which needs no exception.
set ring_inputs [get_ports {ring_id[*] ring_in_valid ring_in_sop ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# RING TO CORE CROSSING
# Request, address and data reach the core through two-stage synchronizers and stay stable
# meanwhile, so they are bounded to one core period without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold check on the synchronized ring to core crossing.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Acknowledge, status and read data cross back the same way, with the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold check on the synchronized core to ring crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
