# RELEASE 1.5 (laypnr)
# The stage that places the head banks' clock gates at their pins ends with the placement stage's
# own checks.
PNR_CHECKS_place_gates = placement power_grid clocked timed

# The shift-mode hold stage on the routed layout ends with the ECO stage's closing checks, and loads
# both corners, so it lets the same two messages pass.
PNR_CHECKS_shift_hold = $(PNR_CHECKS_eco)
PNR_ALLOW_shift_hold = $(PNR_ALLOW_eco)
