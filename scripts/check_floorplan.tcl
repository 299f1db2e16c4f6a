foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set violations 0
proc violation {text} {
  puts "check_floorplan: FAIL $text"
  incr ::violations
}
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# TARGETS
set utilization_max 65.0
set halo_min 1.0
set lane_min 12.0
set lane_max 15.0
set stack_gap_max 0.2
set signal_top M7
set power_layers {M8 M9}
# The outline fixed at the RTL freeze (the plan's Floorplan section).
set core_fixed {225.828 151.200}
set margin_fixed 2.16
# Roles by wrapper name, and the edge that their pins must face.
set facing {
  u_transpose?u_bank0?u_mem east  u_transpose?u_bank1?u_mem east
  u_lz?u_copy0?u_mem east  u_lz?u_copy1?u_mem west  u_lz?u_copy2?u_mem east  u_lz?u_copy3?u_mem west
  u_lz?u_head0?u_mem east  u_lz?u_head1?u_mem east  u_lz?u_head2?u_mem west  u_lz?u_head3?u_mem west
  u_lz?u_chain0?u_mem east u_lz?u_chain1?u_mem east u_lz?u_chain2?u_mem west u_lz?u_chain3?u_mem west
}
set strip {}
set flush_wanted 9
set pairs {u_lz?u_copy0?u_mem u_lz?u_copy1?u_mem u_lz?u_copy2?u_mem u_lz?u_copy3?u_mem
           u_lz?u_head0?u_mem u_lz?u_head2?u_mem u_lz?u_chain0?u_mem u_lz?u_chain2?u_mem}

# A derivative gives its own outline, macro band and strip, orientations, facing pairs and
# utilization bound in its settings file.
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
  set core_fixed $::outline_core
  set margin_fixed $::outline_margin
  set utilization_max $::utilization_max
  set facing $::macro_facing
  set strip $::strip_macros
  set flush_wanted $::north_flush
  set pairs $::facing_pairs
  puts "check_floorplan: targets from $::env(CHECK_SETTINGS)"
}

set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Cells, taps and macros over the core.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "check_floorplan: core %.2f x %.2f um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $utilization]
if {$utilization > $utilization_max} {
  violation [format "utilization %.1f%% is above %.1f%%" $utilization $utilization_max]
}

# OUTLINE
lassign $core_fixed width height
if {abs([um [$core dx]] - $width) > 0.001 || abs([um [$core dy]] - $height) > 0.001} {
  violation [format "core %.3f x %.3f um is not the fixed outline of %.3f x %.3f um" \
               [um [$core dx]] [um [$core dy]] $width $height]
}
if {abs([um [$core xMin]] - $margin_fixed) > 0.001 || abs([um [$core yMin]] - $margin_fixed) > 0.001 \
    || abs([um [$die dx]] - $width - 2 * $margin_fixed) > 0.001 \
    || abs([um [$die dy]] - $height - 2 * $margin_fixed) > 0.001} {
  violation [format "die %.3f x %.3f um does not hold the core with %.2f um margins" \
               [um [$die dx]] [um [$die dy]] $margin_fixed]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  violation "[llength $macros] macros placed, 14 expected"
}

# The pin edge in R0 comes from the LEF: the side on which the signal pins' shapes touch the outline.
proc pin_edge {master} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0} { dict incr edges west }
        if {[$box xMax] == [$master getWidth]} { dict incr edges east }
        if {[$box yMin] == 0} { dict incr edges south }
        if {[$box yMax] == [$master getHeight]} { dict incr edges north }
      }
    }
  }
  if {[dict size $edges] != 1} {
    error "[$master getName] has signal pins on [dict keys $edges]"
  }
  return [dict keys $edges]
}

