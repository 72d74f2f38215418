# drw block flow settings

# setup
export DESIGN_NAME = drw
export DESIGN_NICKNAME = drw
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

DRW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DRW_RTL ?= $(DRW_ROOT)/rtl
DRW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DRW_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist

export SDC_FILE = $(DRW_ROOT)/constraints/drw_func.sdc
export DRW_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(DRW_SRAM)/lef/$(DRW_MACRO).lef
export ADDITIONAL_LIBS = $(DRW_SRAM)/lib/$(DRW_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(DRW_SRAM)/lib/$(DRW_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(DRW_SRAM)/lib/$(DRW_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(DRW_SRAM)/lib/$(DRW_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(DRW_SRAM)/gds/$(DRW_MACRO).gds

# Both corners are loaded in every stage, so that repair sees the slow
# setup and the fast hold paths together.
export CORNERS = slow fast

export MAKE_TRACKS = $(DRW_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(DRW_ROOT)/flow/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export SKIP_REPORT_METRICS = 1

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(DRW_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272.7

# floorplan
# 3:2 outline, 53% at the first synthesis
export DIE_AREA = 0 0 1655.64 1103.76
export CORE_AREA = 10.08 7.56 1644.96 1096.2
export DRW_CHANNEL = 60
export DRW_COLUMN_GAP = 80
export DRW_MACRO_HALO = 4

export REMOVE_ABC_BUFFERS = 1

# Keep one tie cell for each constant, since most flops tie their reset pin high
# and a tie cell for each of them would add two points of utilization.
export SKIP_REPAIR_TIE_FANOUT = 1

# floorplan hooks
export POST_FLOORPLAN_TCL = $(DRW_ROOT)/flow/scan_replace.tcl
export IO_CONSTRAINTS = $(DRW_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(DRW_ROOT)/flow/macros.tcl
export PDN_TCL = $(DRW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(DRW_ROOT)/flow/keepouts.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DRW_ROOT)/flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(DRW_ROOT)/flow/pin_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(DRW_ROOT)/flow/gather.tcl
# spare cells, in clusters that follow the cell density, fixed after legalization
export DRW_SPARE_CLUSTERS = 28
export DRW_SPARE_MIX = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
export POST_DETAIL_PLACE_TCL = $(DRW_ROOT)/flow/spares_fix.tcl
# buffer trees from sg13g2_buf_2 up, with a fifth of the slew limit and a tenth of the capacitance limit kept in hand
export PRE_RESIZE_TCL = $(DRW_ROOT)/flow/dont_use.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
# Split the tie nets into groups of at most 8 loads by location, before legalization
export POST_RESIZE_TCL = $(DRW_ROOT)/flow/ties.tcl
export DRW_TIE_FANOUT = 8
export DRW_SCAN_CHAINS = clk:11 apb_pclk:1

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# longest side of a clock gate's registers before the gate is cloned
export DRW_GATE_SPAN = 400
# sizes of the builder's leaf and inner buffers, before the slew repair sizes up
export DRW_CLOCK_LEAF_BUFFER = sg13g2_buf_4
export DRW_CLOCK_INNER_BUFFER = sg13g2_buf_8
# arrival window at the leaves that the balancing leaves open, on placement parasitics
export DRW_CLOCK_BALANCE_WINDOW = 0.27
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DRW_ROOT)/flow/trunk.tcl
export POST_CTS_TCL = $(DRW_ROOT)/flow/clock.tcl
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0

# routing
# connect the supplies of the buffers that repair adds on the global routes
export POST_GLOBAL_ROUTE_TCL = $(DRW_ROOT)/flow/supply.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DRW_ROOT)/flow/dont_use.tcl
# Fill after routing, so that the antenna repair has room for its diodes, and with plain
# fill cells only, since decap cells break Metal1 spacing here.
export FILL_CELLS =
export DRW_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_DETAIL_ROUTE_TCL = $(DRW_ROOT)/flow/fill.tcl
# margins of the ECO round, which runs in the detailed route step, where the flow clears
# SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN
export DRW_ECO_SETUP_MARGIN = 0.05
# The round's hold at fast read up to 0.037 ns better than sign-off's in run 18, when the clock nets
# named like their buffers lost most of their parasitics on reading (see flow/names.tcl)
export DRW_ECO_HOLD_MARGIN = 0.07
# capacitance scale of the ECO's extraction at the slow and fast corners, as the sign-off corners take it
export DRW_ECO_CAP_SLOW = 1.12
export DRW_ECO_CAP_FAST = 0.88
# repair rounds of the ECO, each routed and extracted again; a round runs only while a miss is left
# Each round times the nets of its new buffers on wire load models, so the next round corrects what
# those models misjudged: run 27 came from -0.058 to -0.024 ns in its second round and had no third.
export DRW_ECO_ROUNDS = 3
# buffer that the ECO puts beside a load pin whose driver has no larger size
export DRW_ECO_LOAD_BUFFER = sg13g2_buf_4
# buffer that the ECO puts beside a driver over its own limit that has no larger size
export DRW_ECO_DRIVE_BUFFER = sg13g2_buf_8
# repeater that the ECO puts on a net of a failing path whose load pin lies further than
# DRW_ECO_REPEATER_LENGTH um from its driver, in equal steps
export DRW_ECO_REPEATER = sg13g2_buf_8
export DRW_ECO_REPEATER_LENGTH = 500
# clock network slew that the ECO's clock round works to at slow: the constraints' 0.22 ns with 0.02 ns in hand
export DRW_ECO_CLOCK_SLEW = 0.20

# Repair antennas on the detailed routes only
# After the diodes of the global router's repair, its reroute spent over 15 minutes on one thread in
# maze routing and took the rule off one clock net after another.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# finishing
export PRE_FINAL_REPORT_TCL = $(DRW_ROOT)/flow/names.tcl
