# Spare cells for metal-only changes

set spare_block [ord::get_db_block]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_clusters $::env(DRW_SPARE_CLUSTERS)
set spare_mix $::env(DRW_SPARE_MIX)
set spare_fanout $::env(DRW_TIE_FANOUT)
set spare_tie [[ord::get_db] findMaster sg13g2_tielo]

# Take the globally placed standard cells outside the channel fences
set spare_points {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getGroup] ne "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 950 "The database already holds spare cells ([$inst getName])."
  }
  set box [$inst getBBox]
  lappend spare_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the cells into groups of equal count along the wider side, one group per cluster
# Each cluster then sits at the median of its group, so the clusters follow the cell density of every unit.
proc spare_split {points count} {
  if {$count == 1} { return [list $points] }
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Order the clusters from south-west to north-east, so that their numbers read across the core
set spare_centres {}
foreach group [spare_split $spare_points $spare_clusters] {
  lappend spare_centres [list [spare_median [lmap p $group {lindex $p 0}]] [spare_median [lmap p $group {lindex $p 1}]]]
}
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set band [expr {40 * $row_height}]
set spare_centres [lmap centre [lsort -integer -index 0 [lmap centre $spare_centres {
  list [expr {[lindex $centre 1] / $band * 1000000000 + [lindex $centre 0]}] {*}$centre
}]] { lrange $centre 1 2 }]

# Create each cluster in two rows around its centre, its inputs on its own tie cells
# Every input is tied low, the reset of the flops too, so a spare flop holds 0 and never toggles.
# The legalizer of the placement stage moves the cells to free sites, and the stage then fixes them.
set spare_cells 0
set spare_ties 0
set spare_members {}
set cluster 0
foreach centre $spare_centres {
  lassign $centre cx cy
  set label [format %02d $cluster]
  set members {}
  set counts [dict create]
  foreach name $spare_mix {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 951 "Spare cell master $name not found." }
    set type [string range $name 7 end]
    dict incr counts $type
    set inst [odb::dbInst_create $spare_block $master spare_${label}_${type}_[expr {[dict get $counts $type] - 1}]]
    lappend members $inst
  }
  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  set half [expr {$width / 2}]
  set x [expr {$cx - $half / 2}]
  set row 0
  foreach inst $members {
    if {$row == 0 && $x - ($cx - $half / 2) >= $half} {
      set x [expr {$cx - $half / 2}]
      set row 1
    }
    $inst setLocation $x [expr {$cy + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }

  # Tie the inputs in groups of at most the tie fanout
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  set tie_index 0
  for {set start 0} {$start < [llength $inputs]} {incr start $spare_fanout} {
    set tie [odb::dbInst_create $spare_block $spare_tie spare_${label}_tielo_$tie_index]
    set net [odb::dbNet_create $spare_block spare_${label}_low_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $start [expr {$start + $spare_fanout - 1}]] { $iterm connect $net }
    $tie setLocation [expr {$cx - $half / 2 - [$spare_tie getWidth] * ($tie_index + 1)}] [expr {$cy + ($tie_index % 2) * $row_height}]
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    lappend members $tie
    incr tie_index
    incr spare_ties
  }

  lappend spare_members {*}$members
  incr spare_cells [llength $spare_mix]
  incr cluster
}

# Connect the supplies, then keep every repair off the spares
# global_connect skips a dont_touch cell, and the tree builder stops on a dont_touch flop, so
# the flops stay free until the tree is built.
global_connect
foreach inst $spare_members {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
puts [format "spares: %d clusters of %d cells, %d spare cells and %d tie cells, among %d placed cells" \
  $cluster [llength $spare_mix] $spare_cells $spare_ties [llength $spare_points]]
