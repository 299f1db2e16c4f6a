source /opt/signoff/sdc.tcl

# The core clock's period in ps: 1111 (900 MHz) unless a speed grade gives CORE_PERIOD_PS.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1111}]

# ASYNCHRONOUS RESETS
# Each reset pin enters a three-stage synchronizer on its own clock. The pins carry the usual
# half-period input delay so that their paths are timed.
set core_resets [get_ports {rst_core_n rst_cold_n}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {round($core_period / 2.0)}] $core_resets
set_input_delay {*}$outside -min 0 $core_resets
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 4000 [get_ports rst_ring_n]
set_input_delay {*}$outside -min 0 [get_ports rst_ring_n]

# Core and cold resets are asynchronous, so they are bounded to one core period without clock latency.
set_max_delay -ignore_clock_latency $core_period -from $core_resets
# No hold check on the asynchronous core and cold resets, which are synchronized on both edges.
set_false_path -hold -from $core_resets
# The ring reset is asynchronous, so it is bounded to one ring period without clock latency.
set_max_delay -ignore_clock_latency 8000 -from [get_ports rst_ring_n]
# No hold check on the asynchronous ring reset, which is synchronized on both edges.
set_false_path -hold -from [get_ports rst_ring_n]
