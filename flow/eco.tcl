# ECO round on the routed database

# Load both corners and the design
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
puts "eco: reading $::env(ECO_INPUT)"
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DRW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read parasitics for both corners
# ECO_PARASITICS is a folder with slow and fast SPEF files, such as sign-off's parasitics folder.
# Without it the round extracts with the flow's rules, the same file for both corners.
proc eco_parasitics {} {
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    foreach corner {slow fast} {
      set files [glob -nocomplain $::env(ECO_PARASITICS)/*${corner}*.spef]
      if {[llength $files] != 1} {
        utl::error FLW 931 "Expected one $corner SPEF in $::env(ECO_PARASITICS), found [llength $files]."
      }
      puts "eco: $corner parasitics from [lindex $files 0]"
      read_spef -corner $corner [lindex $files 0]
    }
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco_extracted.spef
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    puts "eco: parasitics extracted with $::env(RCX_RULES)"
  }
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

eco_parasitics
set misses [eco_figures before]

# Write the database unchanged when nothing misses
if {$misses == 0} {
  puts "eco: nothing to fix"
  write_db $::env(ECO_OUTPUT)
  puts "eco: done"
  exit
}

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair on the routed parasitics
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -verbose
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}

# Route the nets of the bank pins and of the block's ports again as well
# The router keeps its off-grid access to those pins as a slanted segment, which it
# cannot read back (DRT-1010).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental

# Route the changed nets and repair antennas
# The rounds are bounded, and the ECO fails when the router leaves any violation.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file mkdir $::env(REPORTS_DIR)
set route_args [list -output_drc $drc_report -droute_end_iter 3 -verbose 1]
proc eco_route {arguments report} {
  file delete $report
  detailed_route {*}$arguments
  if {![file exists $report]} {
    utl::error FLW 933 "The ECO's detailed route wrote no report $report."
  }
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$violations > 0} {
    utl::error FLW 932 "The ECO's detailed route left $violations violations, see $report."
  }
}
eco_route $route_args $drc_report
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  eco_route $route_args $drc_report
  incr round
}

# Fill and connect the supplies
filler_placement $::env(DRW_FILL_CELLS)
global_connect

# Time the result on fresh parasitics
eco_parasitics
eco_figures after
write_db $::env(ECO_OUTPUT)
puts "eco: done"
