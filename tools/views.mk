# VIEWS (laypnr)
# The views read the final layout and change nothing, so their stages end with no checks of the
# tool's own. This block stands in a file of its own because tools.mk is part of every layout
# stage's stamp, and a change there would redo the whole layout.
PNR_CHECKS_abstract =
PNR_CHECKS_timing_model =

# write_timing_model warns that it leaves out exceptions with -through or -to (LPN-0006), which
# stops a --no-guess run. Those of the modes bound the synchronized crossings between the two
# clocks inside the block, from register to register, where no arc of a port runs.
PNR_ALLOW_timing_model = LPN-0006

# write_timing_model in 0.25.0 derates the port checks but writes the clock-to-output and clock
# tree arcs with plain delays, which flow/timing_model.tcl scales afterwards. It writes the same
# model with or without driving cells on the ports, so they change only the session's own slack.
