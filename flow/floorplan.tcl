source [file join [file dirname [info script]] setup.tcl]
check_constraints floorplan
set block [ord::get_db_block]

# MACROS BY ROLE
# Each memory is found through the wrapper that holds it, whatever separator synthesis used.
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
# The outline is fixed since the RTL freeze. The frozen design's cells, taps and macros cover
# 18,352.3 um2 on the routed layout of run r10; at 54% utilization and 1.5:1 that is a core of
# 225.78 x 150.52 um. The width is rounded up to the site and the height up to a multiple of
# 2.16 um (8 rows, 45 M4 tracks), so that macros flush with the north edge sit on the M4 tracks:
# 225.828 x 151.200 um, 53.7% of it covered.
set core_width 225.828
set core_height 151.200
set margin 2.16

set design_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# MACRO BAND
# West to east: transpose banks, page-buffer pair 0/1, head banks, page-buffer pair 2/3, chain banks.
# Pin edges face each other across 15 um lane channels. Back edges stand two halos apart.
set halo 1.08
set lane_channel 15.0
set transpose_channel 12.0
set back_gap [expr {2 * $halo}]
set east_room 12.0
# The lowest pin of a 256-word memory stands 48 nm above its bottom edge. Abutted on the M4
# obstruction of the memory below, no wire can reach it, so stacked memories stand two M4 tracks apart.
set stack_gap 0.096

set ram_width [ord::dbu_to_microns [[$macros(copy,0) getMaster] getWidth]]
set rf_width [ord::dbu_to_microns [[$macros(head,0) getMaster] getWidth]]
set band_width [expr {$ram_width + $transpose_channel + 2 * $ram_width + $lane_channel + $back_gap \
                      + 2 * $rf_width + $lane_channel + $back_gap + 2 * $ram_width + $lane_channel \
                      + $back_gap + 2 * $ram_width + $lane_channel}]
set band_height [ord::dbu_to_microns [[$macros(copy,0) getMaster] getHeight]]
set bank_height [ord::dbu_to_microns [[$macros(transpose,0) getMaster] getHeight]]
set rf_height [ord::dbu_to_microns [[$macros(head,0) getMaster] getHeight]]
if {$core_width < $band_width + $east_room} {
  error [format "floorplan: the macro band needs a core of %.3f um, the outline has %.3f" \
           [expr {$band_width + $east_room}] $core_width]
}
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
        $design_area $core_width $core_height [expr {100 * $design_area / ($core_width * $core_height)}]]

set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# fakeram pins lie on the west edge in R0, so MY turns them east.
proc place_memory {inst x top orientation} {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set x $margin
place_memory $macros(transpose,0) $x $core_top MY
place_memory $macros(transpose,1) $x [expr {$core_top - $bank_height - $stack_gap}] MY
set transpose_east [expr {$x + $ram_width}]

set x [expr {$transpose_east + $transpose_channel}]
place_memory $macros(copy,0) $x $core_top MY
set x [expr {$x + $ram_width + $lane_channel}]
place_memory $macros(copy,1) $x $core_top R0

set x [expr {$x + $ram_width + $back_gap}]
place_memory $macros(head,0) $x $core_top MY
place_memory $macros(head,1) $x [expr {$core_top - $rf_height}] MY
set x [expr {$x + $rf_width + $lane_channel}]
place_memory $macros(head,2) $x $core_top R0
place_memory $macros(head,3) $x [expr {$core_top - $rf_height}] R0

set x [expr {$x + $rf_width + $back_gap}]
place_memory $macros(copy,2) $x $core_top MY
set x [expr {$x + $ram_width + $lane_channel}]
place_memory $macros(copy,3) $x $core_top R0

set x [expr {$x + $ram_width + $back_gap}]
place_memory $macros(chain,0) $x $core_top MY
place_memory $macros(chain,1) $x [expr {$core_top - $bank_height - $stack_gap}] MY
set x [expr {$x + $ram_width + $lane_channel}]
place_memory $macros(chain,2) $x $core_top R0
place_memory $macros(chain,3) $x [expr {$core_top - $bank_height - $stack_gap}] R0

# MACRO CHECKS
# Every macro lies inside the core, overlaps no other and has its M4 pins on the 48 nm track grid.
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

# CHANNEL BLOCKAGES
# The channel east of the transpose banks only carries their pins, so it is kept free of logic
# during global placement. The lane, head and chain channels hold their logic and stay open.
set band_bottom [expr {$core_top - $band_height}]
create_blockage -soft -region [list $transpose_east $band_bottom [expr {$transpose_east + $transpose_channel}] $core_top]

# PINS
# Column stream west and AXI east, both below the macro band. Ring, scan, clocks and resets south.
set band_floor [expr {$band_bottom - $halo}]
# A grade that must take 1.0's place on the chip names 1.0's pin table in pin_table (flow/setup.tcl),
# and each pin is put where the table has it: the same edge, layer, place and width, drawn 84 nm
# deep as the pin placer draws them. Every port must be in the table and every row a port.
if {$::pin_table ne ""} {
  set table [open $::pin_table]
  set placed {}
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} continue
    lassign [split $line ","] port direction edge layer x y width
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
      error "floorplan: $::pin_table names $port, which the design does not have"
    }
    if {$edge in {N S}} {
      set size [list $width 0.084]
    } else {
      set size [list 0.084 $width]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    lappend placed $port
  }
  close $table
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
      error "floorplan: port [$bterm getName] is not in $::pin_table"
    }
  }
  puts "floorplan: [llength $placed] pins placed from $::pin_table"
} else {
  set_io_pin_constraint -region left:0-$band_floor -pin_names [get_ports col_*]
  set_io_pin_constraint -region right:0-$band_floor -pin_names [get_ports axi_*]
  set_io_pin_constraint -region bottom:* -pin_names [get_ports {ring_* scan_* clk_* rst_*}]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}

# OUTPUT
write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
