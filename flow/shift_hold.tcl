# The tree is built, so the port budgets read by setup count from the mean register arrival.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
check_constraints shift_hold
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_SL}
keep_sequential_vt
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# SHIFT-MODE HOLD ON THE ROUTED LAYOUT
# The layout stages time the functional and MBIST modes, where scan_en is held at 0, so no stage
# sees scan_en reach the flip-flops' SE pins. This stage reads the shift mode's constraints, in which
# scan_en switches with both clocks at 10 ns, and pads the paths that miss hold there.
read_spef $::env(FLOW_SPEF)
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/before.hold.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 1 \
    > $::env(FLOW_OUT)/before.hold_$corner.rpt
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend nets [$net getName] }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

remove_fillers
set before [cell_states]

# REPAIR
# repair_timing pads an SE pin by buffering the scan_en tree around it (1,364 buffers for two
# endpoints in run r27), so each endpoint below the margin at either corner gets a buffer of its
# own ahead of its pin instead, one a round, until every endpoint clears the margin.
set margin 15.0
set padded 0
global_route -start_incremental
for {set round 1} {$round <= 8} {incr round} {
  set short {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -slack_max $margin] {
      lappend short [get_full_name [get_property $path_end endpoint]]
    }
  }
  set short [lsort -unique $short]
  if {![llength $short]} break
  foreach name $short {
    set pin [get_pins $name]
    incr padded
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name shift_hold_$padded -net_name shift_hold_net_$padded
    puts "shift_hold: round $round, buffer shift_hold_$padded ahead of $name"
  }
}
if {[llength $short]} {
  error "shift_hold: [llength $short] endpoints still within $margin ps of hold after eight rounds"
}
detailed_placement
check_placement -verbose

# WIRES TO REDO
set after [cell_states]
set touched {}
set changed 0
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend touched {*}[lindex $state 3]
    incr changed
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend touched {*}[lindex $state 3]
    incr changed
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "shift_hold: $changed cells added, moved or resized, $rerouted nets routed again"
global_route -end_incremental

source [file join [file dirname [info script]] pin_edges.tcl]
set blockages [pin_edge_blockages]
detailed_route -output_drc $::env(FLOW_OUT)/shift_hold.drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
report_cell_mix $::env(FLOW_OUT)/shift_hold.cells.rpt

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
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/shift_hold.hold.rpt
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/shift_hold.wns.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 1 \
    > $::env(FLOW_OUT)/shift_hold.hold_$corner.rpt
}
