# RELEASE 1.6 (laypnr)
# The derivative's floorplan stage ends with the 1.0 floorplan stage's own checks.
PNR_CHECKS_floorplan_area = $(PNR_CHECKS_floorplan)

# The report of worst slack by path class reads a saved database and writes nothing back, so it
# ends with the budget stage's checks.
PNR_CHECKS_path_classes = $(PNR_CHECKS_budget)

# The report of the MBIST run register's paths reads a saved database and writes nothing back, so
# it ends with the budget stage's checks too.
PNR_CHECKS_run_register_paths = $(PNR_CHECKS_budget)
