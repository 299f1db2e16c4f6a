# RELEASE 1.5 (laypnr)
# The stage that places the head banks' clock gates at their pins ends with the placement stage's
# own checks.
PNR_CHECKS_place_gates = placement power_grid clocked timed
