# Channel fences

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the channel blockages, the hard ones that cover no bank
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set covered 0
  foreach macro $macros {
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} { lappend channels $blockage }
}
if {[llength $channels] != 2} {
  utl::error FLW 941 "Found [llength $channels] channel blockages, expected 2."
}

# Replace each blockage with a fence around the registers held in it
# The legalizer then keeps every later cell out, until the clock step removes the fences.
set index 0
foreach blockage $channels {
  set box [$blockage getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbBlockage_destroy $blockage
  set held {}
  set others 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    if {[$inst getPlacementStatus] eq "FIRM"} {
      lappend held $inst
    } else {
      incr others
    }
  }
  set members [llength $held]

  # Widen the fence to the held registers at the channel's ends, and trim it to whole rows
  # The legalizer cannot place a fence member in a row that the fence cuts.
  foreach inst $held {
    set x0 [expr {min($x0, [[$inst getBBox] xMin])}]
    set x1 [expr {max($x1, [[$inst getBBox] xMax])}]
  }
  set row_y [[[lindex [$block getRows] 0] getBBox] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y0 [expr {$row_y + (($y0 - $row_y + $row_height - 1) / $row_height) * $row_height}]
  set y1 [expr {$row_y + (($y1 - $row_y) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block drw_channel_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region drw_channel_$index]
  foreach inst $held { $group addInst $inst }
  puts [format "fences: channel %d (%.1f %.1f %.1f %.1f) fenced with %d held registers, %d other cells to move out" $index \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $members $others]
  incr index
}
