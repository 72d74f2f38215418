# Slack of the paths through the revision's changed nets

puts "revision_paths: $::env(PATHS_CORNER) corner, $::env(PATHS_MODE) mode, $::env(PATHS_DB)"
read_db $::env(PATHS_DB)
foreach liberty $::env(PATHS_LIBERTY) {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Report the worst setup and hold path through each changed net
# A net without a timed path (a tie net, a net whose only load moved away) is listed as such.
set handle [open $::env(PATHS_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set timed 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "revision_paths: FAIL  net $name is not in the netlist"
    exit 1
  }
  set line [format "revision_paths: %-32s" $name]
  foreach delay {max min} label {setup hold} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      append line [format "  %s untimed" $label]
      continue
    }
    set path [lindex $paths 0]
    append line [format "  %s %+.3f ns to %s" $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
    incr timed
  }
  puts $line
}
puts "revision_paths: done, $timed paths timed through [llength $names] nets"
