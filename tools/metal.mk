# METAL-ONLY CHANGE (laypnr)
# Both sessions hold every unchanged net as special metal, whose shapes the placement check counts
# as blocking the cells under them, so they end with no checks of the tool's own; the session that
# reads the spliced layout back makes them. Global routing runs without timing (GRT-0300,
# GRT-0301), and the session that reads timing at global route loads both corners.
PNR_CHECKS_metal =
PNR_ALLOW_metal = GRT-0300 GRT-0301 $(PNR_ALLOW_cts)
PNR_CHECKS_metal_route =
PNR_ALLOW_metal_route = GRT-0300 GRT-0301
PNR_CHECKS_metal_nets = clocked timed
PNR_ALLOW_metal_nets = $(PNR_ALLOW_cts)
