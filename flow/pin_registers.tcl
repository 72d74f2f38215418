# Registers at their pins

# Keep sg13g2_buf_1 out of the buffer trees that timing-driven global placement keeps
source [file join [file dirname [info script]] dont_use.tcl]

# Share these with the procedures below, since the flow sources this file inside a procedure
global block reach blocked taken held

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(15.0 * $dbu)}]
set reach [expr {round(40.0 * $dbu)}]

# Note the hard placement blockages, which no held register may cover
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# Hold a register at the free site nearest a point, within reach of it
proc hold_near {inst want_x want_y} {
  global block reach blocked taken held
  if {[dict exists $held [$inst getId]]} return
  set width [[$inst getMaster] getWidth]
  set want_x [expr {$want_x - $width / 2}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $want_y)}]
    if {$distance > $reach} continue
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($want_x - [$box xMin]) / $site) * $site}]
    set used [expr {[dict exists $taken [$row getId]] ? [dict get $taken [$row getId]] : {}}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set found ""
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set clash 0
        foreach interval $used {
          if {$x - $site < [lindex $interval 1] && [lindex $interval 0] < $x + $width + $site} { set clash 1 }
        }
        foreach area $blocked {
          lassign $area x0 y0 x1 y1
          if {$x < $x1 && $x0 < $x + $width && [$box yMin] < $y1 && $y0 < [$box yMax]} { set clash 1 }
        }
        if {!$clash} { set found $x; break }
      }
      if {$found ne ""} {
        set cost [expr {$distance + abs($found - $want_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $found] }
        break
      }
    }
  }
  if {$best eq ""} {
    puts "pin registers: no free site near [$inst getName]"
    return
  }
  lassign $best cost row x
  dict lappend taken [$row getId] [list $x [expr {$x + $width}]]
  dict set held [$inst getId] 1
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# Find the register on a net: its flop driver, or its single flop load
proc register_on {net side} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_flop $inst]} continue
    set pin [[$iterm getMTerm] getName]
    if {($side eq "driver" && $pin eq "Q") || ($side eq "load" && $pin eq "D")} { lappend flops $inst }
  }
  return [expr {[llength $flops] == 1 ? [lindex $flops 0] : ""}]
}

set taken [dict create]
set held [dict create]

# Hold each port register 15 um inside the core from its pin
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]] || $net eq "NULL"} continue
  set inst [register_on $net [expr {[$bterm getIoType] eq "OUTPUT" ? "driver" : "load"}]]
  if {$inst eq ""} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  hold_near $inst $x $y
}
puts "pin registers: [dict size $held] port registers held"

# Hold the stall copies at their ports
# The copies sample wr_ready together, so each is named: the east copy goes to
# wr_ready and the west copy to in_ready, which it drives.
foreach {pattern port} {*wr_ready_east_q* wr_ready *wr_ready_west_q* in_ready} {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_flop $inst]} { hold_near $inst $x $y }
  }
}

# Hold each bank's own registers just outside its pin edge
# A register shared by several banks stays free.
set before [dict size $held]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set outward [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
  set edge [expr {$outward > 0 ? [$box yMax] : [$box yMin]}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    set banks 0
    foreach other [$net getITerms] { if {[[[$other getInst] getMaster] isBlock]} { incr banks } }
    if {$banks != 1} continue
    set inst [register_on $net [expr {[$iterm isOutputSignal] ? "load" : "driver"}]]
    if {$inst eq ""} continue
    lassign [$iterm getAvgXY] ok x y
    hold_near $inst $x [expr {$edge + $outward * round(10.0 * $dbu)}]
  }
}
puts "pin registers: [expr {[dict size $held] - $before}] bank registers held"

# Keep other cells out of the channels
source [file join [file dirname [info script]] channels.tcl]
