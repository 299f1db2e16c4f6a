# RELEASE 1.6 (laypnr)
# The derivative's floorplan stage ends with the 1.0 floorplan stage's own checks.
PNR_CHECKS_floorplan_area = $(PNR_CHECKS_floorplan)
