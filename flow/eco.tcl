# ECO round after detailed routing

# The round runs inside the detailed route step, after its antenna rounds, so that the
# router still holds every net and routes again only what the repair changed. A fresh
# session's detailed_route routed every net over the existing wires (DRT-0206).
set block [ord::get_db_block]
set ::eco_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set ::eco_route_args [concat [lrange $::all_args 2 end] [list -output_drc $::eco_report]]
set ::eco_work $::env(RESULTS_DIR)/eco_work
set ::eco_scripts [file dirname [info script]]
file mkdir $::eco_work

# Extract in a session of its own, from a copy of the database
# extract_parasitics puts every net's wire in order first and drops the router's patches
# (minimum-area and spacing patches) on the way; run 16 lost them on every net this way.
# The child scales the capacitance to the sign-off corners, 12% above nominal at slow and below it at fast.
proc eco_parasitics {label} {
  source [file join $::eco_scripts names_check.tcl]
  set odb $::eco_work/extract_$label.odb
  set script $::eco_work/extract_$label.tcl
  set log $::eco_work/extract_$label.log
  write_db $odb
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  foreach corner {slow fast} factor [list $::env(DRW_ECO_CAP_SLOW) $::env(DRW_ECO_CAP_FAST)] {
    puts $handle "adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor"
    puts $handle "write_spef $::env(RESULTS_DIR)/eco_${label}_$corner.spef"
  }
  puts $handle "puts {eco-extract: done}"
  close $handle
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit $script >& $log}]
      || [catch {exec grep -q {^eco-extract: done} $log}]} {
    utl::error FLW 934 "The ECO's extraction failed, see $log."
  }
  file delete $odb
  eco_read_spef $label

  # Read the constraints again, so that the port budgets count from the routed tree's mean arrival
  # The written constraints keep the reference register that the tree step chose. A load set by the
  # constraints is timed wrongly until the parasitics are read once more.
  set ::clock_tree_built 1
  read_sdc $::env(DRW_SDC)
  set_propagated_clock [all_clocks]
  eco_read_spef $label
  puts "eco: $label parasitics extracted with $::env(RCX_RULES), capacitance scaled by $::env(DRW_ECO_CAP_SLOW) (slow) and $::env(DRW_ECO_CAP_FAST) (fast)"
}

proc eco_read_spef {label} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/eco_${label}_$corner.spef }
}

# Count the nets over the kit's fanout limit of 8, antenna diodes aside
# OpenSTA's own fanout count crashes in this session.
proc fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr loads }
    }
    if {$loads > 8} { incr count }
  }
  return $count
}

