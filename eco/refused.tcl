# Release 1.4 revision: STATUS.REFUSED on the spare cells

# The revision reconnects spare cells of release 1.3's final database and routes only the
# nets that it changes. No cell is added, moved, removed or resized.
read_db $::env(REVISION_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "revision: start $::env(REVISION_START)"

proc fail {message} {
  puts "revision: FAIL $message"
  exit 1
}

proc microns {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Shortest distance from a point to any pin of a net
proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance [inst_center [$iterm getInst]] $point]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Check the existing nets that the change joins
# Names are those of release 1.3's netlist, and each is checked against its driver, since a
# rebuilt database with other names must stop here. The function of each was read off that
# netlist. Sign-off's equivalence check proves the result against the patched RTL.
set joined {
  write_done    _11601_                          sg13g2_nor3_1    "u_apb_regs write_done"
  select_ctrl   _11945_                          sg13g2_nor2_1    "u_apb_regs select_ctrl, paddr[11:2] = 0"
  pslverr       net180                           sg13g2_sdfrbpq_1 "u_apb_regs pslverr_q, the apb_pslverr register"
}
set nets [dict create]
foreach {role name master meaning} $joined {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name ($meaning)" }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
    fail "net $name is not driven by $master ($meaning)"
  }
  dict set nets $role $net
  puts "revision: $role is $name, $meaning, driven by [[$driver getInst] getName] ($master)"
}

# Take apb_pwdata[1] inverted from the nearer of its two copies later, once the cluster is known
set pwdata_copies {_12066_ sg13g2_inv_1 net8999 sg13g2_buf_2}
foreach {name master} $pwdata_copies {
  set net [$block findNet $name]
  if {$net eq "NULL" || [[[[driver_of $net] getInst] getMaster] getName] ne $master} {
    fail "net $name is not apb_pwdata[1] inverted from $master"
  }
}

