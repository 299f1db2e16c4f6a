source /opt/signoff/sdc.tcl

# COLUMN STREAM (clk_core)
set column_inputs [get_ports {col_valid col_data[*] col_null[*] col_tag[*] col_bytes[*] col_end_value col_end_column col_end_batch}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 720 $column_inputs
set_input_delay {*}$outside -min 0 $column_inputs
set_output_delay {*}$outside -max 720 [get_ports col_ready]
set_output_delay {*}$outside -min 0 [get_ports col_ready]
