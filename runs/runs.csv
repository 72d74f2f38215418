run,record,stage reached,cells,cell area um2,utilization %,setup WNS ns (slow),setup TNS ns (slow),hold WNS ns (worse corner),overflow,DRC count
first synthesis LANES 4,01_first_synthesis,synthesis,32757,,,,,,,not run
first synthesis LANES 2,01_first_synthesis,synthesis,20581,,,,,,,not run
reset pins unconstrained,02_reset_sync_endpoint,synthesis gate failed,32757,,,,,,,not run
scan enable on two clocks,03_scan_enable_crossing,global placement,,,,-0.08,,,,not run
floorplan before tie fix,04_floorplan_ties,floorplan,,588539,56.03,,,,,not run
floorplan after tie fix,04_floorplan_ties,floorplan,,547504,53.01,,,,,not run
grid with Metal5 over logic,05_grid_metal5,grid failed,,,,,,,,not run
port registers free,06_port_registers,detailed placement,28546,559405,53.7,0.793,0,-0.483,,not run
port registers at pins,06_port_registers,detailed placement,28576,559490,53.7,0.656,0,-0.496,0,not run
nine clk chains,07_global_placement,global placement,28550,559091,53.7,0.793,0,-0.486,,not run
first clock tree,09_first_clock_tree,clock tree,31214,655619,59.1,0.043,0,0.018,,not run
bank registers free,10_bank_registers_and_eleven_chains,detailed placement,28554,559345,53.7,0.680,0,-0.499,,not run
eleven chains global placement,10_bank_registers_and_eleven_chains,global placement,28584,559751,53.7,0.294,0,-0.459,,not run
eleven chains detailed placement,10_bank_registers_and_eleven_chains,detailed placement,28595,559911,53.7,1.020,0,-0.459,0,not run
eleven chains clock tree,10_bank_registers_and_eleven_chains,clock tree,31110,653006,58.9,-0.043,-0.67,0.014,,not run
trunk with leaf balancing,11_clock_trunk,clock tree,33049,685992,61,-0.408,-1.65,-0.195,,not run
first route,12_first_route,detailed route and antenna repair (final stage not reached),,,,0.019,,,0,0
first GDS,13_tie_nets_and_first_gds,final (GDS),34227,694478,61.3,-3.088,-14.78,-0.034 (fast),0,0
make signoff (clean checkout),14_clock_leaves_and_eco,sign-off on the routed database (ECO round failed),34897,699065,61.5,-1.974,-25.95,-0.033 (fast),0,0
writer rework and channel fences (working build),15_writer_channels_and_clock_gates,global route,,,,-0.037,,,0,not run
clean checkout with the ECO in the router's session,16_clean_checkout_eco_in_route,sign-off on the ECO database,33917,689797,,-1.010,,+0.021 (fast),0,37465
ECO with its own extraction session (working build),17_eco_extraction_and_sizing,sign-off on the ECO database,32885,682572,60.6,-0.019,-0.028,+0.008 (fast),0,0
gate moves and ECO at sign-off corners (working build),18_gate_moves_and_eco_at_signoff_corners,sign-off groups slack clocks electrical routing on the ECO database,,,,+0.027,0.000,-0.027 (fast),0,not run
clean checkout of the ECO changes,19_clean_checkout_and_clock_net_names,sign-off on the ECO database,32973,684392,60.7,-0.008,-0.008,+0.014 (fast),0,0
clean checkout with clock nets renamed after the tree,20_clock_net_names_closed,sign-off on the ECO database,33093,685555,60.8,+0.082,0.000,+0.066 (fast),0,0
release run of 1.0 (same build as run 20),21_release_run,sign-off with the release bars on the ECO database,33093,685555,60.8,+0.082,0.000,+0.066 (fast),0,0
plain make signoff from a clean checkout (same build as run 21),22_plain_signoff,sign-off on the ECO database,33093,685555,60.8,+0.082,0.000,+0.066 (fast),0,0
working build with the transition limits and spare cells (clock pins over the limit),23_transition_limits_and_spares,sign-off on the ECO database,33829,697684,61.4,+0.073,0.000,+0.069 (fast),0,0
working build with the clock slew repair,24_clock_slew_repair,sign-off without DRC and LVS on the ECO database,33763,696898,61.4,+0.111,0.000,+0.043 (fast),0,0
release run of 1.1: plain make signoff from a clean checkout,25_release_1_1,sign-off on the ECO database,33763,696898,61.4,+0.111,0.000,+0.043 (fast),0,0
working build keeping sg13g2_buf_1 out of global placement (stopped in the ECO round),26_scan_enable_tree,ECO round (legalization failed),33225,697274,61.4,+0.040 (placement estimate),0.000,-0.075 (fast; before repair),0,n/a
working build with fixed cells kept at their size in the ECO round,27_eco_fixed_cells,ECO round (setup open),n/a,n/a,n/a,-0.024 (ECO round),-0.024,+0.070 (fast; ECO round),0,n/a
working build with ECO repeaters on long nets of failing paths,28_eco_repeaters,sign-off without DRC and LVS on the ECO database,33732,703552,61.8,+0.045,0.000,+0.070 (fast),0,not run
release run of 6532d52 (stopped in its DRC: a clock pin over the limit with the slow SPEF),n/a,sign-off (stopped),n/a,n/a,n/a,n/a,n/a,n/a,n/a,not run
working build with the ECO clock round,30_eco_clock_round,sign-off without DRC and LVS on the ECO database,33726,703432,61.8,+0.104,0.000,+0.070 (fast),0,not run
release run of 1.2: plain make signoff from a clean checkout,31_release_1_2,sign-off on the ECO database,33726,703432,61.8,+0.104,0.000,+0.070 (fast),0,0
working build with the clock tree sized for power and the gated configuration copy,32_clock_power,sign-off without DRC and LVS on the ECO database,33133,642962,58.4,+0.187,0.000,+0.071 (fast),0,not run
release run of 1.3: plain make signoff from a clean checkout,33_release_1_3,sign-off on the ECO database,33133,642962,58.4,+0.187,0.000,+0.071 (fast),0,0
working build of the release 1.4 revision: five spares reconnected on release 1.3's final database,34_revision,sign-off without DRC and LVS on the revision,33133,642962,58.4,+0.187,0.000,+0.071 (fast),0,not run
release run of 1.4: plain make signoff from a clean checkout,35_release_1_4,sign-off on the ECO database and the revision,33133,642962,58.4,+0.187,0.000,+0.071 (fast),0,0
working build of the release 1.5 revision: four spares and nine pins on release 1.4's database; TopMetal1 obstructed,36_revision_1_5,sign-off on the ECO database and the revision,33133,642962,58.4,+0.187,0.000,+0.071 (fast),0,0
release run of 1.5: plain make signoff from a clean checkout,37_release_1_5,sign-off on the ECO database and the revision,33133,642962,58.4,+0.187,0.000,+0.071 (fast),0,0
