# Port slack of the flat block under one constraint file

set form $::env(PORT_FORM)
set corner $::env(PORT_CORNER)
puts "port_timing: timing the flat design with the $form constraints at the $corner corner"

# Read the flat netlist, then parasitics, constraints and parasitics again, as sign-off does
foreach liberty $::env(PORT_LIBERTY) { read_liberty $liberty }
read_verilog $::env(PORT_NETLIST)
link_design drw
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
puts "port_timing: reading $::env(PORT_SDC)"
read_sdc $::env(PORT_SDC)
puts "port_timing: read $::env(PORT_SDC)"
read_spef $::env(PORT_SPEF)

# Take the worst setup and hold slack from every input and to every output
set report [open $::env(PORT_REPORT) w]
puts $report "side $form corner $corner"
foreach port [lsort [lmap item [get_ports *] {get_full_name $item}]] {
  if {$port in {clk apb_pclk}} continue
  set direction [get_property [get_ports $port] direction]
  set kind [expr {$direction eq "input" ? "input" : "output"}]
  set values {}
  foreach delay {max min} {
    if {$kind eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
    }
    lappend values $delay [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "none"}]
  }
  puts $report "$kind $port slack $values"
}
puts $report "end"
close $report
puts "port_timing: wrote $::env(PORT_REPORT)"