proc dont_use {cell} {
  foreach pattern [concat $::env(DONT_USE_CELLS) sg13g2_buf_1] {
    if {[string match $pattern $cell]} { return 1 }
  }
  return 0
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Print the figures and return the count of misses
proc eco_figures {label} {
  set misses 0
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "eco: %s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $corner \
      $setup [sta::total_negative_slack -max -corner $corner] $hold [sta::total_negative_slack -min -corner $corner]]
    if {$setup < 0} { incr misses }
    if {$hold < 0} { incr misses }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [fanout_violations]
  set antennas [check_antennas]
  puts "eco: $label slew $slew, capacitance $capacitance, fanout $fanout, antenna $antennas violations"
  lassign [eco_clock_worst] clock_worst clock_over
  puts [format "eco: %s clock network worst %.3f ns at slow, %d pins over %.3f ns" $label $clock_worst $clock_over $::env(DRW_ECO_CLOCK_SLEW)]
  return [expr {$misses + $slew + $capacitance + $fanout + $antennas}]
}

# Size up the drivers of the nets that break a slew or capacitance limit, clock nets aside
# A resized driver keeps its net's extracted parasitics, so each pass is timed on routed wires.
set ::eco_load_buffers 0
set ::eco_drive_buffers 0
# The net of a shielded driver keeps its old parasitics until it is routed again
set ::eco_shielded [dict create]
proc eco_size_drivers {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] $inst }
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set report $::eco_work/electrical_$pass.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set drivers [dict create]
    set load_pins {}
    set driver_pins [dict create]
    foreach line $lines {
      if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
      if {![dict exists $names $inst_name]} continue
      set iterm [[dict get $names $inst_name] findITerm $pin_name]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {[$iterm isInputSignal] && [lsearch -exact $load_pins [list $inst_name $pin_name]] < 0} {
        lappend load_pins [list $inst_name $pin_name]
      }
      if {[$iterm isOutputSignal]} { dict set driver_pins $inst_name $pin_name }
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { dict set drivers [[$candidate getInst] getName] [$candidate getInst] }
      }
    }
    set resized 0
    set buffered 0
    set resized_now [dict create]
    # A fixed cell, such as a register held at its pin, keeps its size, since the legalizer cannot move it
    # to make room for a wider one. Its load pins get a buffer of their own instead.
    foreach driver [dict values $drivers] {
      if {[$driver isDoNotTouch] || [$driver getPlacementStatus] eq "FIRM"} continue
      set master [[$driver getMaster] getName]
      if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} continue
      set next ""
      foreach candidate [lsort -integer -unique [lmap lib_cell [get_lib_cells -quiet ${family}_*] {
        set name [get_full_name $lib_cell]
        if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" [lindex [split $name /] end] -> n] || $n <= $size} continue
        if {[dont_use [lindex [split $name /] end]]} continue
        set n
      }]] { set next ${family}_$candidate; break }
      if {$next eq ""} continue
      dict set resized_now [$driver getName] 1
      $driver swapMaster [[ord::get_db] findMaster $next]
      incr resized
    }
    # A load pin whose driver has no larger size, such as a hold delay cell far from a bank's pin,
    # gets a buffer of its own beside it, once
    foreach pin $load_pins {
      lassign $pin inst_name pin_name
      set iterm [[dict get $names $inst_name] findITerm $pin_name]
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "" || [dict exists $resized_now [$driver getName]] || [string match eco_load_* [$driver getName]]} continue
      set box [$iterm getBBox]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set name eco_load_[incr ::eco_load_buffers]
      insert_buffer -buffer_cell $::env(DRW_ECO_LOAD_BUFFER) -load_pins [get_pins "[[$iterm getInst] getName]/$pin_name"] \
        -location [list $x $y] -buffer_name $name -net_name $name
      incr buffered
    }
    # A driver over its own limit that has no larger size gets a buffer beside it for all its loads
    set shielded 0
    dict for {inst_name pin_name} $driver_pins {
      set driver [dict get $names $inst_name]
      if {[dict exists $resized_now [$driver getName]] || [dict exists $::eco_shielded [$driver getName]]} continue
      dict set ::eco_shielded [$driver getName] 1
      set net [[$driver findITerm $pin_name] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      lassign [$driver getLocation] x y
      set name eco_drive_[incr ::eco_drive_buffers]
      insert_buffer -buffer_cell $::env(DRW_ECO_DRIVE_BUFFER) -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
      incr shielded
    }
    incr buffered $shielded
    puts "eco: sizing pass $pass, [dict size $drivers] drivers of violating nets, $resized resized, $buffered load pins or drivers buffered"
    incr total [expr {$resized + $buffered}]
    if {$resized + $buffered == 0} break
  }
  return $total
}

