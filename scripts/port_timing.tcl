# Port timing of the block or its model

set side $::env(PORT_SIDE)
set corner $::env(PORT_CORNER)
puts "port_timing: timing the $side design at the $corner corner"

# Read the flat netlist, or the model under a wrapper
foreach liberty $::env(PORT_LIBERTY) { read_liberty $liberty }
if {$side eq "flat"} {
  read_verilog $::env(PORT_NETLIST)
  link_design drw
} else {
  read_liberty $::env(PORT_MODEL)
  read_verilog $::env(PORT_WRAPPER)
  link_design drw_top
}

# Clocks from their pins through the built tree
create_clock -name clk -period 7.2727 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_propagated_clock [all_clocks]

# Functional mode with the specification's drivers and loads
set_case_analysis 0 [get_ports test_mode]
set fixed [get_ports {clk apb_pclk test_mode}]
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[lsearch $fixed $port] < 0} { lappend inputs $port }
}
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 $outputs
set_load 0.020 [get_ports {wr_valid wr_addr[*] wr_data[*]}]

# Leave hold from the reset pins untimed, as the block's constraints do, since the model has no such arcs
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Read the parasitics after the loads, which are otherwise left out of the reduced nets
if {$side eq "flat"} { read_spef $::env(PORT_SPEF) }

set report [open $::env(PORT_REPORT) w]
puts $report "side $side corner $corner"

# Take the earliest and latest clock arrival at the registers, which the model gives as its clock tree paths
if {$side eq "flat"} {
  foreach clock {clk apb_pclk} {
    set pins [all_registers -clock $clock -clock_pins]
    foreach {edge time} [list rise 0.0 fall [expr {[get_property [get_clocks $clock] period] / 2.0}]] {
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_$edge}]]
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_$edge}]]
      puts $report [format "latency %s %s min %.4f max %.4f" $clock $edge [expr {$earliest - $time}] [expr {$latest - $time}]]
    }
  }
}

# Time every port against each clock in turn
# With each port at the clock edge, setup is the period less the slack and hold the negated
# slack, which are the arcs that a model states. Outputs give their latest and earliest arrival.
foreach clock {clk apb_pclk} {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0.0 -clock $clock $inputs
  set_output_delay 0.0 -clock $clock $outputs

  foreach port [lsort [lmap item $inputs {get_full_name $item}]] {
    set values {}
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
      if {![llength $ends]} {
        lappend values $kind none
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      lappend values $kind [format %.4f [expr {$kind eq "setup" ? $period - $slack : -$slack}]]
    }
    puts $report "input $port $clock $values"
  }

  foreach port [lsort [lmap item $outputs {get_full_name $item}]] {
    set values {}
    foreach kind {max min} {
      set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $kind]
      if {![llength $ends]} {
        lappend values $kind none
        continue
      }
      lappend values $kind [format %.4f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
    }
    puts $report "output $port $clock $values"
  }

  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
  puts "port_timing: $side $clock done"
}
puts $report "end"
close $report
puts "port_timing: wrote $::env(PORT_REPORT)"
