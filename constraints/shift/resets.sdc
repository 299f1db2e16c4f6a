source /opt/signoff/sdc.tcl

# RESETS
# In scan mode the tester drives the reset pins in step with the shift clock, so they are
# ordinary inputs here.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5000 [get_ports {rst_core_n rst_cold_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_core_n rst_cold_n}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports rst_ring_n]
set_input_delay {*}$outside -min 0 [get_ports rst_ring_n]