# Split the long nets on the paths that miss setup at slow
# A path that ends in a long wire to a register far from its logic misses by its last net: in run 27
# one sg13g2_buf_8 drove 960 um to a writer address register's D pin (289 fF, 0.438 ns of slew there,
# 0.477 ns of setup time), and repair_timing's rebuffering failed on that driver (RSZ-0075). Each net
# on such a path whose driver is further from its load pin than DRW_ECO_REPEATER_LENGTH gets repeaters
# in equal steps, placed off the macros and their hard blockages. The split is timed on the round's
# extracted parasitics; the repeaters are kept out of repair_timing's buffer removal by dont_touch
# until it ends, since it times their new nets on wire load models.
set ::eco_repeaters {}
proc eco_keepout_boxes {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($::env(DRW_MACRO_HALO) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc eco_outside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# A point at fraction t of the way from (x0, y0) to (x1, y1), straight or on an L-shaped route
proc eco_route_point {route x0 y0 x1 y1 t} {
  if {$route eq "straight"} { return [list [expr {$x0 + ($x1 - $x0) * $t}] [expr {$y0 + ($y1 - $y0) * $t}]] }
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set along [expr {($dx + $dy) * $t}]
  if {$route eq "x_first"} {
    if {$along <= $dx} { return [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0] }
    set rest [expr {$along - $dx}]
    return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
  }
  if {$along <= $dy} { return [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]] }
  set rest [expr {$along - $dy}]
  return [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
}

proc eco_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_split_long_nets {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {$::env(DRW_ECO_REPEATER_LENGTH) * $dbu}]
  set boxes [eco_keepout_boxes]
  # Collect the hops first: each is a driver pin and one load pin on a path that misses
  set hops [dict create]
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $::env(DRW_ECO_SETUP_MARGIN) \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    # The path's pins run from the endpoint back to the clock source; the clock network ends the walk.
    set load ""
    foreach pin [[$end path] pins] {
      if {$load ne "" && [$pin is_driver] && ![sta::Pin_is_top_level_port $pin]} {
        set driver_iterm [sta::sta_to_db_pin $pin]
        set load_iterm [sta::sta_to_db_pin $load]
        if {$driver_iterm ne "NULL" && $load_iterm ne "NULL"} {
          set net [$driver_iterm getNet]
          if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} break
          lassign [eco_pin_center $driver_iterm] x0 y0
          lassign [eco_pin_center $load_iterm] x1 y1
          set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          if {$length > $limit && ![$net isDoNotTouch] && ![[$driver_iterm getInst] isDoNotTouch]} {
            dict set hops [get_full_name $load] [list $driver_iterm $load_iterm $load $length]
          }
        }
      }
      set load [expr {[$pin is_load] ? $pin : ""}]
    }
  }
  set added 0
  dict for {load_name hop} $hops {
    lassign $hop driver_iterm load_iterm load_pin length
    lassign [eco_pin_center $driver_iterm] x0 y0
    lassign [eco_pin_center $load_iterm] x1 y1
    set steps [expr {int(ceil($length / double($limit)))}]
    # Place the repeaters from the load back towards the driver, each one driving the next, on the
    # straight line between the pins or else on either L-shaped route between them
    set pins $load_pin
    for {set k [expr {$steps - 1}]} {$k >= 1} {incr k -1} {
      set place ""
      foreach route {straight x_first y_first} {
        foreach shift {0 0.05 -0.05 0.1 -0.1 0.15 -0.15 0.2 -0.2} {
          set t [expr {(double($k) + $shift) / $steps}]
          lassign [eco_route_point $route $x0 $y0 $x1 $y1 $t] x y
          if {[eco_outside $x $y $boxes]} { set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]; break }
        }
        if {$place ne ""} break
      }
      if {$place eq ""} {
        puts "eco: no place off the macros for a repeater on $load_name"
        break
      }
      set inst [insert_buffer -buffer_cell $::env(DRW_ECO_REPEATER) -load_pins $pins \
        -location $place -buffer_name eco_repeat_ -net_name eco_repeat_]
      set name [get_full_name $inst]
      lappend ::eco_repeaters $name
      set pins [get_pins $name/A]
      incr added
    }
    puts [format "eco: repeaters on %s, %.0f um from its driver %s" $load_name [expr {$length / double($dbu)}] \
      [[$driver_iterm getInst] getName]/[[$driver_iterm getMTerm] getName]]
  }
  puts "eco: [dict size $hops] long nets on paths that miss setup, $added repeaters"
  return $added
}

# Route what changed and fail on any violation that the router leaves
proc eco_route {} {
  file delete $::eco_report
  detailed_route {*}$::eco_route_args
  if {![file exists $::eco_report]} {
    utl::error FLW 933 "The ECO's detailed route wrote no report $::eco_report."
  }
  set handle [open $::eco_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$violations > 0} {
    utl::error FLW 932 "The ECO's detailed route left $violations violations, see $::eco_report."
  }
  puts "eco: detailed route clean"
}

# Record every cell's master, place and orientation
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $before
}

proc eco_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Legalize the new, resized and moved cells, and route again each net on them
proc eco_commit {before} {
  set block [ord::get_db_block]
  # The unchanged cells are locked, so that their wires stay as routed.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_state $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Unroute each net on a new, resized or moved cell
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $changed] nets to route again"
  global_route -end_incremental

  # Route the changed nets and repair antennas, in bounded rounds
  eco_route
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    eco_route
    incr round
  }
}

# One round: repair on the extracted parasitics, legalize, route the changed nets
proc eco_round {} {
  set block [ord::get_db_block]
  set before [eco_snapshot]

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set ::eco_repeaters {}
  eco_split_long_nets
  foreach name $::eco_repeaters { [$block findInst $name] setDoNotTouch 1 }
  eco_size_drivers

  # No repair_design here: it counts the antenna diodes as loads against the fanout limit of 8,
  # which the sign-off tool applies without them, and sizes its buffers on wire load models.
  # Run 16's round split the scan enable's nets for the diodes, into sg13g2_buf_1 on routed nets
  # of 300 to 430 fF. The fanout limit without the diodes is counted in eco_figures.
  repair_timing -setup -hold -setup_margin $::env(DRW_ECO_SETUP_MARGIN) -hold_margin $::env(DRW_ECO_HOLD_MARGIN) -verbose
  foreach name $::eco_repeaters { [$block findInst $name] setDoNotTouch 0 }
  eco_commit $before
}

