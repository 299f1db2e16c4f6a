# MBIST MODE
# Scan is off, so the clock gates follow their own enables (MBIST holds the memory gates open).
set_case_analysis 0 [get_ports scan_en]
# Scan mode off, so the reset pins reach the logic only through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# MBIST RUN REGISTER
# run_q is high, so every memory wrapper selects its MBIST port. The flow's flip-flops have only an
# inverted output (QN), which then sits at 0, so each pin takes the value that its name gives.
set run_register [get_cells -hierarchical *u_mbist*run_q*]
foreach run_pin [get_pins -of_objects $run_register -filter "direction == output"] {
  set run_value [expr {[get_property $run_pin lib_pin_name] eq "QN" ? 0 : 1}]
  # run_q held high
  set_case_analysis $run_value $run_pin
}
