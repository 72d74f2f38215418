# Hand-off abstract, netlist and parasitics, one corner a session

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
puts "views: $corner corner from $::env(VIEWS_ODB)"

read_db $::env(VIEWS_ODB)

# Write the abstract and the netlist once, ahead of extraction, which drops the router's patches
if {$corner eq "slow"} {
  set abstract $views/drw_bloated.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Leave TopMetal1 out of the obstructions
  # It holds nothing but the supply stripes, which are pins already, and a blockage over them
  # would stand in the way of the vias that the SoC drops onto them from TopMetal2.
  set source [open $abstract]
  set lines [split [read -nonewline $source] \n]
  close $source
  set lef [open $views/drw.lef w]
  set section ""
  set layer ""
  set dropped 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set section obstruction
      set layer ""
    }
    if {$words eq "END"} { set section "" }
    regexp {^LAYER (\S+) ;$} $words -> layer
    if {$section eq "obstruction" && $layer eq "TopMetal1"} {
      incr dropped
      continue
    }
    puts $lef $line
  }
  close $lef
  file delete $abstract
  if {!$dropped} { error "views: the abstract has no TopMetal1 obstruction to leave out" }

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