# Walk both clock networks and return each net's driver, input pins and worst input slew at slow
# The constraints hold the clock network to 0.22 ns, which sign-off's electrical check does not see
# once the clocks are propagated (OpenSTA applies a -clock_path limit only to ideal clocks).
proc eco_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [lmap port {clk apb_pclk} { [$block findBTerm $port] getNet }]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst; continue }
      if {![$iterm isInputSignal] || [is_diode $inst]} continue
      foreach output {X GCLK} {
        set next [$inst findITerm $output]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend queue [$next getNet] }
      }
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      lappend loads [list $iterm $slew]
      if {$slew > $worst} { set worst $slew }
    }
    lappend nets [list $net $driver $loads $worst]
  }
  return $nets
}

proc eco_clock_worst {} {
  set worst 0.0
  set over 0
  foreach item [eco_clock_nets] {
    foreach load [lindex $item 2] {
      set slew [lindex $load 1]
      if {$slew > $::env(DRW_ECO_CLOCK_SLEW)} { incr over }
      if {$slew > $worst} { set worst $slew }
    }
  }
  return [list $worst $over]
}

# Repair the clock network's slow edges on the routed wires, before the repair rounds
# Run 28 had 0.239 ns at slow on the input of clkbuf_3_7__f_u_writer.g_slot[1].slot_clock_core_2, 320 um
# from its sg13g2_buf_16 driver, where the clock step's estimate on placement parasitics had passed it.
# A clock buffer driver is sized up. A clock buffer load over the limit behind a driver that has no
# larger size moves half-way towards its driver, which shortens its input wire and lengthens its
# output wire by the same, so its leaves' arrival changes little. The moved and resized cells are
# legalized and their nets routed again, and the repair rounds then time on the new wires.
proc eco_clock_round {} {
  set block [ord::get_db_block]
  set before [eco_snapshot]
  set sized 0
  set moved 0
  set left 0
  foreach item [eco_clock_nets] {
    lassign $item net driver loads worst
    if {$worst <= $::env(DRW_ECO_CLOCK_SLEW) || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_(2|4|8)$} $master -> size] && ![$driver isDoNotTouch] && [$driver getPlacementStatus] eq "PLACED"} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
      incr sized
      continue
    }
    lassign [$driver getLocation] x0 y0
    foreach load $loads {
      lassign $load iterm slew
      set inst [$iterm getInst]
      if {$slew <= $::env(DRW_ECO_CLOCK_SLEW)} continue
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]
          || [$inst getPlacementStatus] ne "PLACED"} {
        puts [format "eco: clock pin %s/%s at %.3f ns left as it is" [$inst getName] [[$iterm getMTerm] getName] $slew]
        incr left
        continue
      }
      lassign [$inst getLocation] x1 y1
      $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      puts [format "eco: clock buffer %s moved half-way to its driver %s, %.0f um, from %.3f ns at its input" \
        [$inst getName] [$driver getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}] $slew]
      incr moved
    }
  }
  puts "eco: clock nets over [format %.3f $::env(DRW_ECO_CLOCK_SLEW)] ns: $sized drivers sized up, $moved buffers moved, $left pins left"
  if {$sized + $moved == 0} { return 0 }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  eco_commit $before
  return 1
}

# Buffers that repair_timing adds are timed on wire load models for their new nets (EST-0027),
# so the weakest buffer is kept out.
set_dont_use [get_lib_cells sg13g2_buf_1]
set_propagated_clock [all_clocks]
eco_parasitics before
set misses [eco_figures before]
if {[eco_clock_round]} {
  eco_parasitics clock
  set misses [eco_figures clock]
}
for {set round 1} {$misses > 0 && $round <= $::env(DRW_ECO_ROUNDS)} {incr round} {
  puts "eco: round $round"
  eco_round
  eco_parasitics after_$round
  set misses [eco_figures after_$round]
}

# Fill and connect the supplies
source [file join [file dirname [info script]] fill.tcl]
puts "eco: done"
