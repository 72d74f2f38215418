# Bank clocks and timing repair after the clock tree

set block [ord::get_db_block]

# Give each bank clock pin its own buffer beside the pin, beside the nearest leaf
# The buffer joins the net that feeds a leaf buffer under a register tap, so the bank sits
# at the level of the flops. Leaves under a clock gate are left out, since the banks run
# ungated, and a pin hung straight on a leaf 300 um away had 0.7 ns of clock slew.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {![string match *clk_tap_*_registers [[$output getNet] getName]]} continue
  set flops 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} { incr flops }
  }
  if {$flops > 0} { lappend leaves $inst }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach {bank pin} $::drw_bank_clocks {
  set iterm [$bank findITerm $pin]
  set pin_box [$iterm getBBox]
  set bank_box [$bank getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[llength [[[$leaf findITerm A] getNet] getITerms]] >= 9} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "No leaf buffer has room beside it for [$bank getName]/$pin."
  }
  set below [expr {$pin_y - [$bank_box yMin] < [$bank_box yMax] - $pin_y}]
  set y [expr {$below ? [$bank_box yMin] - 8 * $dbu : [$bank_box yMax] + 4 * $dbu}]
  set buffer [odb::dbInst_create $block $bank_buffer clk_bank_$index]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  set input [[$best findITerm A] getNet]

  # Feed a bank whose pins face a channel from the channel's mouth, like its registers
  set mouth [lindex [lsort -integer -index 0 [lmap name {clk_tap_drw_channel_0_gates clk_tap_drw_channel_1_gates} {
    set candidate [$block findInst $name]
    if {$candidate eq "NULL"} continue
    list [expr {abs([lindex [$candidate getLocation] 1] - $y)}] $candidate
  }]] 0]
  if {[llength $mouth] && [lindex $mouth 0] < 60 * $dbu} {
    set best [lindex $mouth 1]
    set input [[$best findITerm X] getNet]
    set best_distance [expr {abs([lindex [$best getLocation] 0] - $pin_x) + [lindex $mouth 0]}]
  }
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block clk_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "clock: %s/%s buffered beside %s, %.0f um away" [$bank getName] $pin [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}

# Estimate the tree's wires as Metal4
# Every clock net above the leaves is routed on Metal4 and Metal5.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Find each net of the clk tree that clocks flops or banks, with its driver and those pins
proc ::leaf_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [[$iterm getInst] findITerm X]
      if {$output eq "NULL"} { set output [[$iterm getInst] findITerm GCLK] }
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend queue [$output getNet]
      }
    }
    set flops {}
    set driver ""
    set pure 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        lappend flops "[[$iterm getInst] getName]/CLK"
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        lappend flops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        set pure 0
      }
    }
    if {$driver ne "" && [llength $flops]} { lappend leaves [list $driver $flops $pure] }
  }
  return $leaves
}

# Split every clk tree net over the fanout limit of 8
# The builder leaves a few roots of gated trees with up to 16 loads.
set queue [list [[$block findBTerm clk] getNet]]
set split 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    foreach output {X GCLK} {
      set next [[$iterm getInst] findITerm $output]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend queue [$next getNet] }
    }
  }
  if {[llength $loads] <= 8} continue
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set parts [expr {([llength $ordered] + 7) / 8}]
  for {set part 0} {$part < $parts} {incr part} {
    set pins {}
    foreach item [lrange $ordered [expr {$part * [llength $ordered] / $parts}] [expr {($part + 1) * [llength $ordered] / $parts - 1}]] {
      lappend pins [get_pins "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]"]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name clk_split_${split}_$part -net_name clk_split_${split}_$part
  }
  incr split
}
puts "clock: $split clock nets split to the fanout limit"

# Size the builder's buffers down
# The builder uses sg13g2_buf_16 for every buffer, and these took 19.4 of release 1.2's 56.1 mW at
# typical, most of it their own internal power. Leaves and inner buffers get sizes of their own, so
# that the ungated trees, which are deeper than the gated ones, keep their delay, and the slew
# repair below sizes up those that need it.
set sized_down [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
  set leaf 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ([[$load getMaster] isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && [$load findITerm GCLK] eq "NULL"))} {
      set leaf 1
    }
  }
  set cell [expr {$leaf ? $::env(DRW_CLOCK_LEAF_BUFFER) : $::env(DRW_CLOCK_INNER_BUFFER)}]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  dict incr sized_down $cell
}
puts "clock: tree buffers sized down: $sized_down"

