# RESETS
# The tester holds every reset pin high while it shifts, because the bypass in scan mode would
# otherwise hand a reset straight to the flip-flops between shift edges.
set_case_analysis 1 [get_ports rst_core_n]
# Held high during shift, as for the core reset.
set_case_analysis 1 [get_ports rst_cold_n]
# Held high during shift, as for the core reset.
set_case_analysis 1 [get_ports rst_ring_n]
