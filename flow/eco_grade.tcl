# ECO STAGE OF RELEASE 1.7
# Release 1.5's ECO stage (flow/eco.tcl), with a step before its repair and a setup margin in
# it. Repair sizes clock gates
# into the kit's DC kinds, whose enable setup at SS is 74 to 94 ps against 40 to 55 ps in the plain
# kinds, and it never sizes a clock gate back. At 1.0 ns the column input gates' enables arrive
# 720 ps after the clock outside, and in the first layout of the mended sources ICGx8DC gates left
# u_col_in.u_cg_b at -35.6 ps, u_col_in.u_cg_a at -21.1 ps and u_lz.u_chain1 at -9.7 ps (run r36).
# Each DC gate whose enable misses setup therefore takes the plain gate of the same threshold
# flavour with the most drive (ICGx5). Its gated clock drives a buffer of the tree, and the repair
# and reroute of the stage follow as in release 1.5.
set gate_step {
# DC GATES ON FAILING ENABLES
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ne "ENA"} continue
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^ICGx[0-9p]+DC_ASAP7_75t_([RL])$} $master -> flavour]} continue
  replace_cell $cell ICGx5_ASAP7_75t_$flavour
  puts "eco_grade: [get_full_name $cell] $master to ICGx5_ASAP7_75t_$flavour, enable slack [get_property $path slack]"
  incr swapped
}
puts "eco_grade: $swapped clock gates swapped"
}

# Setup repair also keeps 10 ps in hand. It otherwise stops at 0 ps, and in the same layout the
# compressor's extension length was left at +0.5 ps through R-flavour cells that LVT would speed up.
set setup_margin 10.0

set stage [file join [file dirname [info script]] eco.tcl]
set handle [open $stage]
set script [read $handle]
close $handle
if {[regsub -all -line {^set before \[cell_states\]$} $script "&\n$gate_step" script] != 1} {
  error "eco_grade: the line that records the cells before the repair was not found once in $stage"
}
if {[regsub -all -line {^repair_timing -setup$} $script "repair_timing -setup -setup_margin $setup_margin" script] != 1} {
  error "eco_grade: the setup repair line was not found once in $stage"
}
eval $script
