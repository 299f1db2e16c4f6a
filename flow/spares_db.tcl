# DESIGN
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_INPUT_DEF)
set_thread_count $::env(FLOW_THREADS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "spares_db: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open
    }
  }
}
if {$open} {
  error "spares_db: $open supply pins are unconnected"
}
check_placement -verbose

# OUTPUT
write_db $::env(FLOW_OUT)/final.odb
write_verilog $::env(FLOW_OUT)/final.v
