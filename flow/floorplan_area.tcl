source [file join [file dirname [info script]] setup.tcl]
check_constraints floorplan
set block [ord::get_db_block]

# MACROS BY ROLE
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

foreach bank {0 1} {
  set macros(transpose,$bank) [find_macro "u_transpose?u_bank$bank?u_mem"]
}
foreach lane {0 1 2 3} {
  set macros(copy,$lane) [find_macro "u_lz?u_copy$lane?u_mem"]
  set macros(head,$lane) [find_macro "u_lz?u_head$lane?u_mem"]
  set macros(chain,$lane) [find_macro "u_lz?u_chain$lane?u_mem"]
}

# OUTLINE
lassign $::outline_core core_width core_height
set margin $::outline_margin

set design_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# MACRO BAND
# 1.0's band without the transpose banks: page-buffer pair 0/1, head banks, page-buffer pair 2/3,
# chain banks, with 15 um lane channels between facing pin edges and back edges two halos apart.
set halo 1.08
set lane_channel 15.0
set back_gap [expr {2 * $halo}]
set stack_gap 0.096

set ram_width [ord::dbu_to_microns [[$macros(copy,0) getMaster] getWidth]]
set rf_width [ord::dbu_to_microns [[$macros(head,0) getMaster] getWidth]]
set band_width [expr {2 * $ram_width + $lane_channel + $back_gap + 2 * $rf_width + $lane_channel + $back_gap \
                      + 2 * $ram_width + $lane_channel + $back_gap + 2 * $ram_width + $lane_channel}]
set band_height [ord::dbu_to_microns [[$macros(copy,0) getMaster] getHeight]]
set bank_height [ord::dbu_to_microns [[$macros(chain,0) getMaster] getHeight]]
set rf_height [ord::dbu_to_microns [[$macros(head,0) getMaster] getHeight]]
set west_room [expr {$core_width - $band_width - $::band_east_room}]
if {$west_room < 0} {
  error [format "floorplan: the macro band needs a core of %.3f um, the outline has %.3f" \
           [expr {$band_width + $::band_east_room}] $core_width]
}

# STRIP
# The transpose banks face each other across a lane channel, bank 0 under page buffer 0 and bank 1
# under page buffer 1, so that the pin channel continues the lane channel above it.
set strip_height [expr {$core_height - $band_height - 2 * $halo}]
set transpose_height [ord::dbu_to_microns [[$macros(transpose,0) getMaster] getHeight]]
if {$strip_height < $transpose_height + $halo} {
  error [format "floorplan: the strip holds %.3f um inside the halos, a transpose bank needs %.3f" \
           $strip_height [expr {$transpose_height + $halo}]]
}
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
        $design_area $core_width $core_height [expr {100 * $design_area / ($core_width * $core_height)}]]
puts [format "floorplan: band %.3f um wide from %.3f um, strip %.3f um tall inside the halos" \
        $band_width [expr {$margin + $west_room}] $strip_height]

set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# fakeram pins lie on the west edge in R0, so MY turns them east.
proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
proc place_north {inst x top orientation} {
  place_memory $inst $x [expr {$top - [ord::dbu_to_microns [[$inst getMaster] getHeight]]}] $orientation
}

set x [expr {$margin + $west_room}]
place_north $macros(copy,0) $x $core_top MY
place_memory $macros(transpose,0) $x $margin MY
set x [expr {$x + $ram_width + $lane_channel}]
place_north $macros(copy,1) $x $core_top R0
place_memory $macros(transpose,1) $x $margin R0
set transpose_top [expr {$margin + $transpose_height}]

set x [expr {$x + $ram_width + $back_gap}]
place_north $macros(head,0) $x $core_top MY
place_north $macros(head,1) $x [expr {$core_top - $rf_height}] MY
set x [expr {$x + $rf_width + $lane_channel}]
place_north $macros(head,2) $x $core_top R0
place_north $macros(head,3) $x [expr {$core_top - $rf_height}] R0

set x [expr {$x + $rf_width + $back_gap}]
place_north $macros(copy,2) $x $core_top MY
set x [expr {$x + $ram_width + $lane_channel}]
place_north $macros(copy,3) $x $core_top R0

