# MERGED FUNCTIONAL AND MBIST MODE
# Synthesis and layout optimize with this file in place of the functional mode's case analysis.
# The other files are the functional mode's, since the MBIST mode differs from it only in the
# MBIST run register. That register is left free here, so the paths of both modes are timed and
# repaired together: the functional ports and the MBIST ports of every memory wrapper, for setup
# and for hold. Sign-off's functional mode also leaves the register free, and its MBIST mode holds
# it high.
#
# Scan is off, which keeps the clock gates under their own enables.
set_case_analysis 0 [get_ports scan_en]
# Scan mode off, so the reset pins reach the logic only through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
