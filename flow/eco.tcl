# ECO round after detailed routing

# The round runs inside the detailed route step, after its antenna rounds, so that the
# router still holds every net and routes again only what the repair changed. A fresh
# session's detailed_route routed every net over the existing wires (DRT-0206).
set block [ord::get_db_block]
set ::eco_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set ::eco_route_args [concat [lrange $::all_args 2 end] [list -output_drc $::eco_report]]

# Extract with the router's rules and read the result for both corners
# The flow has one set of extraction rules, so both corners take the same file.
proc eco_parasitics {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  puts "eco: $label parasitics extracted with $::env(RCX_RULES)"
}

# Count the nets over the kit's fanout limit of 8, antenna diodes aside
# OpenSTA's own fanout count crashes in this session.
proc fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads }
    }
    if {$loads > 8} { incr count }
  }
  return $count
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
  return [expr {$misses + $slew + $capacitance + $fanout + $antennas}]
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

set_propagated_clock [all_clocks]
eco_parasitics before
set misses [eco_figures before]

if {$misses > 0} {
  # Record every cell's master and place
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Repair on the routed parasitics
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -hold -setup_margin $::env(DRW_ECO_SETUP_MARGIN) -hold_margin $::env(DRW_ECO_HOLD_MARGIN) -verbose

  # Legalize the new and resized cells only
  # The other cells are locked, so that their wires stay as routed.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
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
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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

  # Time the result on fresh parasitics
  eco_parasitics after
  eco_figures after
}

# Fill and connect the supplies
source [file join [file dirname [info script]] fill.tcl]
puts "eco: done"
