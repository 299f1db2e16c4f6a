source [file join [file dirname [info script]] setup.tcl]
check_constraints cts
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set_dont_use *_ASAP7_75t_SL
keep_sequential_vt
set_routing_layers -signal M2-M7 -clock M2-M7

# CLOCK WIRES
# Clock trunks are priced as M5, which has a third of the default clock resistance.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# CLOCK TREE
# RVT buffers only, so the tree keeps its delay across the threshold mix of the logic. Unit gates
# stay near the root and the bank and memory gates below them, as the netlist orders them. The
# memories stay on the register tree behind their own gates. Taken off while the tree was built,
# they came back behind gates sized for two flip-flops and were clocked 80 ps later than now.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 30

set_propagated_clock [all_clocks]

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again so that the port delays count from the mean register arrival.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
check_constraints cts

# REPAIR
# Setup is repaired at the slow corner and hold at both. The margin covers the gap between these
# estimates and the extracted timing of sign-off.
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/tree.wns.rpt
# Saved for the timing budget with the tree built, before repair (flow/budget.tcl)
write_db $::env(FLOW_OUT)/tree.odb
repair_timing -setup
if {[sta::worst_slack -max] < 0} {
  unset_dont_use *_ASAP7_75t_SL
  keep_sequential_vt
  repair_timing -setup
  set_dont_use *_ASAP7_75t_SL
}
repair_timing -hold -hold_margin 15 {*}$::hold_options
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
# scan_en reaches every scan flip-flop and clock gate, so the port must feed buffers alone and
# every sink must sit behind them. Slew and load on the tree are in the electrical report.
proc scan_enable_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set sinks 0
  set widest 0
  set levels 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        } elseif {$levels == 0} {
          error "$port drives [$inst getName] without a buffer"
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
  }
  return [list buffers $buffers sinks $sinks widest_fanout $widest levels $levels]
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(FLOW_OUT)/cts.wns.rpt
report_tns -digits 1 > $::env(FLOW_OUT)/cts.tns.rpt
report_worst_slack -min -digits 1 > $::env(FLOW_OUT)/cts.hold.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -digits 1 > $::env(FLOW_OUT)/cts.hold_$corner.rpt
}
foreach clock {clk_core clk_ring} {
  foreach corner {slow fast} {
    report_clock_skew -clock $clock -corner $corner -digits 1 > $::env(FLOW_OUT)/cts.skew_${clock}_$corner.rpt
    report_clock_latency -clock $clock -corner $corner -digits 1 > $::env(FLOW_OUT)/cts.latency_${clock}_$corner.rpt
  }
}
report_checks -path_delay max -group_path_count 5 > $::env(FLOW_OUT)/cts.paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(FLOW_OUT)/cts.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/cts.electrical.rpt
report_cell_mix $::env(FLOW_OUT)/cts.cells.rpt
set tree [open $::env(FLOW_OUT)/cts.scan_en.rpt w]
puts $tree [scan_enable_tree scan_en]
close $tree

write_db $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/cts.def
write_verilog $::env(FLOW_OUT)/cts.v
