# Clock insertion and skew

set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_port_offset $::env(CLOCK_MAX_PORT_OFFSET)
set max_tree_fanout 32

set failed 0
proc verdict {ok message} {
  global failed
  if {$ok} {
    puts "clock_check: pass  $message"
  } else {
    incr failed
    puts "clock_check: FAIL  $message"
  }
}

# Read the design at the slow corner
puts "clock_check: reading $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# Take a routed database's parasitics from its extraction
# A placement estimate of routed clock wires read 0.3 ns early at the channel registers.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  puts "clock_check: parasitics from $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
  puts "clock_check: FAIL  the database is routed, so its SPEF must be given (CLOCK_SPEF)"
  exit 1
} else {
  puts "clock_check: parasitics estimated from placement"
  estimate_parasitics -placement
}

# Walk the clk network from the port through buffers, inverters and clock gates
set block [ord::get_db_block]
set port [$block findBTerm clk]
set queue [list [$port getNet]]
set sinks {}
set others {}
set widest 0
set widest_net ""
set buffers 0
set diodes 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && $pin eq "A_CLK"} {
      lappend sinks $iterm
    } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
      lappend sinks $iterm
    } elseif {[regexp {^sg13g2_antenna} $master]} {
      incr diodes
      incr fanout -1
    } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)} $master]} {
      if {[regexp {^sg13g2_(buf|inv)} $master]} { incr buffers }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    } else {
      lappend others "[$inst getName]/$pin"
    }
  }
  if {$fanout > $widest} {
    set widest $fanout
    set widest_net [$net getName]
  }
}
set macros [llength [lsearch -all -inline [lmap iterm $sinks {[[$iterm getInst] getMaster] isBlock}] 1]]
puts "clock_check: clk reaches [llength $sinks] clock pins ([expr {[llength $sinks] - $macros}] flops, $macros SRAMs) through $buffers buffers, with $diodes antenna diodes"
verdict [expr {[llength $others] == 0}] "clk reaches no other pins[expr {[llength $others] ? ": [lrange $others 0 4]" : ""}]"
verdict [expr {$macros == 8}] "all 8 SRAM clock pins are on the clk tree ($macros)"
verdict [expr {$buffers > 0 && $widest <= $max_tree_fanout}] \
  "clock tree built: $buffers buffers, widest net $widest_net drives $widest pins (at most $max_tree_fanout)"

# Latest arrival at every sink, with the late derate of the constraints
set arrivals {}
foreach iterm $sinks {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    verdict 0 "[get_full_name $pin] has no clock arrival"
    continue
  }
  lappend arrivals [list [get_full_name $pin] $arrival [[[$iterm getInst] getMaster] isBlock]]
}
if {![llength $arrivals]} {
  verdict 0 "no clock arrivals found"
  puts "clock_check: FAIL, $failed items failed"
  exit 1
}
# Insertion counts from the clock edge at the driving cell that the constraints put on the pin
foreach iterm [[$port getNet] getITerms] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts [format "clock_check: the clk pin's net reaches %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

set ordered [lsort -real -index 1 $arrivals]
lassign [lindex $ordered 0] earliest_pin earliest
lassign [lindex $ordered end] latest_pin latest
verdict [expr {$latest <= $max_insertion}] [format "insertion %.3f ns at %s (at most %.2f)" $latest $latest_pin $max_insertion]
verdict [expr {$latest - $earliest <= $max_skew}] [format "skew %.3f ns, from %.3f at %s (at most %.2f)" \
  [expr {$latest - $earliest}] $earliest $earliest_pin $max_skew]
foreach item [lsearch -all -inline -index 2 $arrivals 1] {
  lassign $item name arrival
  puts [format "clock_check: SRAM clock %s at %.3f ns" $name $arrival]
}

# Hold every input pin of both clock networks to the constraints' clock limit at the slow corner
# OpenSTA applies a clock's -clock_path limit only while the clock is ideal, so sign-off's
# electrical check judges these pins against the data limit once the tree is propagated.
set handle [open $::env(CLOCK_SDC)]
set constraints [read $handle]
close $handle
if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) \[all_clocks\]$} $constraints -> clock_slew_limit]} {
  verdict 0 "the constraints set no clock transition limit (set_max_transition -clock_path)"
  set clock_slew_limit 0.0
}
if {[info exists ::env(CLOCK_MAX_SLEW)] && $::env(CLOCK_MAX_SLEW) ne ""} { set clock_slew_limit $::env(CLOCK_MAX_SLEW) }
set slew_pins 0
set worst_slew 0.0
set worst_slew_pin ""
set over 0
foreach clock_port {clk apb_pclk} {
  set queue [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
      foreach output {X Y GCLK} {
        set next [$inst findITerm $output]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend queue [$next getNet] }
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        verdict 0 "[get_full_name $pin] has no slew"
        continue
      }
      incr slew_pins
      if {$slew > $clock_slew_limit} { incr over }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
    }
  }
}
verdict [expr {$slew_pins > 0 && $over == 0}] [format "clock slew %.3f ns at %s, %d of %d clock network pins over %.3f ns" \
  $worst_slew $worst_slew_pin $over $slew_pins $clock_slew_limit]

