# Release 1.5 revision: COMMIT and LOADS held at 0 in core reset

# The revision reconnects spare cells of the release 1.4 revision's database and routes only the
# nets that it changes. No cell is added, moved, removed or resized.
read_db $::env(REVISION_START)
set block [ord::get_db_block]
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

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Nets of a buffer tree, from the net above its first buffer down through every buffer
proc buffer_tree {net} {
  while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Find the gates that the change moves a pin of
# Names are those of release 1.3's netlist, and each gate is checked against its master and the
# flop that it feeds, since a rebuilt database with other names must stop here. The pin of each that
# reads clear_now was read off that netlist. Sign-off's equivalence check proves the result against
# the patched RTL.
set gates {
  _35602_ sg13g2_nor3_1  C  {u_apb_regs.loads_next\[0\]} clear
  _35600_ sg13g2_nor3_1  C  {u_apb_regs.loads_next\[1\]} clear
  _35598_ sg13g2_nor3_1  A  {u_apb_regs.loads_next\[2\]} clear
  _35596_ sg13g2_nor3_1  A  {u_apb_regs.loads_next\[3\]} clear
  _35593_ sg13g2_o21ai_1 B1 _11937_                      clear_n
  _35592_ sg13g2_nor3_1  A  {u_apb_regs.loads_next\[5\]} clear
  _35590_ sg13g2_nor3_1  A  {u_apb_regs.loads_next\[6\]} clear
  _36506_ sg13g2_nor3_1  A  {u_apb_regs.loads_next\[7\]} clear
  _35610_ sg13g2_nand3_1 B  _11949_                      clear_n
}
set moved {}
set old_nets [dict create clear {} clear_n {}]
foreach {name master pin output polarity} $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { fail "no $master $name" }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [$out getName] ne $output} { fail "$name does not drive $output" }
  set net [[$inst findITerm $pin] getNet]
  lappend moved [list $inst $pin $polarity]
  dict lappend old_nets $polarity $net
}

# The commit gate feeds COMMIT through one inverter
set commit_feeds 0
foreach iterm [[[[$block findInst _35610_] findITerm Y] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_inv_1" &&
      [[[$inst findITerm Y] getNet] getName] eq "u_apb_regs.commit_next"} { set commit_feeds 1 }
}
if {!$commit_feeds} { fail "_35610_ does not feed u_apb_regs.commit_next through an inverter" }

# Each moved pin must sit on one buffer tree of clear_now, or on one of its inverse
foreach polarity {clear clear_n} {
  set trees [lsort -unique [lmap net [dict get $old_nets $polarity] {[lindex [buffer_tree $net] 0] getName}]]
  if {[llength $trees] != 1} { fail "the $polarity pins sit on more than one buffer tree: [join $trees {, }]" }
  set root($polarity) [$block findNet [lindex $trees 0]]
  puts "revision: the $polarity pins sit on the tree of [$root($polarity) getName]"
}

# The inverse tree starts at an inverter of a net of the clear_now tree
set inverter [[driver_of $root(clear_n)] getInst]
if {[[$inverter getMaster] getName] ne "sg13g2_inv_1" ||
    [lsearch -exact [lmap net [buffer_tree $root(clear)] {$net getName}] [[[$inverter findITerm A] getNet] getName]] < 0} {
  fail "the tree of [$root(clear_n) getName] is not clear_now inverted"
}

# core_ready_sync, the CORE_READY synchronizer's output
set ready [$block findNet u_apb_regs.core_ready_sync]
if {$ready eq "NULL"} { fail "no net u_apb_regs.core_ready_sync" }
set ready_driver [driver_of $ready]
if {$ready_driver eq "NULL" || [[$ready_driver getInst] getName] ne {u_apb_regs.u_core_ready_sync.q$_DFF_PN0_}} {
  fail "u_apb_regs.core_ready_sync is not driven by the CORE_READY synchronizer"
}

# Find the nearest spare cluster with the cells that the function needs
#   clear_now_n      = inv(clear_now)
#   clear_commit_raw = nand2(clear_now_n, core_ready_sync)     clear_now | ~core_ready_sync
#   clear_commit     = buf(clear_commit_raw)                    for the seven nor3 gates of LOADS
#   clear_commit_n   = nand2(clear_commit_raw, clear_commit_raw) for LOADS bit 4 and COMMIT
set needed {sg13g2_inv_2 1 sg13g2_nand2_1 2 sg13g2_buf_2 1}
set sum_x 0
set sum_y 0
foreach entry $moved {
  lassign [inst_center [lindex $entry 0]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set target [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
puts "revision: the moved pins centre on ([microns [lindex $target 0]], [microns [lindex $target 1]]) um"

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
  puts "revision: cluster [lindex $entry 0] is [microns [lindex $entry 1]] um from the moved pins"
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
set inv_clear [lindex [dict get $cells sg13g2_inv_2] 0]
set nand_commit [lindex [dict get $cells sg13g2_nand2_1] 0]
set nand_inverse [lindex [dict get $cells sg13g2_nand2_1] 1]
set buf_commit [lindex [dict get $cells sg13g2_buf_2] 0]
set used [list $inv_clear $nand_commit $nand_inverse $buf_commit]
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

# Take clear_now from the copy with room nearest to the inverter
set ::fanout_limit 8
set clear_net ""
foreach net [buffer_tree $root(clear)] {
  if {[load_count $net] >= $::fanout_limit} continue
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance [inst_center [$iterm getInst]] [inst_center $inv_clear]]
    if {$best eq "" || $d < $best} { set best $d }
  }
  if {$clear_net eq "" || $best < $clear_distance} {
    set clear_net $net
    set clear_distance $best
  }
}
if {$clear_net eq ""} { fail "no copy of clear_now has room for one more pin" }
puts "revision: clear_now from [$clear_net getName] ([load_count $clear_net] loads), [microns $clear_distance] um away"

# Free the spares and their tie nets
# Only the nets whose pins change are routed again, so the tie nets keep their wires.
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
  clear_now_n       u_apb_regs.clear_now_n
  clear_commit_raw  u_apb_regs.clear_commit_raw
  clear_commit      u_apb_regs.clear_commit
  clear_commit_n    u_apb_regs.clear_commit_n
} {
  if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
  set new($role) [odb::dbNet_create $block $name]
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

# Build the clears
reconnect $inv_clear A $clear_net
reconnect $inv_clear Y $new(clear_now_n)
reconnect $nand_commit A $new(clear_now_n)
reconnect $nand_commit B $ready
reconnect $nand_commit Y $new(clear_commit_raw)
reconnect $buf_commit A $new(clear_commit_raw)
reconnect $buf_commit X $new(clear_commit)
reconnect $nand_inverse A $new(clear_commit_raw)
reconnect $nand_inverse B $new(clear_commit_raw)
reconnect $nand_inverse Y $new(clear_commit_n)

# Move the clear pins of LOADS and COMMIT
foreach entry $moved {
  lassign $entry inst pin polarity
  if {$polarity eq "clear"} {
    reconnect $inst $pin $new(clear_commit)
  } else {
    reconnect $inst $pin $new(clear_commit_n)
  }
}

# Keep the used spares and the tie nets dont_touch, so that no later step touches them
foreach inst $used { $inst setDoNotTouch 1 }
foreach net [dict values $ties] { $net setDoNotTouch 1 }

# Take the wires off the changed nets and hand them to the router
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
