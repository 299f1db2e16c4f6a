# FUNCTIONAL ECO (laypnr)
# The release 1.1 stage ends with the same checks as the 1.0 ECO stage, and allows the same
# library messages, since it loads both corners. A new load on a net that carries the 1.0
# sign-off parasitics is reported as STA-3192, and that net's parasitics are then estimated
# until it is routed again, which is what the stage intends.
PNR_CHECKS_functional_eco = placement power_grid clocked timed routed route_violations
PNR_ALLOW_functional_eco = $(PNR_ALLOW_cts) STA-3192