# The read term of apb_prdata[2]
# Its AND-OR gate reads select_status and ack_next for STATUS bit 2. That term is always 0 in
# a read, since the read data loads only while ack_next is low, so its ack_next pin takes the
# new flag instead and no spare is needed for the read path.
set read_gate [$block findInst _37527_]
if {$read_gate eq "NULL" || [[$read_gate getMaster] getName] ne "sg13g2_a22oi_1"} { fail "no read gate _37527_" }
set read_pin [$read_gate findITerm A1]
set read_other [[$read_gate findITerm A2] getNet]
if {[[$read_pin getNet] getName] ne "u_apb_regs.ack_next"} { fail "_37527_/A1 is not on u_apb_regs.ack_next" }
if {[$read_other getName] ni {net7011 net7010 _12618_}} { fail "_37527_/A2 is not on select_status" }
set read_loads {}
foreach iterm [[[$read_gate findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend read_loads [[$iterm getInst] getName] }
}
if {$read_loads ne "_37528_"} { fail "_37527_/Y drives [join $read_loads {, }], not only the apb_prdata\[2\] gate _37528_" }
puts "revision: read term _37527_ (sg13g2_a22oi_1) A1 on u_apb_regs.ack_next, A2 on [$read_other getName] (select_status)"

# Find the nearest spare cluster with the cells that the function needs
# The flag needs an inverter, two NOR2, one AOI21 and a flop. The inverted write_done of the
# netlist already drives the fanout limit of 8, so a spare inverter makes another copy.
#   write_done_n = inv(write_done)
#   write_pwdata = nor2(write_done_n, pwdata_n)        write_done & apb_pwdata[1]
#   hold_n       = nor2(flag, pslverr)
#   flag_next    = a21oi(write_pwdata, select_ctrl, hold_n)
set needed {sg13g2_inv_2 1 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_sdfrbpq_1 1}
set points {}
foreach role {write_done select_ctrl pslverr} {
  lappend points [inst_center [[driver_of [dict get $nets $role]] getInst]]
}
lappend points [inst_center $read_gate]
set sum_x 0
set sum_y 0
foreach point $points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set target [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
puts "revision: the joined pins centre on ([microns [lindex $target 0]], [microns [lindex $target 1]]) um"

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  if {[string match *tielo* [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
  }
  if {$free} { dict lappend clusters $cluster $inst }
}
set ranked {}
dict for {cluster insts} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  lappend ranked [list $cluster [distance $center $target]]
}
set ranked [lsort -integer -index 1 $ranked]
foreach entry [lrange $ranked 0 3] {
  puts "revision: cluster [lindex $entry 0] is [microns [lindex $entry 1]] um from the joined pins"
}
set chosen ""
foreach entry $ranked {
  set cluster [lindex $entry 0]
  set cells [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
    dict lappend cells [[$inst getMaster] getName] $inst
  }
  set fits 1
  foreach {master count} $needed {
    if {![dict exists $cells $master] || [llength [dict get $cells $master]] < $count} { set fits 0 }
  }
  if {$fits} {
    set chosen $cluster
    break
  }
}
if {$chosen eq ""} { fail "no cluster holds the cells that the change needs" }
set inv_write [lindex [dict get $cells sg13g2_inv_2] 0]
set nor_write [lindex [dict get $cells sg13g2_nor2_1] 0]
set nor_hold [lindex [dict get $cells sg13g2_nor2_1] 1]
set aoi_next [lindex [dict get $cells sg13g2_a21oi_1] 0]
set flop [lindex [dict get $cells sg13g2_sdfrbpq_1] 0]
set used [list $inv_write $nor_write $nor_hold $aoi_next $flop]
puts "revision: cluster $chosen, spares [join [lmap inst $used {$inst getName}] {, }]"

# Compare the choice with the committed list of used spares
set handle [open $::env(REVISION_SPARES)]
set listed {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend listed $line }
}
close $handle
if {[lsort $listed] ne [lsort [lmap inst $used {$inst getName}]]} {
  fail "the chosen spares differ from $::env(REVISION_SPARES): [join $listed {, }]"
}

# Take the nearer copy of apb_pwdata[1] inverted
set flop_point [inst_center $flop]
set best ""
foreach {name master} $pwdata_copies {
  set net [$block findNet $name]
  set d [net_distance $net [inst_center $nor_write]]
  if {$best eq "" || $d < $best} {
    set best $d
    dict set nets pwdata_n $net
  }
}
puts "revision: pwdata_n is [[dict get $nets pwdata_n] getName], apb_pwdata[1] inverted, [microns $best] um from [$nor_write getName]"

# Find the apb_pclk leaf net with room for one more clock pin, nearest to the flop
# The tree is walked from the port through its buffers, and a leaf is a net with a load that is no buffer.
set ::fanout_limit 8
set leaves {}
set queue [list [$block findNet apb_pclk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    } else {
      set leaf 1
    }
  }
  if {$leaf} { lappend leaves $net }
}
set clock_net ""
foreach net $leaves {
  if {[load_count $net] >= $::fanout_limit} continue
  set d [net_distance $net $flop_point]
  if {$clock_net eq "" || $d < $clock_distance} {
    set clock_net $net
    set clock_distance $d
  }
}
if {$clock_net eq ""} { fail "no apb_pclk leaf net has room for one more pin" }
puts "revision: [llength $leaves] apb_pclk leaf nets, clock on [$clock_net getName] ([load_count $clock_net] loads), [microns $clock_distance] um away"

