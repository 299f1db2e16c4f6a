# RELEASE 1.7 (laypnr)
# The report of the chain banks' clock-gate enable paths reads a saved database and writes nothing
# back, so it ends with the budget stage's checks.
PNR_CHECKS_gate_path = $(PNR_CHECKS_budget)

# Release 1.7's shift-mode hold stage is release 1.5's with the grade's margin, so it ends with the
# same checks and lets the same two messages pass.
PNR_CHECKS_shift_hold_grade = $(PNR_CHECKS_shift_hold)
PNR_ALLOW_shift_hold_grade = $(PNR_ALLOW_shift_hold)

# Release 1.7's ECO stage is release 1.5's with steps before its repair, so it ends with the same
# checks. Its split of late enables puts new pins on nets that the routed parasitics hold, which
# the timer reports as STA-3192 and then times by estimates until the nets are routed again.
PNR_CHECKS_eco_grade = $(PNR_CHECKS_eco)
PNR_ALLOW_eco_grade = $(PNR_ALLOW_eco) STA-3192
