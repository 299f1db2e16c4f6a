set block [ord::get_db_block]

# CLOCK DOMAIN OF A FLIP-FLOP
# Walks back from the clock pin through clock gates and buffers to the clock port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      error "scan_stitch: no driver on the clock net [$net getName]"
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} {
      error "scan_stitch: cannot trace the clock through [$cell getName]"
    }
    set net [$input getNet]
  }
  error "scan_stitch: clock of [$inst getName] not found"
}

# FLIP-FLOPS BY DOMAIN AND PLACE
# Rows of 10 um are walked in alternate directions, so each chain covers a stripe of the die.
set stripe [ord::microns_to_dbu 10.0]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $stripe}]
  set key [expr {$row % 2 ? -$x : $x}]
  set entry [list $row $key $inst]
  switch [clock_port $inst] {
    clk_core { lappend core_flops $entry }
    clk_ring { lappend ring_flops $entry }
    default { error "scan_stitch: [$inst getName] is on no known clock" }
  }
}
set core_flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]] { lindex $entry 2 }]
set ring_flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ring_flops]] { lindex $entry 2 }]

# CHAINS
# Chains 0 to 14 share the core flip-flops evenly and chain 15 takes the ring domain.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The netlist ties the scan output low through the port buffer. The buffer is kept and
  # moved to the last flip-flop; a port without a buffer is moved itself.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set buffer ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$buffer ne ""} {
    set tie [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
  } else {
    if {$port_net ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $net
  }
  puts "scan_stitch: chain $chain has [llength $flops] flip-flops"
}

set chains 15
set length [expr {([llength $core_flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  stitch $chain [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch 15 $ring_flops