# Find the APB reset net with room, nearest to the flop
# The tree is the one that resets apb_prdata, walked up to its root and down again through its buffers.
set net [[[$block findInst {u_apb_regs.apb_prdata\[2\]$_DFFE_PN0P_}] findITerm RESET_B] getNet]
while {[string match sg13g2_buf_* [[[[driver_of $net] getInst] getMaster] getName]]} {
  set net [[[[driver_of $net] getInst] findITerm A] getNet]
}
set reset_root $net
set reset_nets {}
set queue [list $reset_root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm X] getNet] }
  }
}
set reset_net ""
foreach net $reset_nets {
  if {[load_count $net] >= $::fanout_limit} continue
  set has_reset 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { set has_reset 1 }
  }
  if {!$has_reset} continue
  set d [net_distance $net $flop_point]
  if {$reset_net eq "" || $d < $reset_distance} {
    set reset_net $net
    set reset_distance $d
  }
}
if {$reset_net eq ""} { fail "no APB reset net has room for one more pin" }
puts "revision: APB reset tree from [$reset_root getName], [llength $reset_nets] nets, reset on [$reset_net getName] ([load_count $reset_net] loads), [microns $reset_distance] um away"

# Free the spares and their tie nets
# Only the nets whose pins change are routed again, so the tie net that keeps a flop's SCE and SCD
# is freed here but keeps its wire.
set changed [dict create]
set ties [dict create]
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $net setDoNotTouch 0
    dict set ties [$net getName] $net
  }
}

# Create the new nets
foreach {role name} {
  write_done_n  u_apb_regs.write_done_n
  flag          u_apb_regs.refused_flag_q
  flag_next     u_apb_regs.refused_flag_next
  write_pwdata  u_apb_regs.write_done_pwdata_1
  hold_n        u_apb_regs.refused_hold_n
} {
  if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
  dict set nets $role [odb::dbNet_create $block $name]
}

# Reconnect a pin and note the nets that it leaves and joins
proc reconnect {inst pin net} {
  upvar changed changed
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed [$old getName] $old
    set from [$old getName]
  } else {
    set from "nothing"
  }
  # Keep every net that gains a load within the fanout limit
  if {[$iterm isInputSignal] && [load_count $net] >= $::fanout_limit} {
    fail "net [$net getName] has [load_count $net] loads already, so [$inst getName]/$pin cannot join it"
  }
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
  dict set changed [$net getName] $net
  puts "revision: [$inst getName]/$pin from $from to [$net getName]"
}

# Wire the flag
reconnect $inv_write A [dict get $nets write_done]
reconnect $inv_write Y [dict get $nets write_done_n]
reconnect $nor_write A [dict get $nets write_done_n]
reconnect $nor_write B [dict get $nets pwdata_n]
reconnect $nor_write Y [dict get $nets write_pwdata]
reconnect $nor_hold A [dict get $nets flag]
reconnect $nor_hold B [dict get $nets pslverr]
reconnect $nor_hold Y [dict get $nets hold_n]
reconnect $aoi_next A1 [dict get $nets write_pwdata]
reconnect $aoi_next A2 [dict get $nets select_ctrl]
reconnect $aoi_next B1 [dict get $nets hold_n]
reconnect $aoi_next Y [dict get $nets flag_next]
reconnect $flop D [dict get $nets flag_next]
reconnect $flop CLK $clock_net
reconnect $flop RESET_B $reset_net
reconnect $flop Q [dict get $nets flag]

# Read the flag in STATUS bit 2
reconnect $read_gate A1 [dict get $nets flag]

# Keep the used spares and the tie nets dont_touch, so that no later step touches them
foreach inst $used { $inst setDoNotTouch 1 }
foreach net [dict values $ties] { $net setDoNotTouch 1 }

# Take the wires off the changed nets and hand them to the router
# The router's incremental mode on this database routed every net again over its wires, so
# eco/refused_route.py routes the changed nets in a copy where every other net is held.
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set names [lsort [dict keys $changed]]
puts "revision: [llength $names] nets to route: [join $names {, }]"
set handle [open $::env(RESULTS_DIR)/revision_nets.txt w]
puts $handle [join $names \n]
close $handle
write_db $::env(RESULTS_DIR)/revision_edit.odb
puts "revision: edits done"
