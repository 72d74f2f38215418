# Timing model, one corner a session

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
puts "views: $corner model from $::env(VIEWS_ODB)"

# Load one corner only
# With both corners loaded, the fast model would take the slow clock-to-output.
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries { read_liberty $lib }
read_db $::env(VIEWS_ODB)

# Read the functional constraints without the input drivers
# write_timing_model would count the clock pin's driving cell into every arc.
set source [open $::env(DRW_SDC)]
set text [read $source]
close $source
set sdc $work/drw_func_model_$corner.sdc
set copy [open $sdc w]
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell (.*) \[all_inputs\]$} $line -> driver]} continue
  puts $copy $line
}
close $copy
if {![info exists driver]} { error "views: $::env(DRW_SDC) sets no driving cell on all inputs" }
set ::clock_tree_built 1
read_sdc $sdc

# Drive the data inputs with the specified cell
# The arcs then hold the driver's delay into the routed input net as the flat block times it. An ideal
# edge at the pin gave a long net its whole Elmore delay and slew degradation instead, and scan_in[9]
# came out 34 ps pessimistic in setup at slow. model_arcs.py takes the driver's own delay back out.
set_driving_cell {*}$driver [all_inputs -no_clocks]
read_spef $views/drw_$corner.spef

# Write the timing model
set raw $work/drw_${corner}_raw.lib
write_timing_model -library_name drw_$corner -cell_name drw $raw
puts "views: wrote [file tail $raw]"

# Find the load axis of the clock-to-output tables
set source [open $raw]
set model [read $source]
close $source
set loads {0.0}
foreach {match axis} [regexp -all -inline {total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $model] {
  foreach value [split $axis ,] { lappend loads [string trim $value] }
}
set loads [lsort -real -unique $loads]
if {[llength $loads] < 3} { error "views: no load axis in [file tail $raw]" }

# Time every output's earliest and latest arrival at each load, without derates as in the model
# write_timing_model gives an output only its latest arrival, so the early arcs are added from these.
# The parasitics are read again after each load, which they otherwise leave out. The arrivals are read
# from the timing graph and kept apart by the clock pin that launches them.
unset_timing_derate
set ports [open $work/drw_${corner}_ports.txt w]
puts $ports "corner $corner"
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $views/drw_$corner.spef
  sta::find_timing 0
  foreach port [get_ports -filter "direction == output" *] {
    set arrivals [dict create]
    foreach vertex [[sta::get_port_pin $port] vertices] {
      foreach edge {rise fall} {
        foreach side {min max} {
          set iterator [$vertex path_iterator $edge $side]
          while {[$iterator has_next]} {
            set path [$iterator next]
            set start [get_full_name [lindex [$path pins] end]]
            set time [expr {[$path arrival] * 1e9}]
            set key [list $start $edge $side]
            if {![dict exists $arrivals $key]} {
              dict set arrivals $key $time
            } elseif {$side eq "min"} {
              dict set arrivals $key [expr {min([dict get $arrivals $key], $time)}]
            } else {
              dict set arrivals $key [expr {max([dict get $arrivals $key], $time)}]
            }
          }
          $iterator finish
        }
      }
    }
    foreach start [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
      set line [list arrival [get_full_name $port] $start $load]
      foreach edge {rise fall} {
        foreach side {min max} {
          set key [list $start $edge $side]
          lappend line [expr {[dict exists $arrivals $key] ? [format %.5f [dict get $arrivals $key]] : "none"}]
        }
      }
      puts $ports [join $line]
    }
  }
}
puts "views: timed the outputs at [llength $loads] loads"

# Time the driver into each input's lumped capacitance
# This is the delay that the SoC's timer gives the same driver into the model's pin capacitance.
# The searches from inputs into both clock domains would each warn that the clocks share no period.
set_delay_calculator lumped_cap
suppress_message STA 1010
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set line [list driver $name]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $port -path_delay max]
    if {![llength $ends]} break
    set points [get_property [lindex $ends 0] points]
    lappend line [format %.5f [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]]
  }
  if {[llength $line] == 4} { puts $ports [join $line] }
}
unsuppress_message STA 1010
close $ports
puts "views: timed the input drivers"

# Add the early arcs and take the driver out of the checks
exec python3 $::env(DRW_ROOT)/flow/model_arcs.py $raw $work/drw_${corner}_ports.txt $views/drw_$corner.lib >@ stdout 2>@ stderr
puts "views: wrote drw_$corner.lib"
puts "views: done model $corner"