# Report the trunk, the taps and the leaves against their budgets
# The trunk ends at the input of each tap, the taps at the output of the last tap buffer,
# and the leaves at the sinks. The budgets are the floorplan's plan, so they are reported
# and not judged.
set parts [dict create trunk 0.0 taps 0.0 leaves 0.0]
set worst_part [dict create]
set queue [list [list [$port getNet] 0.0 0.0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net trunk_end tap_end
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin_name "$name/[[$iterm getMTerm] getName]"
    if {[regexp {^sg13g2_antenna} [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output $candidate }
    }
    if {$output eq "" || ![regexp {^sg13g2_(buf|inv|s?lgcp)} [[$inst getMaster] getName]]} {
      set leaf [expr {$arrival - $tap_end}]
      if {$leaf > [dict get $parts leaves]} {
        dict set parts leaves $leaf
        dict set worst_part leaves $pin_name
      }
      continue
    }
    set out_arrival [get_property [get_pins "$name/[[$output getMTerm] getName]"] arrival_max_rise]
    if {[string match clk_trunk_* $name]} {
      lappend queue [list [$output getNet] $out_arrival $out_arrival]
    } elseif {[string match clk_tap_* $name]} {
      if {$trunk_end == $tap_end} {
        set trunk_end $arrival
        if {$arrival > [dict get $parts trunk]} {
          dict set parts trunk $arrival
          dict set worst_part trunk $pin_name
        }
      }
      set tap [expr {$out_arrival - $trunk_end}]
      if {$tap > [dict get $parts taps]} {
        dict set parts taps $tap
        dict set worst_part taps "$name/[[$output getMTerm] getName]"
      }
      lappend queue [list [$output getNet] $trunk_end $out_arrival]
    } else {
      lappend queue [list [$output getNet] $trunk_end $tap_end]
    }
  }
}
foreach {part budget} {trunk 0.8 taps 0.5 leaves 1.0} {
  set delay [dict get $parts $part]
  puts [format "clock_check: %-6s %.3f ns against a budget of %.1f ns, %s, worst at %s" $part $delay $budget \
    [expr {$delay <= $budget ? "within" : "over"}] [expr {[dict exists $worst_part $part] ? [dict get $worst_part $part] : "none"}]]
}

# Port registers against the mean arrival of every clk flop
set flops [lsearch -all -inline -index 2 $arrivals 0]
set mean [expr {[tcl::mathop::+ {*}[lmap item $flops {lindex $item 1}]] / [llength $flops]}]
puts [format "clock_check: mean arrival %.3f ns over %d flops" $mean [llength $flops]]
set arrival_of [dict create]
foreach item $flops {
  dict set arrival_of [lindex $item 0] [lindex $item 1]
}
proc register_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    lappend found "[get_full_name $cell]/CLK"
  }
  return [lsort -unique $found]
}
set inputs [get_ports {in_valid in_data[*] in_hdr[*] wr_ready}]
set outputs [get_ports {in_ready wr_valid wr_addr[*] wr_data[*]}]
set groups [list \
  "input port registers" [register_pins [get_fanout -from $inputs -endpoints_only -flat]] \
  "output port registers" [register_pins [get_fanin -to $outputs -startpoints_only -flat]]]
foreach {label pins} $groups {
  set offsets {}
  foreach pin $pins {
    if {[dict exists $arrival_of $pin]} { lappend offsets [list $pin [expr {[dict get $arrival_of $pin] - $mean}]] }
  }
  if {![llength $offsets]} {
    verdict 0 "no $label found"
    continue
  }
  set ordered [lsort -real -index 1 $offsets]
  lassign [lindex $ordered 0] low_pin low
  lassign [lindex $ordered end] high_pin high
  set worst [expr {max(abs($low), abs($high))}]
  verdict [expr {$worst <= $max_port_offset}] [format "%d %s from %+.3f to %+.3f ns of the mean (within %.2f)" \
    [llength $offsets] $label $low $high $max_port_offset]
  puts [format "clock_check:   earliest %s, latest %s" $low_pin $high_pin]
}

if {$failed} {
  puts "clock_check: FAIL, $failed items failed"
  exit 1
}
puts "clock_check: pass"
