# MBIST MODE OF RELEASES 1.0 TO 1.4
# These releases are signed off with this file as it stood. The constant sits on the MBIST run
# register's output pin, which is QN on every flip-flop of the flow, so this mode holds run_q low
# and times the functional configuration. The current releases read constraints/mbist/modes.sdc.
set_case_analysis 0 [get_ports scan_en]
# Scan mode off, so the reset pins reach the logic only through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# The run register's output pin at 1, which is run_q at 0 (see above).
set run_register [get_cells -hierarchical *u_mbist*run_q*]
set_case_analysis 1 [get_pins -of_objects $run_register -filter "direction == output"]
