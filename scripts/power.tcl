set_thread_count 1
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# PARASITICS
# Extracted SPEF where the layout has one, else the placement estimate with the platform's layer RC.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics extracted, $::env(POWER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# ACTIVITY
# The SAIF reader finds no instance whose name holds escaped characters, so such instances take the
# names that check_power.py gives them in the SAIF: every other character becomes _ and its hex code.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [regsub -all {\\(.)} [$inst getName] {\1}]
  if {![regexp {[^A-Za-z0-9_.]} $name]} continue
  set plain ""
  foreach character [split $name ""] {
    if {[regexp {[A-Za-z0-9_.]} $character]} {
      append plain $character
    } else {
      append plain [format "_%02x" [scan $character %c]]
    }
  }
  if {[$block findInst $plain] ne "NULL"} {
    error "power: renamed instance $plain already exists"
  }
  $inst rename $plain
  incr renamed
}
puts "power: $renamed instances renamed for the SAIF reader"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
# The group rows are parsed by check_power.py; macro power is left out of the standard-cell figure.
report_power -digits 6
