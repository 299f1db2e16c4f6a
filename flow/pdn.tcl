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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0

# M9 straps lie under the bump columns: bumps stand at 25 + 50 i um from the die origin in both
# directions, VDD in even columns and VSS in odd ones, so a net's straps are 100 um apart.
set bump_pitch 50.0
set bump_offset 25.0
set m9_width 1.6
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
  -pitch [expr {2 * $bump_pitch}] -offset [expr {$bump_offset - $core_x}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened so that V6 and V8 arrays keep the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The memories' supply pins are M4 bars along their width; the M5 straps cross them.
set memory_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $memory_masters [$master getName]] < 0} {
    lappend memory_masters [$master getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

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
