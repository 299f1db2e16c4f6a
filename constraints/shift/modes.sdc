# SHIFT MODE
# Scan enable high: every flip-flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan mode high: the reset pins bypass their synchronizers and the tester drives them.
set_case_analysis 1 [get_ports scan_mode]
