# DESIGN
# The routed 1.2 layout is read from its DEF, because turning nets into special nets on a database
# read from .odb stops the router.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_INPUT_DEF)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

source [file join [file dirname [info script]] metal_edits.tcl]
puts "metal: [llength $metal_nets] nets to route"

# HELD WIRING
# Every other net becomes special, with its wires and vias as special shapes, so that the router
# sees them as fixed metal and routes only the changed nets.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $metal_nets} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$via eq "NULL"} {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire $via $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "metal: $held nets held as fixed metal"
