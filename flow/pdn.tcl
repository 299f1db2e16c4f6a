source [file join [file dirname [info script]] setup.tcl]
check_constraints pdn
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies pdn
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# Rails on M1 and M2, M5 and M6 straps across cells and macros, M7 to carry the via stacks,
# M8 and M9 for power only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# The memories draw most of the power, and the bumps of a net stand 100 um apart. M8 and M9
# therefore carry the current across the die: M8 at its largest width of 2 um on a 6 um pitch,
# M9 under the bump pads.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0

# M9 straps lie under the bump columns: bumps stand at 25 + 50 i um from the die origin in both
# directions, VDD in even columns and VSS in odd ones, so a net's columns are 100 um apart. M9 is
# at most 2 um wide and wide wires keep 1 um apart, so each 16 um bump pad lands on three straps of
# 1.9 um on a 6 um pitch. (Asked for five on a 3 um pitch, the grid generator built every other one
# without a message.) A strap that would reach past the core is left out.
set bump_pitch 50.0
set bump_offset 25.0
set m9_width 1.9
set m9_pitch 6.0
set core_area [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core_area xMin]]
set core_east [ord::dbu_to_microns [$core_area xMax]]
set die_east [ord::dbu_to_microns [[$block getDieArea] xMax]]
set m9_straps 0
for {set column 0} {$bump_offset + $column * $bump_pitch < $die_east} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  set centre [expr {$bump_offset + $column * $bump_pitch}]
  foreach step {-1 0 1} {
    # The offset places a strap's centre line, and the grid generator refuses a strap whose
    # offset and width together pass the core's east edge.
    set middle [expr {$centre + $step * $m9_pitch}]
    if {$middle - $m9_width / 2 < $core_x || $middle + $m9_width > $core_east} continue
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {4 * $bump_pitch}] \
      -offset [expr {$middle - $core_x}] -number_of_straps 1 -nets $net
    incr m9_straps
  }
}
puts "pdn: $m9_straps M9 straps under [expr {$column}] bump columns"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened so that V6 and V8 arrays keep the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The memories' supply pins are M4 bars along their width. Their own M5 straps cross the bars
# five times as often as the core's, since a head bank is only 8.4 um wide.
set memory_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $memory_masters [$master getName]] < 0} {
    lappend memory_masters [$master getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# M8 and M9 have no resistance in the kit's RC table.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUT)/pdn.odb
write_def $::env(FLOW_OUT)/pdn.def
