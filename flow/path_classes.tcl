# WORST SLACK BY PATH CLASS
# The paths that the area derivative's placement moves, on a placed database with ideal clocks or on
# a routed one with its parasitics and propagated clocks. Nothing is changed or written back.
if {[info exists ::env(FLOW_SPEF)]} {
  set clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
check_constraints path_classes
if {[info exists ::env(FLOW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

proc memory_pins {pattern} {
  get_pins -of_objects [get_cells $pattern] -filter "direction == input"
}
proc registers {pattern} {
  get_cells -filter "is_sequential == true" $pattern
}

# CLASSES
set classes [list \
  "column input to registers" [get_ports col_*] [all_registers] \
  "column unit to transpose unit" [registers u_col_in.*] [concat [registers u_transpose.*] [memory_pins u_transpose.u_bank*.u_mem]] \
  "transpose logic to transpose banks" [registers u_transpose.*] [memory_pins u_transpose.u_bank*.u_mem] \
  "transpose unit to row assembler" [concat [registers u_transpose.*] [get_cells u_transpose.u_bank*.u_mem]] [registers u_row_asm.*] \
  "row assembler to page buffers" [registers u_row_asm.*] [memory_pins u_lz.u_copy*.u_mem] \
  "into the packer" [all_registers] [registers u_pack.*] \
  "into the AXI master" [all_registers] [registers u_axi_wr.*] \
  "AXI inputs" [get_ports axi_*] [all_registers] \
  "AXI outputs" [all_registers] [get_ports axi_*] \
  "compressor" [registers u_lz.*] [registers u_lz.*] \
  "head banks to chain banks" [get_cells u_lz.u_head*.u_mem] [memory_pins u_lz.u_chain*.u_mem] \
]
# The 1 GHz grade of release 1.5 (FLOW_PATH_CLASSES=grade) adds the classes that its plan names:
# the chain banks' clock-gate enables, the match extender, and the column input gates' enables.
if {[info exists ::env(FLOW_PATH_CLASSES)] && $::env(FLOW_PATH_CLASSES) eq "grade"} {
  lappend classes \
    "head banks to chain gate enables" [get_cells u_lz.u_head*.u_mem] [get_pins u_lz.u_chain*.u_cg.u_icg/ENA] \
    "into the match extender" [all_registers] [registers u_lz.u_extend.*] \
    "column inputs to column gate enables" [get_ports col_*] [get_pins u_col_in.u_cg*.u_icg/ENA]
}
set report [open $::env(FLOW_OUT)/path_classes.rpt w]
foreach {name from to} $classes {
  set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "path_classes: no path in class $name"
  }
  set path [lindex $ends 0]
  set line [format "%-40s %8.1f  %s -> %s" $name [expr {[get_property $path slack] * 1.0}] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts "path_classes: $line"
}
close $report
