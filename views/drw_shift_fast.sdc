# drw scan shift mode at the fast corner

# Written by flow/views_sdc.tcl from constraints/drw_shift.sdc. Each port delay counts from the clock
# arrival at the register nearest the mean arrival of ihp-sg13g2/drw/revision_1_5/6_final.odb at the fast corner.
# apb_pclk: mean 0.3337 ns, register u_apb_regs.regs[309]$_DFF_P_/CLK
set apb_pclk_arrival_early 0.3171
set apb_pclk_arrival_late 0.3504
# clk: mean 0.7914 ns, register u_writer.g_slot[2].slot_q[84]$_DFF_P_/CLK
set clk_arrival_early 0.7519
set clk_arrival_late 0.8310

# core clock
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.4 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# shift mode
# Hold test_mode high, which bypasses the reset synchronizers and opens every clock gate's test enable.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_max_fanout 8 [current_design]

# transition limits
# Data pins stay within 1.0 ns at every corner, under a seventh of the clk period and inside the
# kit's delay tables. The clock network is held to 0.22 ns, which keeps every flop and SRAM clock
# pin under 150 ps at the typical corner, since the kit's slow edges are about 1.5 times the typical.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.22 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port, a quarter of the shift period
set port_delay [expr {0.25 * $shift_period}]

# core ports: block input, write port and chains 0 to 10
set core_inputs [get_ports {in_valid in_data[*] in_hdr[*] wr_ready scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {in_ready wr_valid wr_addr[*] wr_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay -clock clk -max [expr {$clk_arrival_late + $port_delay}] $core_inputs
set_input_delay -clock clk -min [expr {$clk_arrival_early + 0.0}] $core_inputs
set_output_delay -clock clk -max [expr {$port_delay - $clk_arrival_late}] $core_outputs
set_output_delay -clock clk -min [expr {0.0 - $clk_arrival_early}] $core_outputs

# APB ports and chain 11
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[11]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[11]}]
set_input_delay -clock apb_pclk -max [expr {$apb_pclk_arrival_late + $port_delay}] $apb_inputs
set_input_delay -clock apb_pclk -min [expr {$apb_pclk_arrival_early + 0.0}] $apb_inputs
set_output_delay -clock apb_pclk -max [expr {$port_delay - $apb_pclk_arrival_late}] $apb_outputs
set_output_delay -clock apb_pclk -min [expr {0.0 - $apb_pclk_arrival_early}] $apb_outputs

# resets
# Give each reset pin a zero delay on its own clock, so that the synchronizer's
# first stage has a clocked start, and bound it below as an asynchronous input.
set_input_delay -clock clk -max [expr {$clk_arrival_late + 0.0}] [get_ports rst_n]
set_input_delay -clock clk -min [expr {$clk_arrival_early + 0.0}] [get_ports rst_n]
set_input_delay -clock apb_pclk -max [expr {$apb_pclk_arrival_late + 0.0}] [get_ports apb_presetn]
set_input_delay -clock apb_pclk -min [expr {$apb_pclk_arrival_early + 0.0}] [get_ports apb_presetn]
# Bound each reset pin as an asynchronous input, since it comes from outside without a clock.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# Drop hold on the reset pins, which have no phase relation to either clock.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# clock-domain crossings
# Bound core to APB paths to one functional core period, as in functional mode.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Drop hold on core to APB paths, whose clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Bound APB to core paths in the same way, since the configuration words cross there.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Drop hold on APB to core paths, whose clocks have no phase relation.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# clocks through the built tree
set_propagated_clock [all_clocks]
