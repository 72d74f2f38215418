# Clock trunk and quadrant taps

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Add a buffer at a point in um, driven by a net, and return its output net
proc ::trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}
set ::trunk_master $trunk_master

# Note the channel fences and their members
set fence_of [dict create]
foreach group [$block getGroups] {
  if {![string match drw_channel_* [$group getName]]} continue
  foreach inst [$group getInsts] { dict set fence_of [$inst getName] $group }
}

# Clone each clock gate whose registers lie in more than one fence, once for each
# The luma and chroma capture gates each clock two banks in a channel and two outside it,
# and one tree for both drew its wires round the inner banks.
# A part that still spans more than DRW_GATE_SPAN is cut across its longer side as well, into
# at most four, since the builder's tree over a 900 um row of registers was five buffers deep.
set span [expr {round($::env(DRW_GATE_SPAN) * $dbu)}]
set clones 0
foreach gate [$block getInsts] {
  set gated [$gate findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set parts [dict create]
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    dict lappend parts [expr {[dict exists $fence_of $name] ? [[dict get $fence_of $name] getName] : "core"}] $iterm
  }
  set pieces {}
  dict for {part members} $parts {
    set points [lmap iterm $members {
      set box [[$iterm getInst] getBBox]
      list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {min(4, max(1, ($wide > $high ? $wide : $high) / $span + 1))}]
    set sorted [lsort -integer -index [expr {$wide > $high ? 1 : 2}] $points]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * [llength $sorted] / $count}]
      set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
      lappend pieces [list $part [expr {$count > 1 ? "${part}_$index" : $part}] [lrange $sorted $first $last]]
    }
  }
  if {[llength $pieces] < 2} continue

  # Keep the first piece outside the fences on the gate, and give every other piece a clone
  set kept [lsearch -index 0 $pieces core]
  if {$kept < 0} { set kept 0 }

  # Move the gate to the registers that it keeps
  # Left where the placer put it for all of its registers, bank 0's data gate in run 17 drove its one
  # remaining register over 420 um, with 393 ps of clock slew at typical.
  set points [lindex $pieces $kept 2]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  $gate setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  foreach piece [lreplace $pieces $kept $kept] {
    lassign $piece part label points
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$label"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[[$gated getNet] getName]_$label"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    # A clone for a channel stays out of its fence, beside the registers, like the tree's buffers
    # Fenced on the channel's rows, some clones found no place in the legalizer (DPL-0004).
    $clone setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    if {$part ne "core"} { dict set fence_of [$clone getName] [$block findGroup $part] }
    $clone setPlacementStatus PLACED
    incr clones
    puts "trunk: [$gate getName] cloned for the [llength $points] registers of $label"
  }
}
puts "trunk: $clones clock gates cloned"

# Take every sink off the port net
# The banks' clock pins are held back and hung on the register tree after it is built,
# because the builder would give them a tree of their own and balance it with delay buffers.
set sinks {}
set ::drw_bank_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::drw_bank_clocks [$iterm getInst] [[$iterm getMTerm] getName]
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}
puts "trunk: [llength $sinks] sinks and [expr {[llength $::drw_bank_clocks] / 2}] bank clock pins taken off [$clock_net getName]"

# Find the bank columns, the pin and the core centre
set columns [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns xs [$box xMin] [$box xMax]
}
set edges [lsort -integer -unique [dict get $columns xs]]
dict set columns west [lrange $edges 0 1]
dict set columns east [lrange $edges 2 3]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {[$core xMin] / double($dbu) + 4.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

# Buffer the trunk from the pin to the centre, one large buffer every quarter
# The straight line from the southwest corner passes north of the south stack.
set stations 4
set net [trunk_buffer clk_trunk_0 $pin_x $pin_y $clock_net]
set trunk_nets [list [$net getName]]
for {set index 1} {$index <= $stations} {incr index} {
  set x [expr {$pin_x + ($centre_x - $pin_x) * $index / $stations}]
  set y [expr {$pin_y + ($centre_y - $pin_y) * $index / $stations}]
  set net [trunk_buffer clk_trunk_$index $x $y $net]
  lappend trunk_nets [$net getName]
}
set centre_net $net
set station_net [lindex $trunk_nets end-1]

# Sort the sinks into quadrants, registers apart from clock gates
set groups [dict create]
set quadrants [dict create]
set channel_gates [dict create]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$x < $centre_x * $dbu ? "west" : "east"}]
  set half [expr {$y < $centre_y * $dbu ? "south" : "north"}]
  set kind [expr {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] ne "NULL" ? "gates" : "registers"}]
  if {$kind eq "gates" && [dict exists $fence_of [[$iterm getInst] getName]]} {
    dict lappend channel_gates [[dict get $fence_of [[$iterm getInst] getName]] getName] [list $iterm $x $y]
    continue
  }
  dict lappend groups "${half}${side},$kind" [list $iterm $x $y]
}
foreach key [dict keys $groups] { dict set quadrants [lindex [split $key ,] 0] 1 }

