source /opt/signoff/sdc.tcl

# SCAN CHAINS
# Chains 0 to 14 shift on clk_core and chain 15 on clk_ring, with half the shift period outside.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap index $core_chains { string cat "scan_in\[" $index "\]" }]]
set core_scan_outputs [get_ports [lmap index $core_chains { string cat "scan_out\[" $index "\]" }]]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 5000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# SCAN ENABLE
# One port drives the scan-enable pins of both domains' flip-flops and the test enable of every
# clock gate. It changes between shift edges, with half the shift period outside, and is timed
# against clk_core into both domains, which run at the same shift period.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
