set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# RVT comes first so that it sets the units and is preferred; the memories come last.
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)

# CELLS
# Flip-flops without a scan twin, the scan flip-flops that the layout swaps in, the weakest sizes
# and every sequential cell that is not RVT are left out.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL
}

# REGISTERS
# Registers keep their names and polarity so that the RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
set list_folder [file dirname $::env(SYNTH_RTL_LIST)]
set list [open $::env(SYNTH_RTL_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} continue
  if {![file exists $line]} { set line [file join $list_folder $line] }
  lappend sources $line
}
close $list

if {[info exists ::env(COMPARE_BYTES)] && $::env(COMPARE_BYTES) ne ""} {
  read_rtl -top $top -parameter COMPARE_BYTES=$::env(COMPARE_BYTES) {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# BUILD
synthesize -effort medium -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

write_netlist $out/$top.v
