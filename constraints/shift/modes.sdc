# SHIFT MODE
# Scan mode high: the reset pins bypass their synchronizers and the tester drives them.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is not held here. The tester lowers it after the last shift edge and raises it after
# the capture edge, so its tree to every scan-enable and clock-gate test-enable pin is timed as a
# scan input against both shift clocks (scan.sdc), and the shift and capture paths both count.