# Repair the slow edges of the clock networks
# The constraints hold every clock pin to 0.22 ns at the slow corner, and placement parasitics read
# long leaves up to 1.6 times faster than their routed wires, so the repair works to 0.13 ns here.
# A buffer is sized up, a gate's single buffer moves beside the gate, and a leaf of flops or SRAMs
# behind a sg13g2_buf_16 or a gate gets a sg13g2_buf_8 for its far half. Nets that feed the tree's
# own buffers and gates keep their shape, since their loads lie apart.
set ::clock_slew_limit 0.13
proc ::repair_clock_slews {label} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set queue [lmap port {clk apb_pclk} { [$block findBTerm $port] getNet }]
    set sized 0
    set moved 0
    set added 0
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set driver ""
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
          continue
        }
        if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        lappend loads $iterm
        foreach output {X GCLK} {
          set next [$inst findITerm $output]
          if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend queue [$next getNet] }
        }
        set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {$worst <= $::clock_slew_limit || $driver eq ""} continue
      set master [[$driver getMaster] getName]

      # Size up a buffer
      if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
        incr sized
        continue
      }

      # Move a gate's only buffer beside the gate
      lassign [$driver getLocation] driver_x driver_y
      if {[llength $loads] == 1 && [$driver findITerm GCLK] ne "NULL"} {
        set load [[lindex $loads 0] getInst]
        lassign [$load getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 10 * $dbu} {
          $load setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
          incr moved
        }
        continue
      }

      # Buffer the far half of a leaf
      if {[llength $loads] < 2} continue
      set leaf 1
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ni {CLK A_CLK} || [[$iterm getInst] findITerm GCLK] ne "NULL"} { set leaf 0 }
      }
      if {!$leaf} continue
      set ordered [lsort -integer -index 1 [lmap iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y
      }]]
      set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach item $far {
        lassign $item iterm distance x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
      set name "clk_slew_${label}_${round}_$added"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location -buffer_name $name -net_name $name
      incr added
    }
    puts "clock: $label slew round $round, clock nets over [format %.3f $::clock_slew_limit] ns: $sized buffers sized up, $moved buffers moved beside their gates, $added far halves buffered"
    if {$sized + $moved + $added == 0} break
  }
}
repair_clock_slews tree

# Delay the early leaves towards the latest
# The builder balances neither the gated trees against each other nor against the
# ungated taps, so a small buffer goes in front of each leaf driver that is early, once a
# round, with its delay at the slow corner as measured here. Where the driver also feeds
# more of the tree, a sg13g2_buf_2 goes in front of its flops alone, for their clock slew.
set balance_window $::env(DRW_CLOCK_BALANCE_WINDOW)
set delay_cells {sg13g2_buf_1 0.21 sg13g2_buf_2 0.15}
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  set timed {}
  set latest 0.0
  foreach leaf [leaf_nets] {
    lassign $leaf driver flops pure
    set arrival 0.0
    set edge 0.0
    foreach pin $flops {
      set value [get_property [get_pins $pin] arrival_max_rise]
      if {$value > $arrival} { set arrival $value }
      set value [get_property [get_pins $pin] slew_max]
      if {$value > $edge} { set edge $value }
    }
    lappend timed [list $driver $flops $pure $arrival $edge]
    if {$arrival > $latest} { set latest $arrival }
  }
  set target [expr {$latest - $balance_window}]
  if {$round == 1} {
    foreach item [lrange [lsort -real -decreasing -index 3 $timed] 0 4] {
      puts [format "clock: late leaf %s at %.3f ns, %d sinks" [[lindex $item 0] getName] [lindex $item 3] [llength [lindex $item 1]]]
    }
  }
  set added 0
  set slowed 0
  set smaller {}
  foreach item $timed {
    lassign $item driver flops pure arrival edge
    set deficit [expr {$target - $arrival}]
    if {$deficit <= 0.05} continue

    # Size an early leaf's driver down first, while its edge has room
    # This delays the leaf and saves power, where a delay buffer in front of it costs power.
    if {[regexp {^sg13g2_buf_(4|8|16)$} [[$driver getMaster] getName] -> size]} {
      if {$edge < $::clock_slew_limit * 0.6} {
        lappend smaller $driver sg13g2_buf_[expr {$size / 2}]
        incr slowed
        continue
      }
    }

    set cell sg13g2_buf_2
    foreach {candidate delay} [expr {$pure ? $delay_cells : {}}] {
      if {$delay <= $deficit + 0.25} {
        set cell $candidate
        break
      }
    }
    set name "clk_balance_${round}_$added"
    if {$pure} {
      set input [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
      set loads [get_pins "[$driver getName]/$input"]
    } else {
      set loads {}
      foreach pin $flops { lappend loads [get_pins $pin] }
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name
    incr added
  }

  # Swap the sizes once the buffers are in, since the estimator loses track of a swap before an insertion
  foreach {driver cell} $smaller { $driver swapMaster [[ord::get_db] findMaster $cell] }
  puts [format "clock: balance round %d, latest leaf %.3f ns, %d leaf drivers sized down and %d leaves delayed towards %.3f ns" \
    $round $latest $slowed $added $target]
  if {$added + $slowed == 0} break
}

# Repair the edges again behind the balancing buffers
repair_clock_slews balance

# Read the constraints again with the tree built
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(DRW_SDC)

# Bound the APB reset's cone as shift mode does
# In shift mode the reset pin drives this cone through the synchronizer's bypass within one core
# period, while functional timing starts it at the synchronizer with a whole APB period, so the
# flow saw no need to repair the buffer chains that missed the shift bound by 8 ps in run 14.
set_max_delay 6.5 -from [get_cells u_apb_reset.core_q*]
estimate_parasitics -placement

# Keep the spare flops out of later repairs, now that the tree is built
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "clock: $spare_flops spare flops set dont_touch"

# Repair setup and hold, then legalize
source [file join [file dirname [info script]] dont_use.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers
global_connect

# Keep net names apart from instance names, so that extracted parasitics read back whole
source [file join [file dirname [info script]] names.tcl]
