# Release 1.4 revision: route the changed nets in the held copy

foreach lef $::env(REVISION_LEFS) {
  read_lef $lef
}
read_def $::env(REVISION_HELD_DEF)
set block [ord::get_db_block]
set top $::env(REVISION_TOP_LAYER)
puts "revision: routing on Metal2 to $top"

# Route globally, then in detail
set_routing_layers -signal Metal2-$top -clock Metal2-$top
global_route -verbose
set report $::env(REVISION_DRC)
file delete $report
detailed_route -output_drc $report -droute_end_iter $::env(REVISION_ROUTE_ITERATIONS) -verbose 1
if {![file exists $report]} {
  puts "revision: FAIL the detailed route wrote no report $report"
  exit 1
}

# Name the held nets that the violations meet, for the next round to route as well
set handle [open $report]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $text]
set release [dict create]
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source [split [string trim $sources] " "] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      # The report escapes brackets, which the database may or may not hold in the name
      set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
      set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
      foreach candidate [list $name $plain $escaped] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} break
      }
      if {$net eq "NULL"} {
        puts "revision: FAIL the violation names net $name, which is not in the design"
        exit 1
      }
      if {[$net isSpecial]} { dict set release [$net getName] 1 }
    }
  }
}
set handle [open $::env(REVISION_RELEASE) w]
puts -nonewline $handle [join [dict keys $release] \n]
close $handle
if {$violations > 0} {
  puts "revision: route left $violations violations, [dict size $release] held nets among them: [join [dict keys $release] {, }]"
  exit 0
}

# Check the antenna rule on the new wires, since a diode would be a new cell
set antennas [check_antennas]
if {$antennas} {
  puts "revision: FAIL check_antennas found $antennas violations"
  exit 1
}
write_db $::env(REVISION_ROUTED)
puts "revision: route clean"
