# Stand-alone constraints, one mode and corner a session

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set constraints constraints/drw_$mode.sdc
regsub {^.*/results/} $::env(VIEWS_ODB) {} database
puts "views: $mode constraints at the $corner corner from $database"

# Load the corner and the parasitics that views.tcl wrote for it, in sign-off's order
# The constraints pick their reference registers with the parasitics in place, and the
# second read takes in the loads that the constraints set.
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $views/drw_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(DRW_ROOT)/$constraints
read_spef $views/drw_$corner.spef

# Find the clocks whose mean arrival the constraints count from
set source [open $::env(DRW_ROOT)/$constraints]
set lines [split [read -nonewline $source] \n]
close $source
set edges {}
foreach line $lines {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} { dict set edges $name $clock }
}
if {![dict size $edges]} { error "views: $constraints takes no mean arrival" }

# Take the early and late arrival at the register nearest each mean as numbers
# These are what the reference pin gives each port delay under the constraints' derates.
set header {}
foreach clock [lsort -unique [dict values $edges]] {
  set pin [lindex [at_mean_arrival $clock] end]
  set mean [mean_clock_arrival $clock]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lappend header [format "# %s: mean %.4f ns, register %s" $clock $mean [get_full_name $pin]]
  lappend header [format "set %s_arrival_early %.4f" $clock $early]
  lappend header [format "set %s_arrival_late %.4f" $clock $late]
  puts [format "views: %s mean arrival %.4f ns, early %.4f and late %.4f at %s" $clock $mean $early $late [get_full_name $pin]]
}

# Write the constraints with the arrivals as numbers
# Every -max delay counts from the late arrival and every -min delay from the early one, as
# from a reference pin, so no helper is needed to read the file.
set mode_names {func "functional mode" shift "scan shift mode"}
set output [list "# drw [dict get $mode_names $mode] at the $corner corner"]
foreach line [lrange $lines 1 end] {
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    lappend output "# Written by flow/views_sdc.tcl from $constraints. Each port delay counts from the clock"
    lappend output "# arrival at the register nearest the mean arrival of $database at the $corner corner."
    lappend output {*}$header
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line]} {
    continue
  } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (?:-(max|min) )?(\S+) (.*)$} $line \
      -> command name only value objects]} {
    set clock [dict get $edges $name]
    foreach side {max min} {
      if {$only ne "" && $only ne $side} continue
      set arrival [expr {$side eq "max" ? "late" : "early"}]
      if {$command eq "set_input_delay"} {
        set delay "\[expr {\$${clock}_arrival_$arrival + $value}\]"
      } else {
        set delay "\[expr {$value - \$${clock}_arrival_$arrival}\]"
      }
      lappend output "$command -clock $clock -$side $delay $objects"
    }
  } else {
    lappend output $line
  }
}
lappend output ""
lappend output "# clocks through the built tree"
lappend output "set_propagated_clock \[all_clocks\]"

# Refuse any trace of the helper
set text [join $output \n]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff "\{*\}\$"} {
  if {[string first $word $text] >= 0} { error "views: the $mode constraints still hold $word" }
}

set sdc $views/drw_${mode}_$corner.sdc
set file [open $sdc w]
puts $file $text
close $file
puts "views: wrote [file tail $sdc]"

puts "views: done $mode $corner"