# Return the centre of a list of sinks in um
proc ::sink_centre {members} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Cut a list of sinks into a number of groups across its longer side
proc ::sink_groups {members count} {
  if {$count <= 1} { return [list $members] }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $members]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $first / double($count))}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [sink_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Put a tap buffer at the centre of each quadrant
# Below it, the quadrant's registers get a tap for the tree builder, and its clock gates
# are wired in groups of up to 8 to one buffer each. The gates then see the clock two
# stages after the tap, so that the trees under them start early.
set tap_nets {}
foreach quadrant [lsort [dict keys $quadrants]] {
  set registers [expr {[dict exists $groups $quadrant,registers] ? [dict get $groups $quadrant,registers] : {}}]
  set gates [expr {[dict exists $groups $quadrant,gates] ? [dict get $groups $quadrant,gates] : {}}]
  set everything [concat $registers $gates]
  set quadrant_net [trunk_buffer clk_tap_$quadrant {*}[sink_centre $everything] $centre_net]
  lappend trunk_nets [$quadrant_net getName]
  if {[llength $registers]} {
    set net [trunk_buffer clk_tap_${quadrant}_registers {*}[sink_centre $registers] $quadrant_net]
    foreach member $registers { [lindex $member 0] connect $net }
    lappend tap_nets [$net getName]
  }
  set index 0
  set count [expr {([llength $gates] + 7) / 8}]
  if {$count > 7} {
    utl::error FLW 922 "Quadrant $quadrant has [llength $gates] clock gates, more than 7 groups of 8."
  }
  foreach group [expr {$count ? [sink_groups $gates $count] : {}}] {
    set net [trunk_buffer clk_tap_${quadrant}_gates_$index {*}[sink_centre $group] $quadrant_net]
    foreach member $group { [lindex $member 0] connect $net }
    incr index
  }
  puts [format "trunk: tap %-10s %5d registers, %3d clock gates in %d groups" $quadrant [llength $registers] [llength $gates] $index]
}

# Feed the clock gates in each channel from a branch of three buffers
# The branch leaves the trunk one station before the centre, through a buffer beside the
# station that keeps the branch's wires off the trunk, so that its gates see as many buffers
# as those under the taps. Its last buffer sits in the channel's mouth at the column gap, so
# that only the gates' own nets run along the channel.
set station [$block findInst $station_net]
set station_x [expr {[lindex [$station getLocation] 0] / double($dbu)}]
set station_y [expr {[lindex [$station getLocation] 1] / double($dbu)}]
if {[dict size $channel_gates]} {
  set branch_net [trunk_buffer clk_tap_channels [expr {$station_x + 6.0}] $station_y [$block findNet $station_net]]
  lappend trunk_nets [$branch_net getName]
}
foreach name [lsort [dict keys $channel_gates]] {
  set group [$block findGroup $name]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set gap_x [expr {([lindex [dict get $columns west] 1] + [lindex [dict get $columns east] 0]) / 2.0 / $dbu}]
  set mouth_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set middle [trunk_buffer clk_tap_$name [expr {($station_x + $gap_x) / 2.0}] [expr {($station_y + $mouth_y) / 2.0}] \
    $branch_net]
  set net [trunk_buffer clk_tap_${name}_gates $gap_x $mouth_y $middle]
  $group addInst [$block findInst clk_tap_${name}_gates]
  foreach member [dict get $channel_gates $name] { [lindex $member 0] connect $net }
  lappend trunk_nets [$middle getName] [$net getName]
  puts [format "trunk: tap %-16s %3d clock gates from the mouth at (%.1f, %.1f)" $name [llength [dict get $channel_gates $name]] $gap_x $mouth_y]
}

# Open the channels to the tree
# The fences kept logic out of the channels through placement. The legalizer keeps every cell
# that joins no fence out of them, so the builder's buffers for the channel registers stood
# on the far side of a bank, whose clock wires then went round it (run 16).
foreach group [$block getGroups] {
  if {![string match drw_channel_* [$group getName]]} continue
  set region [$group getRegion]
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Route the trunk on Metal4 and Metal5 at double width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Build the leaves below the taps, below each clock gate and on the APB clock
# Every gated clock must be listed, or the builder leaves it unbuffered.
set leaf_nets $tap_nets
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} { lappend leaf_nets [[$gated getNet] getName] }
}
lappend leaf_nets [[[$block findBTerm apb_pclk] getNet] getName]
# Leave out the builder's dummy loads, since the balancing after the tree evens out the leaves
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $leaf_nets " "]]
puts "trunk: [llength $trunk_nets] trunk nets, [llength $tap_nets] taps, [llength $leaf_nets] nets for the tree builder"
