# CHANGE
proc metal_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
}

proc metal_move {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net_name ne ""} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "metal: no net $net_name"
    }
    $iterm connect $net
  }
}

proc metal_remove {name} {
  set net [[ord::get_db_block] findNet $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "metal: net $name still has pins"
  }
  odb::dbNet_destroy $net
}

source $::env(FLOW_PLAN)
foreach name $metal_nets {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
