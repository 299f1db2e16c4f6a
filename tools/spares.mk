# SPARE CELLS (laypnr)
# The stage's first session holds the 1.1 wiring as special nets, whose shapes the placement check
# counts as blocking the cells under them, so that session ends with no checks of the tool's own.
# The session that reads the spliced layout back makes them. Global routing there runs without
# timing (GRT-0300, GRT-0301), since it routes only the tie nets. The extraction session loads both
# corners and allows what the 1.0 stages with both corners allow.
PNR_CHECKS_spares =
PNR_ALLOW_spares = GRT-0300 GRT-0301
PNR_CHECKS_spares_db = placement power_grid routed route_violations
PNR_CHECKS_spares_timing = clocked timed
PNR_ALLOW_spares_timing = $(PNR_ALLOW_cts)
SPARES_HOOKS := tools/spares_hooks.tcl
