set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP TO SCAN FLIP-FLOPS
# A DFFHQN and its SDFH twin both drive QN with the complement of what they store, so only the
# master changes. odb cannot swap masters of unlike pin sets, so a twin takes over each flip-flop.
# Synchronizer first stages and the reset synchronizers stay plain and off the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge size vt]} {
    continue
  }
  if {[string match *meta_q* $name] || [regexp {stage[123]_q} $name]} {
    incr kept
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] ${name}.scan_twin]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan_swap: $swapped flip-flops swapped, $kept synchronizer flip-flops kept"