set x [expr {$x + $ram_width + $back_gap}]
place_north $macros(chain,0) $x $core_top MY
place_north $macros(chain,1) $x [expr {$core_top - $bank_height - $stack_gap}] MY
set x [expr {$x + $ram_width + $lane_channel}]
place_north $macros(chain,2) $x $core_top R0
place_north $macros(chain,3) $x [expr {$core_top - $bank_height - $stack_gap}] R0

# MACRO CHECKS
set track [ord::microns_to_dbu 0.048]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  if {[$box yMin] % $track} {
    error "floorplan: [$inst getName] is off the M4 track grid"
  }
  foreach other $placed {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Ports keep the edge, layer and order of 1.0's pin table. On the west and east edges the strip
# below the band is shorter than 1.0's, so each pin's place is scaled by the ratio of the two strip
# heights and then pushed onto the M4 track grid, at least pin_spacing_tracks apart and below the
# band. South pins keep their place unless the narrower die cuts them off, and those move west by the
# die's change in width, in whole M5 tracks.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set band_floor [expr {$core_top - $band_height - $halo}]
set reference_width 230.148
set reference_floor 68.280
set pin_depth 0.084

proc track_index {coordinate offset pitch} {
  expr {int(round(($coordinate - $offset) / $pitch))}
}

set table [open $::pin_order]
set rows {}
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} continue
  lappend rows [split $line ","]
}
close $table

set edge_pins(W) {}
set edge_pins(E) {}
set edge_pins(S) {}
set edge_pins(N) {}
foreach row $rows {
  lassign $row port direction edge layer x y width
  if {[$block findBTerm $port] eq "NULL"} {
    error "floorplan: $::pin_order names $port, which the design does not have"
  }
  set along [expr {$edge in {N S} ? $x : $y}]
  lappend edge_pins($edge) [list $port $layer $along $width]
}
if {[llength $edge_pins(N)] > 0} {
  error "floorplan: $::pin_order has pins on the north edge, which the band takes"
}

set moved 0
foreach edge {W E S} {
  set pins [lsort -real -index 2 $edge_pins($edge)]
  if {$edge eq "S"} {
    set pitch 0.048
    set offset 0.012
    set shift [expr {round(($reference_width - $die_width) / $pitch)}]
    set last [track_index [expr {$die_width - 2.0}] $offset $pitch]
  } else {
    set pitch 0.048
    set offset 0.012
    set shift 0
    set last [track_index [expr {$band_floor - 0.5}] $offset $pitch]
  }
  set first [track_index 2.0 $offset $pitch]

  # Targets, then the least spacing forwards and the band or die limit backwards
  set tracks {}
  foreach pin $pins {
    lassign $pin port layer along width
    if {$edge eq "S"} {
      set index [track_index $along $offset $pitch]
      if {$index > $last} {
        set index [expr {$index - $shift}]
        incr moved
      }
    } else {
      set index [track_index [expr {$along * $band_floor / $reference_floor}] $offset $pitch]
    }
    lappend tracks $index
  }
  set spaced {}
  set previous [expr {$first - $::pin_spacing_tracks}]
  foreach index $tracks {
    set index [expr {max($index, $previous + $::pin_spacing_tracks)}]
    lappend spaced $index
    set previous $index
  }
  set limit [expr {$last + $::pin_spacing_tracks}]
  for {set i [expr {[llength $spaced] - 1}]} {$i >= 0} {incr i -1} {
    set index [expr {min([lindex $spaced $i], $limit - $::pin_spacing_tracks)}]
    lset spaced $i $index
    set limit $index
  }
  if {[lindex $spaced 0] < $first} {
    error "floorplan: [llength $pins] pins do not fit on the $edge edge"
  }

  foreach pin $pins index $spaced {
    lassign $pin port layer along width
    set place [expr {$offset + $index * $pitch}]
    switch $edge {
      W { set location [list [expr {$pin_depth / 2}] $place]; set size [list $pin_depth $width] }
      E { set location [list [expr {$die_width - $pin_depth / 2}] $place]; set size [list $pin_depth $width] }
      S { set location [list $place [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  }
  puts [format "floorplan: %d pins on the %s edge from %.3f to %.3f um" [llength $pins] $edge \
          [expr {$offset + [lindex $spaced 0] * $pitch}] [expr {$offset + [lindex $spaced end] * $pitch}]]
}
puts "floorplan: $moved south pins moved west by the die's change in width"

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] is not in $::pin_order"
  }
}

# OUTPUT
write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
