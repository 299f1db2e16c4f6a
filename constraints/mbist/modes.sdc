# MBIST MODE
# Scan is off, so the clock gates follow their own enables (MBIST holds the memory gates open).
set_case_analysis 0 [get_ports scan_en]
# Scan mode off, so the reset pins reach the logic only through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# The MBIST run register is high, so every memory wrapper selects its MBIST port.
# Synthesis keeps register polarity, so the flip-flop's output pin carries run_q itself.
set run_register [get_cells -hierarchical *u_mbist*run_q*]
set_case_analysis 1 [get_pins -of_objects $run_register -filter "direction == output"]
