# Hand-off abstract, netlist and parasitics, one corner a session

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
puts "views: $corner corner from $::env(VIEWS_ODB)"

read_db $::env(VIEWS_ODB)

# Write the abstract and the netlist once, ahead of extraction, which drops the router's patches
if {$corner eq "slow"} {
  set abstract $views/drw_bloated.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Obstruct TopMetal1 except at the supply stripes
  # Left open, TopMetal1 lets the SoC route over the block's Metal5 signals, a coupling that sign-off never
  # saw. Each stripe keeps the layer's minimum space (TM1.b) clear on both sides, because an obstruction any
  # closer makes every TopVia2 that the SoC lands on the stripe a spacing error against it.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set clearance [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]
  set stripes {}
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { continue }
        lappend shapes [list [$bterm getName] [$box xMin] [$box xMax]]
        if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} { lappend stripes [list [$box xMin] [$box xMax]] }
      }
    }
  }
  if {![llength $stripes]} { error "views: no supply stripe on TopMetal1" }

  # Refuse a TopMetal1 pin shape outside the full-height stripes, which the openings would not clear
  foreach shape $shapes {
    lassign $shape name left right
    set inside 0
    foreach stripe $stripes {
      if {$left >= [lindex $stripe 0] && $right <= [lindex $stripe 1]} { set inside 1 }
    }
    if {!$inside} { error "views: $name has a TopMetal1 shape outside the full-height stripes, x $left to $right" }
  }

  # Cover the outline but for each stripe and its clearance
  proc microns {value} {
    regsub {\.?0+$} [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]] {}
  }
  set bottom [microns [$die yMin]]
  set top [microns [$die yMax]]
  set rects {}
  set from [$die xMin]
  foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe left right
    if {$left - $clearance > $from} { lappend rects "[microns $from] $bottom [microns [expr {$left - $clearance}]] $top" }
    set from [expr {max($from, $right + $clearance)}]
  }
  if {$from < [$die xMax]} { lappend rects "[microns $from] $bottom [microns [$die xMax]] $top" }

  # Put the rectangles in place of the writer's TopMetal1 obstruction
  set source [open $abstract]
  set lines [split [read -nonewline $source] \n]
  close $source
  set lef [open $views/drw.lef w]
  set section ""
  set layer ""
  set replaced 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set section obstruction
      set layer ""
    }
    if {$words eq "END"} { set section "" }
    set starts [regexp {^LAYER (\S+) ;$} $words -> layer]
    if {$section eq "obstruction" && $layer eq "TopMetal1"} {
      if {$starts} {
        puts $lef $line
        foreach rect $rects { puts $lef "     RECT  $rect ;" }
        incr replaced
      }
      continue
    }
    puts $lef $line
  }
  close $lef
  if {$replaced != 1} { error "views: the abstract has $replaced TopMetal1 obstructions, not one" }
  puts "views: TopMetal1 obstructed in [llength $rects] rectangles, [microns $clearance] um clear of [llength $stripes] stripes"
  file delete $abstract

  # Keep antenna diodes in the netlist, since they load their nets and LVS at the SoC needs them
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/drw.v
  puts "views: wrote drw.lef and drw.v"
}

# Extract at the corner's RC
# Sign-off times slow at the maximum and fast at the minimum RC, which are the flow's rules
# with every capacitance 12% above or below nominal.
set capacitance [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $capacitance -gndc_factor $capacitance
set spef $views/drw_$corner.spef
write_spef $spef
puts "views: wrote drw_$corner.spef with the capacitance scaled by $capacitance"
puts "views: done $corner"
