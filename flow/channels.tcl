# Channel blockages

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the channel between the rows of each bank stack
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] $box
}
set levels [lsort -integer [dict keys $rows]]
set channels {}
foreach {lower upper} [list [lindex $levels 0] [lindex $levels 1] [lindex $levels 2] [lindex $levels 3]] {
  set lower_boxes [dict get $rows $lower]
  set upper_boxes [dict get $rows $upper]
  set x0 [tcl::mathfunc::min {*}[lmap box [concat $lower_boxes $upper_boxes] {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box [concat $lower_boxes $upper_boxes] {$box xMax}]]
  set y0 [tcl::mathfunc::max {*}[lmap box $lower_boxes {$box yMax}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $upper_boxes {$box yMin}]]
  lappend channels [list $x0 $y0 $x1 $y1]
}

# Keep other cells out of each channel
# Only the registers that the pin step held there sit between the banks, so no other path has to
# route round a macro. The global placer takes a hard blockage here, since a fence whose
# members are all fixed stops it, and the fence replaces the blockage after placement.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { incr members }
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "channels: channel (%.1f %.1f %.1f %.1f) blocked, with %d bank registers held in it" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $members]
}
