source /opt/signoff/sdc.tcl

# The core clock's period in ps: 1111 (900 MHz) unless a speed grade gives CORE_PERIOD_PS.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1111}]

# SCAN PORTS
# Chains 0 to 14 run on clk_core and chain 15 on clk_ring. The ports keep half a period of their clock.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap index $core_chains { string cat "scan_in\[" $index "\]" }]]
set core_scan_outputs [get_ports [lmap index $core_chains { string cat "scan_out\[" $index "\]" }]]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {round($core_period / 2.0)}] $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {round($core_period / 2.0)}] $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
