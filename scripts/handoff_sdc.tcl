foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}

# WRITE
# The port budgets count from the mean clock arrival of the built tree, as at sign-off, so the
# layout and its parasitics are read before the mode's files.
if {$::env(SDC_STEP) eq "write"} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $::env(SDC_DEF)
  read_spef $::env(SDC_SPEF)
  set clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  write_sdc $::env(SDC_OUT)
}

# READ BACK
# The written file is read on the hand-off netlist alone, as an integrator would, and written again.
if {$::env(SDC_STEP) eq "read"} {
  read_verilog $::env(SDC_NETLIST)
  link_design $::env(FLOW_TOP)
  read_sdc $::env(SDC_FILES)
  write_sdc $::env(SDC_OUT)
}
