# FUNCTIONAL MODE
# Scan is off in functional use, which also keeps the clock gates under their own enables.
set_case_analysis 0 [get_ports scan_en]
# Scan mode off, so the reset pins reach the logic only through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# MBIST RUN REGISTER
# The register is left free, because it changes in functional use: a register write starts the
# test and the test ends by itself. Its paths to col_ready, to every unit clock-gate enable and to
# the memory wrappers are therefore timed at speed, beside those of the functional configuration.
