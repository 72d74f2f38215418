# Transition distribution at the slow corner

set database $::env(SLEW_DB)
set parasitics $::env(SLEW_SPEF)
if {![file exists $database]} { error "slew_report: there is no database $database" }
foreach lib $::env(SLEW_LIBERTY) { read_liberty $lib }
read_db $database
if {$parasitics ne ""} {
  if {![file exists $parasitics]} { error "slew_report: there is no parasitics file $parasitics" }
  read_spef $parasitics
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
if {$parasitics ne ""} { read_spef $parasitics }
puts "slew_report: $database at the slow corner, parasitics [expr {$parasitics eq "" ? "estimated from placement" : [file tail $parasitics]}]"

# Mark the input pins of both clock networks, walking from the ports through buffers and gates
set block [ord::get_db_block]
set clock_pins [dict create]
foreach clock_port {clk apb_pclk} {
  set queue [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      dict set clock_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      foreach output {X Y GCLK} {
        set next [$inst findITerm $output]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend queue [$next getNet] }
      }
    }
  }
}

# Take every input pin, on the clock network or off it
set data {}
set clock {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "slew_report: no slew at [get_full_name $pin]" }
    set entry [list [get_full_name $pin] [[$inst getMaster] getName] $slew]
    if {[dict exists $clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"]} { lappend clock $entry } else { lappend data $entry }
  }
}
if {![llength $data] || ![llength $clock]} { error "slew_report: found [llength $data] data and [llength $clock] clock pins" }

# Print the counts and the worst pins of each class
foreach class {data clock} thresholds {{0.5 0.7 1.0} {0.15 0.22}} {
  set pins [lsort -real -decreasing -index 2 [set $class]]
  set counts [lmap limit $thresholds {
    set over 0
    foreach entry $pins { if {[lindex $entry 2] > $limit} { incr over } }
    format "%d over %.2f ns" $over $limit
  }]
  puts [format "slew_report: %s pins %d, %s" $class [llength $pins] [join $counts ", "]]
  foreach entry [lrange $pins 0 9] {
    puts [format "slew_report:   %-60s %-18s %.3f ns" {*}$entry]
  }
}
# Count the buffers of the scan enable's fanout tree by cell, with its depth
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
set buffers [dict create]
set depth 0
set loads 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level
  if {$level > $depth} { set depth $level }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      dict incr buffers $master
      lappend queue [list [$output getNet] [expr {$level + 1}]]
    } else {
      incr loads
    }
  }
}
set counts [lmap master [lsort -dictionary [dict keys $buffers]] { format "%s %d" $master [dict get $buffers $master] }]
puts "slew_report: scan_en tree, $loads loads through [join $counts {, }], $depth buffer levels"
puts "slew_report: done"
