# Tie cells by location, after the resizer of the placement stage
#
# Synthesis leaves one tie cell for each constant (SKIP_REPAIR_TIE_FANOUT), and most flops tie their reset pin high,
# so one tie-high net reaches every flop without a reset across the whole core. That net breaks the kit's fanout
# limit of 8 and makes each antenna check of the router walk a net that spans the die. Here each tie net with more
# than DRW_TIE_FANOUT loads is split by recursive bisection of its loads' positions into groups of at most that many,
# and each group gets its own tie cell at its centre. Detailed placement legalizes the new cells next.

global tie_block tie_fanout

set tie_block [ord::get_db_block]
set tie_fanout [expr {[info exists ::env(DRW_TIE_FANOUT)] ? $::env(DRW_TIE_FANOUT) : 8}]

proc tie_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Split a list of {x y iterm} along the wider side of its box until each part holds at most tie_fanout
proc tie_groups {points} {
  global tie_fanout
  if {[llength $points] <= $tie_fanout} { return [list $points] }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  # cut at a multiple of the group size, so that the parts fill their groups
  set parts [expr {([llength $sorted] + $tie_fanout - 1) / $tie_fanout}]
  set cut [expr {(($parts + 1) / 2) * $tie_fanout}]
  return [concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]]] [tie_groups [lrange $sorted $cut end]]]
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set tie_split 0
set tie_cells 0
set tie_index 0
foreach inst [$tie_block getInsts] {
  set master [$inst getMaster]
  if {![string match "sg13g2_tie*" [$master getName]]} continue
  set out [tie_output $inst]
  if {$out eq ""} { error "ties: [$inst getName] has no output pin" }
  set net [$out getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $out && [$iterm isInputSignal]} { lappend loads [tie_point $iterm] }
  }
  if {[llength $loads] <= $tie_fanout} continue
  incr tie_split
  set groups [tie_groups $loads]
  # the first group stays on the original cell and net, which also keep any port
  set first 1
  foreach group $groups {
    set sx 0
    set sy 0
    foreach p $group { incr sx [lindex $p 0]; incr sy [lindex $p 1] }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    if {$first} {
      set cell $inst
      set first 0
    } else {
      incr tie_index
      while {[$tie_block findInst "drw_tie_$tie_index"] ne "NULL" || [$tie_block findNet "drw_tie_net_$tie_index"] ne "NULL"} {
        incr tie_index
      }
      set cell [odb::dbInst_create $tie_block $master "drw_tie_$tie_index"]
      set group_net [odb::dbNet_create $tie_block "drw_tie_net_$tie_index"]
      [tie_output $cell] connect $group_net
      foreach p $group {
        set iterm [lindex $p 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr tie_cells
    }
    $cell setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
  }
}
puts "ties: split $tie_split tie nets, added $tie_cells tie cells, at most $tie_fanout loads each"

# supply pins of the new cells
global_connect
