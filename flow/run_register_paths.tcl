# MBIST RUN REGISTER PATHS
# The worst setup and hold path from the MBIST run register to each kind of its loads on a final
# layout, read with the parasitics given (sign-off's extraction at SS) and propagated clocks. The
# flow's constraints leave the register free, as the functional mode does. Nothing is written back.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
check_constraints run_register_paths
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set register [get_cells -hierarchical *u_mbist*run_q*]
if {[llength $register] != 1} {
  error "run_register_paths: [llength $register] run registers found, 1 expected"
}

# LOADS BY KIND
set kinds [dict create \
  col_ready [get_pins -of_objects [get_cells u_col_in.ready_q*] -filter "direction == input"] \
  clock_gates [get_pins *u_cg*.u_icg/ENA] \
  memories [get_pins -of_objects [get_cells *.u_mem] -filter "direction == input"]]

set summary [open $::env(FLOW_OUT)/run_register_paths.txt w]
dict for {kind pins} $kinds {
  if {![llength $pins]} {
    error "run_register_paths: no $kind pins found"
  }
  foreach check {max min} name {setup hold} {
    set paths [find_timing_paths -from $register -to $pins -path_delay $check]
    if {![llength $paths]} {
      error "run_register_paths: no $name path from the run register to $kind"
    }
    set path [lindex $paths 0]
    set line [format "%-16s %-5s slack %7.1f ps at %s" $kind $name [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
    puts $summary $line
    puts "run_register_paths: $line"
  }
}
close $summary
