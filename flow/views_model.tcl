# Timing model, one corner a session

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
puts "views: $corner model from $::env(VIEWS_ODB)"

# Load one corner only
# With both corners loaded, the fast model would take the slow clock-to-output.
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries { read_liberty $lib }
read_db $::env(VIEWS_ODB)

# Read the functional constraints without the input drivers
# write_timing_model would count the clock pin's driving cell into every arc, and a data pin's
# driver into its setup and hold, where the SoC's timer adds that driver again.
set source [open $::env(DRW_SDC)]
set text [read $source]
close $source
set sdc $::env(VIEWS_WORK)/drw_func_model_$corner.sdc
set copy [open $sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $copy
set ::clock_tree_built 1
read_sdc $sdc

# Give each data input the slew that its specified driver gives it
# With an ideal edge at every input, make port-timing found setup arcs up to 59 ps optimistic.
source $::env(VIEWS_WORK)/drw_input_slews_$corner.tcl
read_spef $views/drw_$corner.spef

# Write the timing model
write_timing_model -library_name drw_$corner -cell_name drw $views/drw_$corner.lib
puts "views: wrote drw_$corner.lib"
puts "views: done model $corner"
