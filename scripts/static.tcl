foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(STATIC_DEF)

set block [ord::get_db_block]
proc um {dbu} {
  ord::dbu_to_microns $dbu
}
proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "static: die %.3f %.3f" [um [$die dx]] [um [$die dy]]]
puts [format "static: core %.3f %.3f" [um [$core dx]] [um [$core dy]]]

# AREAS BY KIND
# Fill and decap cells count towards neither the cells nor the utilization.
array set total {cells 0.0 taps 0.0 macros 0.0 fill 0.0 slvt 0.0}
array set count {cells 0 taps 0 macros 0 fill 0 slvt 0 unplaced 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } else {
    set kind cells
    if {[string match *_ASAP7_75t_SL $name]} {
      set total(slvt) [expr {$total(slvt) + [area $master]}]
      incr count(slvt)
    }
  }
  set total($kind) [expr {$total($kind) + [area $master]}]
  incr count($kind)
  if {![$inst isPlaced]} {
    incr count(unplaced)
  }
}
foreach kind {cells taps macros fill slvt} {
  puts [format "static: area %s %d %.3f" $kind $count($kind) $total($kind)]
}
puts "static: unplaced $count(unplaced)"
