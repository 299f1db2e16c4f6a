source [file join [file dirname [info script]] metal_hold.tcl]

# ROUTE
# The global route is the timing session's, made again from the same held wiring.
set_routing_layers -signal M2-M7
global_route
set drc $::env(FLOW_OUT)/metal.drc.rpt
detailed_route -output_drc $drc -verbose 0
set markers 0
if {[file exists $drc]} {
  set file [open $drc]
  set markers [regexp -all {bbox = } [read $file]]
  close $file
}
if {$markers} {
  error "metal: detailed route leaves $markers markers, see $drc"
}
set open {}
foreach name $metal_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "metal: no wiring on [join $open {, }]"
}
puts "metal: detailed route clean"

# The changed nets' wiring goes to the splice, which writes every held net back from the 1.2 DEF.
write_def $::env(FLOW_OUT)/scratch.def
