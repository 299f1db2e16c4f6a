# The tree is built, so the port budgets read by setup count from the mean register arrival.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
check_constraints functional_eco
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_SL}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# SIGN-OFF PARASITICS OF RELEASE 1.0
read_spef -corner slow $::env(FLOW_SPEF_SLOW)
read_spef -corner fast $::env(FLOW_SPEF_FAST)
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/before.wns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/before.hold.rpt

# CELLS AND WIRES OF RELEASE 1.0
set old_cells {}
set old_places {}
set old_status {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  lappend old_cells [$inst getName]
  dict set old_status [$inst getName] [$inst getPlacementStatus]
  dict set old_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set old_nets {}
foreach net [$block getNets] {
  lappend old_nets [$net getName]
}

remove_fillers
global_route -start_incremental

# PATCH
# The patch copies the changed registers' cones from the synthesis of the patched RTL, joins the
# new registers to their banks' clock nets and scan chains, and sweeps the gates left unloaded.
set touched_nets {}

# Names read from Verilog keep the escapes of their brackets in the database, port nets do not.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "functional_eco: no [string tolower $kind] $name"
  }
  return $object
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set net [find_object Net $net_name]
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets [$net getName]
  }
}

proc eco_connect {name pin net_name} {
  set iterm [[find_object Inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets [$old getName]
    $iterm disconnect
  }
  set net [find_object Net $net_name]
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

proc eco_remove {name} {
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend ::touched_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

source $::env(FLOW_PATCH)
global_connect
check_supplies functional_eco

# PLACEMENT OF THE NEW CELLS
# Every cell of release 1.0 is locked, so the legalizer moves only the new cells into free sites.
proc lock_old_cells {locked} {
  foreach name $::old_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    if {$locked && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [dict get $::old_status $name]
    }
  }
}

lock_old_cells 1
detailed_placement
lock_old_cells 0
check_placement -verbose

# REPAIR ON THE CHANGED NETS
# Cells and nets of release 1.0 are held, clock nets among them, so repair can size and buffer
# only the new cells and the nets whose pins the patch changed.
set changed_nets {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[string match clknet* $name]} continue
  lappend changed_nets $name
}
proc hold_old_design {held} {
  foreach name $::old_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch $held }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch [expr {$held && [$net getName] ni $::changed_nets}]
  }
}

hold_old_design 1
puts "functional_eco: [llength $changed_nets] changed nets open to repair"

# Hold is repaired again once the new cells sit in their sites, since short paths between new
# registers under different gates move by a few picoseconds with each placement.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 20
lock_old_cells 1
detailed_placement
lock_old_cells 0
repair_timing -hold -hold_margin 20
lock_old_cells 1
detailed_placement
lock_old_cells 0
check_placement -verbose
hold_old_design 0

# WIRES TO REDO
# Every net on a pin of a new, removed or moved cell loses its wires, and the router redoes them.
set rerouted 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [expr {![dict exists $old_places $name]}]
  if {!$new && [dict get $old_places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
    set new 1
  }
  if {$new} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $old_places [$inst getName]]} { incr added }
}
set removed 0
foreach name $old_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set summary [open $::env(FLOW_OUT)/functional_eco.cells.rpt w]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_moved_or_resized $moved"
puts $summary "nets_rerouted $rerouted"
close $summary
puts "functional_eco: $added cells added, $removed removed, $moved moved or resized, $rerouted nets to route"
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
write_db $::env(FLOW_OUT)/global_route.odb

# TIMING AT GLOBAL ROUTE
# Unchanged nets keep the 1.0 sign-off parasitics, and the changed ones are estimated.
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/global_route.wns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/global_route.hold.rpt
report_checks -path_delay max -to $eco_endpoints -group_path_count 5 -digits 1 > $::env(FLOW_OUT)/global_route.changed_paths.rpt
report_checks -path_delay min -to $eco_endpoints -group_path_count 5 -digits 1 > $::env(FLOW_OUT)/global_route.changed_hold.rpt
if {[info exists ::env(FLOW_STOP_AT_GLOBAL_ROUTE)]} {
  return
}

# DETAILED ROUTE
source [file join [file dirname [info script]] pin_edges.tcl]
set blockages [pin_edge_blockages]
detailed_route -output_drc $::env(FLOW_OUT)/functional_eco.drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
report_cell_mix $::env(FLOW_OUT)/functional_eco.mix.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def
write_verilog $::env(FLOW_OUT)/final.v

# TIMING ON THE FINAL WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
read_spef $::env(FLOW_OUT)/final.spef
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/functional_eco.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/functional_eco.tns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/functional_eco.hold.rpt
report_checks -path_delay max -to $eco_endpoints -group_path_count 5 -digits 1 > $::env(FLOW_OUT)/functional_eco.changed_paths.rpt
report_checks -path_delay min -to $eco_endpoints -group_path_count 5 -digits 1 > $::env(FLOW_OUT)/functional_eco.changed_hold.rpt
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_OUT)/functional_eco.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/functional_eco.electrical.rpt