array set turned {
  R0,west west  R0,east east  MY,west east  MY,east west  R180,west east  R180,east west  MX,west west  MX,east east
}
set band_height 0.0
foreach inst $macros {
  set band_height [expr {max($band_height, [um [[$inst getMaster] getHeight]])}]
}
# Stacked memories stand a little apart, so the band reaches that far below the tallest macro.
set band_floor [expr {[um [$core yMax]] - $band_height - $stack_gap_max}]
foreach {pattern wanted} $facing {
  set matched [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
  if {[llength $matched] != 1} {
    violation "[llength $matched] macros match $pattern"
    continue
  }
  set inst [$block findInst [lindex $matched 0]]
  set box [$inst getBBox]
  set key "[$inst getOrient],[pin_edge [$inst getMaster]]"
  if {![info exists turned($key)] || $turned($key) ne $wanted} {
    violation "[$inst getName] in [$inst getOrient] does not face its pins $wanted"
  }
  if {[lsearch -exact $strip $pattern] >= 0} {
    # A strip macro stands below the band, flush with the south edge.
    if {[um [$box yMax]] > $band_floor || [$box yMin] != [$core yMin]} {
      violation "[$inst getName] is not in the strip, flush with the south edge"
    }
  } elseif {[um [$box yMin]] < $band_floor || [$box yMax] > [$core yMax]} {
    violation "[$inst getName] lies outside the north band"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    violation "[$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    violation "[$inst getName] is not fixed"
  }
}

# The macro stacks touch the north edge.
set flush 0
foreach inst $macros {
  if {[[$inst getBBox] yMax] == [$core yMax]} { incr flush }
}
if {$flush != $flush_wanted} {
  violation "$flush macros are flush with the north edge, $flush_wanted expected"
}

# Facing pin edges are 12 to 15 um apart.
foreach {west east} $pairs {
  set left [$block findInst [lindex [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $west] 0]]
  set right [$block findInst [lindex [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $east] 0]]
  if {$left eq "NULL" || $right eq "NULL"} continue
  set gap [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
  if {$gap < $lane_min - 0.001 || $gap > $lane_max + 0.001} {
    violation [format "channel between %s and %s is %.2f um" [$left getName] [$right getName] $gap]
  }
}

# KEEP-OUTS
# No standard cell comes closer than the halo to a macro.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set near [$macro getBBox]
    set dx [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax], 0)}]
    set dy [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax], 0)}]
    if {max($dx, $dy) < [ord::microns_to_dbu $halo_min]} {
      violation "[$inst getName] lies within $halo_min um of [$macro getName]"
    }
  }
}

# PINS
# Column stream west, AXI east, ring, scan, clocks and resets south, all on signal layers.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    col_* { set side west }
    axi_* { set side east }
    default { set side south }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at [switch $side {
        west { expr {[$box xMin] == [$die xMin]} }
        east { expr {[$box xMax] == [$die xMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
      }]
      if {!$at} {
        violation "pin $name is not on the $side edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]} {
        violation "pin $name is on $layer, above $signal_top"
      }
    }
  }
}

# ROUTING LAYERS
# The flow routes signals no higher than M7, and M8 and M9 carry the supply straps.
set settings [exec cat {*}[glob flow/*.tcl]]
foreach {line layers} [regexp -all -inline -line {^\s*set_routing_layers.*-signal\s+(\S+)} $settings] {
  set top [lindex [split $layers -] end]
  if {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] > [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]} {
    violation "the flow routes signals up to $top"
  }
}
if {![regexp -line {^\s*set_routing_layers} $settings]} {
  violation "the flow sets no signal routing layers"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
foreach layer $power_layers {
  if {![dict exists $supply_layers $layer]} {
    violation "the grid has no $layer straps"
  }
}

# BUMP SITES
# Bumps stand at 25 + 50 i um from the die origin in both directions, VDD in even columns and VSS
# in odd ones. Each site inside the die must lie on an M9 strap of its own net.
set m9 [[ord::get_db_tech] findLayer M9]
set bumps 0
for {set column 0} {25.0 + 50.0 * $column < [um [$die xMax]]} {incr column} {
  set x [ord::microns_to_dbu [expr {25.0 + 50.0 * $column}]]
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  for {set row 0} {25.0 + 50.0 * $row < [um [$die yMax]]} {incr row} {
    set y [ord::microns_to_dbu [expr {25.0 + 50.0 * $row}]]
    set covered 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      violation [format "no %s strap on M9 under the bump at (%.1f, %.1f)" $net [um $x] [um $y]]
    }
    incr bumps
  }
}
puts "check_floorplan: $bumps bump sites on M9 straps of their nets"

# SCAN
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { incr scan }
  if {[string match DFF* $master] && ![string match *meta_q* [$inst getName]] && ![regexp {stage[123]_q} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
puts "check_floorplan: $scan scan flip-flops, [llength $plain] plain flip-flops outside the synchronizers"
if {$scan == 0} {
  violation "no scan flip-flops"
}
if {[llength $plain]} {
  violation "[llength $plain] flip-flops are not scan flip-flops, such as [lindex $plain 0]"
}

if {$violations} {
  puts "check_floorplan: $violations violations"
  exit 1
}
puts "check_floorplan: pass"
