# PIN-EDGE BLOCKAGES
# A macro whose signal pins stand closer than 0.2 um on M4 gets an M5 blockage over its pin edge
# while wires are routed. A via dropped from M5 onto such a pin needs an M4 patch for minimum area,
# and the patch runs into the macro's own supply bars. From the side, on M4, the pins route clean.
proc pin_edge_blockages {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set inside [ord::microns_to_dbu 0.2]
  set outside [ord::microns_to_dbu 0.3]
  set blockages {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set heights {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend heights [$box yMin]
        }
      }
    }
    set heights [lsort -integer $heights]
    set pitch [expr {[lindex $heights end] - [lindex $heights 0]}]
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
      if {$high > $low} { set pitch [expr {min($pitch, $high - $low)}] }
    }
    if {$pitch >= [ord::microns_to_dbu 0.2]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set x1 [expr {[$box xMin] - $outside}]
      set x2 [expr {[$box xMin] + $inside}]
    } else {
      set x1 [expr {[$box xMax] - $inside}]
      set x2 [expr {[$box xMax] + $outside}]
    }
    lappend blockages [odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]]
  }
  return $blockages
}
