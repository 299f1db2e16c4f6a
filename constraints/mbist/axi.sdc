source /opt/signoff/sdc.tcl

# AXI4 WRITE MASTER (clk_core)
set axi_inputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_aw* axi_w* axi_bready} -filter "direction == output"]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 500 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# axi_bid is not read, since every burst uses ID 0. Behind the clock tree the timer lists a port
# without loads as an unconstrained endpoint when its delay has a reference pin, so this budget
# counts from the clock edge.
set_input_delay -clock clk_core -max 500 [get_ports {axi_bid[*]}]
set_input_delay -clock clk_core -min 0 [get_ports {axi_bid[*]}]
