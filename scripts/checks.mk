# drw own sign-off checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/drw/base
CHECKS_WORK = $(CHECKS_ROOT)/build/scripts
CHECKS_CASES = $(CHECKS_ROOT)/tests/cases
CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: scan-sim scan-sim-case xcheck xcheck-case clock-check clock-check-case lef-check lef-check-case
.PHONY: port-timing port-timing-case slew-report spare-report spare-report-case spare-report-used-case
.PHONY: scan-sim scan-sim-case scan-capture-case scan-constants-case scan-spare-case xcheck xcheck-case
.PHONY: xcheck-reset-case clock-check clock-check-case
.PHONY: bench-lanes2 bench-lanes2-case
.PHONY: power-table power-table-case

# Scan shift and capture simulation: make scan-sim [SCAN_DB=...] or [SCAN_NETLIST=...] [SCAN_REFERENCE=...]
SCAN_DB ?= $(CHECKS_RESULTS)/3_place.odb
SCAN_NETLIST ?= $(CHECKS_WORK)/scan/drw_scan.v
SCAN_REFERENCE ?= $(CHECKS_RESULTS)/1_2_yosys.v
WRITE_NETLIST = test -f $(SCAN_DB) || { echo "scan-sim: FAIL, there is no database $(SCAN_DB)"; exit 1; }; \
  NETLIST_DB=$(SCAN_DB) NETLIST=$(CHECKS_WORK)/scan/drw_scan.v \
  openroad -no_init -no_splash -exit -threads 4 $(CHECKS_ROOT)/scripts/write_netlist.tcl

scan-sim:
	@mkdir -p $(CHECKS_WORK)/scan
	@if [ "$(SCAN_NETLIST)" = "$(CHECKS_WORK)/scan/drw_scan.v" ]; then $(WRITE_NETLIST) | grep '^write_netlist'; fi
	$(CHECKS_ROOT)/scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_REFERENCE) $(CHECKS_WORK)/scan/good

# A netlist with chain 3 shortened and chain 5 broken must fail on both
SCAN_CASE = $(CHECKS_CASES)/scan_bad_chains.py
scan-sim-case:
	@mkdir -p $(CHECKS_WORK)/scan
	@if [ "$(SCAN_NETLIST)" = "$(CHECKS_WORK)/scan/drw_scan.v" ]; then $(WRITE_NETLIST) | grep '^write_netlist'; fi
	@$(CHECKS_ROOT)/scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_REFERENCE) $(CHECKS_WORK)/scan/case --chains-only \
	  > /dev/null
	@echo "scan-sim-case: expecting the check to refuse the netlist from $(SCAN_CASE)"
	@python3 $(SCAN_CASE) $(SCAN_NETLIST) $(CHECKS_WORK)/scan/case/chains.txt $(CHECKS_WORK)/scan/drw_scan_bad.v
	@if $(CHECKS_ROOT)/scripts/scan_sim.sh $(CHECKS_WORK)/scan/drw_scan_bad.v $(SCAN_REFERENCE) $(CHECKS_WORK)/scan/bad \
	  > $(CHECKS_WORK)/scan/bad.log 2>&1; then echo "scan-sim-case: FAIL, the bad netlist passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/scan/bad.log | grep -v 'FAIL pattern'
	@grep -q '^scan_chains: FAIL scan flops on no chain: 1,' $(CHECKS_WORK)/scan/bad.log
	@grep -q '^scan_tb: FAIL chain 5' $(CHECKS_WORK)/scan/bad.log
	@echo "scan-sim-case: pass, the shortened and the broken chain were both found"

# A netlist with one gate turned into its complement must fail capture at the one flop that it feeds
SCAN_CAPTURE_CASE = $(CHECKS_CASES)/scan_capture_bad_gate.py
scan-capture-case:
	@mkdir -p $(CHECKS_WORK)/scan
	@if [ "$(SCAN_NETLIST)" = "$(CHECKS_WORK)/scan/drw_scan.v" ]; then $(WRITE_NETLIST) | grep '^write_netlist'; fi
	@$(CHECKS_ROOT)/scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_REFERENCE) $(CHECKS_WORK)/scan/gate_case --chains-only \
	  > /dev/null
	@echo "scan-capture-case: expecting the check to refuse the netlist from $(SCAN_CAPTURE_CASE)"
	@python3 $(SCAN_CAPTURE_CASE) $(SCAN_NETLIST) $(CHECKS_WORK)/scan/gate_case/chains.txt \
	  $(CHECKS_WORK)/scan/drw_scan_gate.v > $(CHECKS_WORK)/scan/gate_case.log
	@cat $(CHECKS_WORK)/scan/gate_case.log
	@if $(CHECKS_ROOT)/scripts/scan_sim.sh $(CHECKS_WORK)/scan/drw_scan_gate.v $(SCAN_REFERENCE) \
	  $(CHECKS_WORK)/scan/gate > $(CHECKS_WORK)/scan/gate.log 2>&1; then \
	  echo "scan-capture-case: FAIL, the bad netlist passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/scan/gate.log | head -4
	@flop=$$(sed -n 's/.*feeds only \(.*\)$$/\1/p' $(CHECKS_WORK)/scan/gate_case.log); \
	  [ -n "$$flop" ] && grep -q "^scan_tb: [0-9]* chains shifted" $(CHECKS_WORK)/scan/gate.log && \
	  grep "^scan_tb: FAIL pattern" $(CHECKS_WORK)/scan/gate.log | grep -q -F "($$flop)" && \
	  ! grep "^scan_tb: FAIL pattern" $(CHECKS_WORK)/scan/gate.log | grep -v -F "($$flop)" | grep -q . || \
	  { echo "scan-capture-case: FAIL, the capture did not fail at $$flop alone"; exit 1; }
	@echo "scan-capture-case: pass, the changed gate was found at the one flop that it feeds"

# A constant list with its first flop left out and a toggling flop added must fail on both
SCAN_CONSTANTS_CASE = $(CHECKS_CASES)/scan_constants_bad.py
scan-constants-case:
	@test -f $(CHECKS_WORK)/scan/good/coverage.txt || \
	  { echo "scan-constants-case: FAIL, no capture coverage from make scan-sim in $(CHECKS_WORK)/scan/good"; exit 1; }
	@echo "scan-constants-case: expecting the check to refuse the list from $(SCAN_CONSTANTS_CASE)"
	@python3 $(SCAN_CONSTANTS_CASE) $(CHECKS_ROOT)/scripts/scan_constants.txt \
	  $(CHECKS_WORK)/scan/good/chains.txt $(CHECKS_WORK)/scan/constants_bad.txt \
	  > $(CHECKS_WORK)/scan/constants_case.log
	@cat $(CHECKS_WORK)/scan/constants_case.log
	@if cd $(CHECKS_WORK)/scan/good && python3 $(CHECKS_ROOT)/scripts/scan_coverage.py report chains.txt chains.args \
	  coverage.txt $(CHECKS_WORK)/scan/constants_bad.txt > $(CHECKS_WORK)/scan/constants.log 2>&1; then \
	  echo "scan-constants-case: FAIL, the bad list passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/scan/constants.log
	@left=$$(sed -n 's/^scan_constants_bad: left out //p' $(CHECKS_WORK)/scan/constants_case.log); \
	  added=$$(sed -n 's/^scan_constants_bad: added //p' $(CHECKS_WORK)/scan/constants_case.log); \
	  grep '^scan_coverage: FAIL chain' $(CHECKS_WORK)/scan/constants.log | grep -F "($$left)" | \
	    grep -q 'is not listed as constant' && \
	  grep '^scan_coverage: FAIL chain' $(CHECKS_WORK)/scan/constants.log | grep -F "($$added)" | \
	    grep -q 'is listed as constant but captured 0 and 1' && \
	  [ $$(grep -c '^scan_coverage: FAIL chain' $(CHECKS_WORK)/scan/constants.log) -eq 2 ] || \
	  { echo "scan-constants-case: FAIL, the check did not name exactly the two flops"; exit 1; }
	@echo "scan-constants-case: pass, the flop left out and the toggling flop listed were both found"

# A chain flop renamed as a spare must fail the chain check
SCAN_SPARE_CASE = $(CHECKS_CASES)/scan_spare_flop.py
scan-spare-case:
	@test -f $(CHECKS_WORK)/scan/good/chains.txt || \
	  { echo "scan-spare-case: FAIL, no chain list from make scan-sim in $(CHECKS_WORK)/scan/good"; exit 1; }
	@echo "scan-spare-case: expecting the chain check to refuse the netlist from $(SCAN_SPARE_CASE)"
	@python3 $(SCAN_SPARE_CASE) $(SCAN_NETLIST) $(CHECKS_WORK)/scan/good/chains.txt $(CHECKS_WORK)/scan/drw_scan_spare.v
	@if $(CHECKS_ROOT)/scripts/scan_sim.sh $(CHECKS_WORK)/scan/drw_scan_spare.v $(SCAN_REFERENCE) \
	  $(CHECKS_WORK)/scan/spare --chains-only > $(CHECKS_WORK)/scan/spare.log 2>&1; then \
	  echo "scan-spare-case: FAIL, the spare on a chain passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/scan/spare.log
	@grep -q 'spare flop spare_99_sdfrbpq_1_0 is on a chain' $(CHECKS_WORK)/scan/spare.log || \
	  { echo "scan-spare-case: FAIL, the chain check did not name the spare on chain 7"; exit 1; }
	@echo "scan-spare-case: pass, the spare on a chain was found"

# Four-state reset check of the RTL: make xcheck [XCHECK_CASE=...]
XCHECK_CASE ?= $(CHECKS_CASES)/frame_1x1
XCHECK_DESIGN ?= $(CHECKS_ROOT)/design.json

xcheck:
	XCHECK_DESIGN=$(XCHECK_DESIGN) $(CHECKS_ROOT)/scripts/xcheck.sh $(XCHECK_CASE) $(CHECKS_WORK)/xcheck/good

# The same run with the reset of wr_valid removed must fail
XCHECK_PATCH = $(CHECKS_CASES)/xcheck_missing_reset.patch
xcheck-case:
	@echo "xcheck-case: expecting the check to refuse the RTL patched with $(XCHECK_PATCH)"
	@if $(CHECKS_ROOT)/scripts/xcheck.sh $(XCHECK_CASE) $(CHECKS_WORK)/xcheck/bad $(XCHECK_PATCH) \
	  > $(CHECKS_WORK)/xcheck-bad.log 2>&1; then echo "xcheck-case: FAIL, the patched RTL passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/xcheck-bad.log
	@grep -q '^xcheck: FAIL at .* wr_valid is x' $(CHECKS_WORK)/xcheck-bad.log
	@echo "xcheck-case: pass, the unknown wr_valid was found"

# The same run with in_ready cleared by the APB reset in place of the core reset must fail in mid-picture
XCHECK_RESET_PATCH = $(CHECKS_CASES)/xcheck_input_on_apb_reset.patch
xcheck-reset-case:
	@mkdir -p $(CHECKS_WORK)
	@echo "xcheck-reset-case: expecting the check to refuse the RTL patched with $(XCHECK_RESET_PATCH)"
	@if $(CHECKS_ROOT)/scripts/xcheck.sh $(XCHECK_CASE) $(CHECKS_WORK)/xcheck/reset $(XCHECK_RESET_PATCH) \
	  > $(CHECKS_WORK)/xcheck-reset.log 2>&1; then echo "xcheck-reset-case: FAIL, the patched RTL passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/xcheck-reset.log
	@sed -n '/core reset in mid-picture, while the beats arrive/,/core reset in mid-picture, while the requests/p' \
	  $(CHECKS_WORK)/xcheck-reset.log | grep -q '^xcheck: FAIL at .* in_ready is not low around a core reset'
	@echo "xcheck-reset-case: pass, in_ready high in the mid-picture core reset was found"

# Testbench at LANES = 2, every run of design.json and the throughput figure: make bench-lanes2
bench-lanes2:
	$(CHECKS_ROOT)/tb/bench_lanes.sh 2 $(CHECKS_WORK)/lanes2/good

# The vertical filter with the two passes of a row swapped, which only LANES = 2 builds, must fail the runs,
# and a limit of 31 lane cycles per block must fail the figure
LANES_PATCH = $(CHECKS_CASES)/lanes2_swapped_passes.patch
bench-lanes2-case:
	@mkdir -p $(CHECKS_WORK)/lanes2
	@echo "bench-lanes2-case: expecting the runs to refuse the RTL patched with $(LANES_PATCH)"
	@if $(CHECKS_ROOT)/tb/bench_lanes.sh 2 $(CHECKS_WORK)/lanes2/swapped $(LANES_PATCH) \
	  > $(CHECKS_WORK)/lanes2/swapped.log 2>&1; then echo "bench-lanes2-case: FAIL, the patched RTL passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/lanes2/swapped.log
	@grep -q '^bench_lanes: test=cases: BENCH FAIL' $(CHECKS_WORK)/lanes2/swapped.log
	@echo "bench-lanes2-case: expecting the figure to fail a limit of 31"
	@if BENCH_LANE_CYCLES_LIMIT=31 $(CHECKS_ROOT)/tb/bench_lanes.sh 2 $(CHECKS_WORK)/lanes2/limit \
	  > $(CHECKS_WORK)/lanes2/limit.log 2>&1; then echo "bench-lanes2-case: FAIL, the limit of 31 passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/lanes2/limit.log
	@grep -q '^bench_lanes: FAIL, lane cycles per block 32.00 above 31' $(CHECKS_WORK)/lanes2/limit.log
	@echo "bench-lanes2-case: pass, the swapped passes and the tight limit were both refused"

# Clock insertion and skew at the slow corner: make clock-check [CLOCK_DB=...] [CLOCK_SPEF=...]
CLOCK_DB ?= $(CHECKS_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_MAX_INSERTION ?= 2.7
CLOCK_MAX_SKEW ?= 0.6
CLOCK_MAX_PORT_OFFSET ?= 0.5
# the clock transition limit comes from the constraints unless given here
CLOCK_MAX_SLEW ?=
CLOCK_LOG ?= $(CHECKS_WORK)/clock/clock_check.log
CLOCK_LIBERTY = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_CHECK = CLOCK_SDC=$(CHECKS_ROOT)/constraints/drw_func.sdc CLOCK_LIBERTY="$(CLOCK_LIBERTY)" \
  openroad -no_init -no_splash -exit -threads 4 $(CHECKS_ROOT)/scripts/clock_check.tcl

clock-check:
	@mkdir -p $(CHECKS_WORK)/clock
	@test -f $(CLOCK_DB) || { echo "clock-check: FAIL, there is no database $(CLOCK_DB)"; exit 1; }
	@CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_PORT_OFFSET=$(CLOCK_MAX_PORT_OFFSET) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) \
	  $(CLOCK_CHECK) > $(CLOCK_LOG) 2>&1; status=$$?; \
	  grep '^clock_check' $(CLOCK_LOG); \
	  grep -q '^clock_check: pass$$' $(CLOCK_LOG) && [ $$status -eq 0 ]

# The same database with limits that it cannot meet, and the placed database without a tree, must fail
CLOCK_CASE = $(CHECKS_CASES)/clock_tight_limits.mk
clock-check-case:
	@mkdir -p $(CHECKS_WORK)/clock
	@echo "clock-check-case: expecting the check to refuse the limits in $(CLOCK_CASE)"
	@if $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk -f $(CLOCK_CASE) clock-check \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_LOG=$(CHECKS_WORK)/clock/tight_run.log \
	  > $(CHECKS_WORK)/clock/tight.log 2>&1; then \
	  echo "clock-check-case: FAIL, the tight limits passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/clock/tight.log
	@grep -q '^clock_check: FAIL  insertion' $(CHECKS_WORK)/clock/tight.log
	@grep -q '^clock_check: FAIL  skew' $(CHECKS_WORK)/clock/tight.log
	@grep -q '^clock_check: FAIL  clock slew' $(CHECKS_WORK)/clock/tight.log
	@echo "clock-check-case: expecting the check to refuse $(CHECKS_RESULTS)/3_place.odb, which has no tree"
	@if $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk clock-check \
	  CLOCK_DB=$(CHECKS_RESULTS)/3_place.odb CLOCK_SPEF= CLOCK_LOG=$(CHECKS_WORK)/clock/no_tree_run.log \
	  > $(CHECKS_WORK)/clock/no_tree.log 2>&1; then \
	  echo "clock-check-case: FAIL, the placed database passed"; exit 1; fi
	@grep 'FAIL  clock tree built' $(CHECKS_WORK)/clock/no_tree.log
	@echo "clock-check-case: expecting the check to refuse $(CHECKS_RESULTS)/6_final.odb without its SPEF"
	@if $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk clock-check \
	  CLOCK_DB=$(CHECKS_RESULTS)/6_final.odb CLOCK_SPEF= CLOCK_LOG=$(CHECKS_WORK)/clock/no_spef_run.log \
	  > $(CHECKS_WORK)/clock/no_spef.log 2>&1; then \
	  echo "clock-check-case: FAIL, the routed database passed without its SPEF"; exit 1; fi
	@grep 'FAIL  the database is routed' $(CHECKS_WORK)/clock/no_spef.log
	@echo "clock-check-case: pass, all three were refused"

# Hand-off views under test: make lef-check or port-timing [CHECKS_VIEWS=...]
CHECKS_VIEWS ?= $(CHECKS_ROOT)/build/views
PYTHON_EXE ?= python3

# Abstract against the floorplan's pin edges, the supply layers and the layout
LEF_CHECK = $(PYTHON_EXE) $(CHECKS_ROOT)/scripts/lef_check.py --gds $(CHECKS_VIEWS)/drw.gds \
  --netlist $(CHECKS_VIEWS)/drw.v --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
lef-check:
	$(LEF_CHECK) --lef $(CHECKS_VIEWS)/drw.lef

# An abstract with wr_valid on the west edge, TopMetal2 blocked and TopMetal1 open must fail on all three
LEF_CASE = $(CHECKS_CASES)/lef_moved_pin.py
lef-check-case:
	@mkdir -p $(CHECKS_WORK)/lef
	@echo "lef-check-case: expecting the check to refuse the abstract from $(LEF_CASE)"
	@python3 $(LEF_CASE) $(CHECKS_VIEWS)/drw.lef $(CHECKS_WORK)/lef/drw_bad.lef
	@if $(LEF_CHECK) --lef $(CHECKS_WORK)/lef/drw_bad.lef > $(CHECKS_WORK)/lef/bad.log 2>&1; then \
	  echo "lef-check-case: FAIL, the bad abstract passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/lef/bad.log
	@grep -q '^lef_check: FAIL  66 pins on the east edge on Metal3 (wr_valid)$$' $(CHECKS_WORK)/lef/bad.log
	@grep -q '^lef_check: FAIL  no pin or obstruction on TopMetal2 or TopVia2$$' $(CHECKS_WORK)/lef/bad.log
	@grep -q '^lef_check: FAIL  TopMetal1 is open only within 1.64 um of its pins ([0-9,]* um2 open, [0-9.]*% of the outline, [0-9,]* um2 beyond)$$' $(CHECKS_WORK)/lef/bad.log
	@echo "lef-check-case: pass, the moved pin, the TopMetal2 obstruction and the open TopMetal1 were all found"

# Port timing of each Liberty model against the flat block at its corner
# 10 ps is a fifth of the specification's 50 ps hold uncertainty, which a model error would spend at the SoC.
PORT_TOLERANCE_PS = 10
PORT_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
PORT_SRAM = $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
PORT_LIBERTY = "slow=$(PORT_CELLS)_slow_1p08V_125C.lib $(PORT_SRAM)_slow_1p08V_125C.lib" \
  "fast=$(PORT_CELLS)_fast_1p32V_m40C.lib $(PORT_SRAM)_fast_1p32V_m55C.lib"
PORT_TIMING = python3 $(CHECKS_ROOT)/scripts/port_timing.py --views $(CHECKS_VIEWS) --root $(CHECKS_ROOT) \
  --tolerance-ps $(PORT_TOLERANCE_PS) --liberty $(PORT_LIBERTY)
port-timing:
	$(PORT_TIMING) --work $(CHECKS_WORK)/port_timing

# A slow model with the setup arc of in_valid lowered by 100 ps, and functional constraints with
# the late clk arrival 100 ps later, must fail on that arc and on the port slacks
PORT_CASE = $(CHECKS_CASES)/port_timing_bad_views.py
PORT_CASE_WORK = $(CHECKS_WORK)/port_timing_case
port-timing-case:
	@mkdir -p $(PORT_CASE_WORK)
	@echo "port-timing-case: expecting the test to refuse the views from $(PORT_CASE)"
	@python3 $(PORT_CASE) $(CHECKS_VIEWS)/drw_slow.lib $(PORT_CASE_WORK)/drw_slow_bad.lib \
	  $(CHECKS_VIEWS)/drw_func_slow.sdc $(PORT_CASE_WORK)/drw_func_slow_bad.sdc
	@if $(PORT_TIMING) --work $(PORT_CASE_WORK) --corners slow --model slow=$(PORT_CASE_WORK)/drw_slow_bad.lib \
	  --sdc func_slow=$(PORT_CASE_WORK)/drw_func_slow_bad.sdc > $(PORT_CASE_WORK).log 2>&1; then \
	  echo "port-timing-case: FAIL, the bad views passed"; exit 1; fi
	@grep 'FAIL' $(PORT_CASE_WORK).log
	@grep -Eq '^port_timing: FAIL  slow input in_valid clk setup: .*, -(99\.[5-9]|100\.[0-4]) ps apart$$' $(PORT_CASE_WORK).log
	@grep -q '^port_timing: FAIL  slow func in_data\[0\] max slack: own constraints ' $(PORT_CASE_WORK).log
	@echo "port-timing-case: pass, the changed arc and the moved clock arrival were both found"

# Transition distribution at the slow corner: make slew-report [SLEW_DB=...] [SLEW_SPEF=...]
SLEW_DB ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/drw/eco/6_final.odb
SLEW_SPEF ?= $(dir $(SLEW_DB))6_final.spef
SLEW_LOG ?= $(CHECKS_WORK)/slew/slew_report.log
slew-report:
	@mkdir -p $(dir $(SLEW_LOG))
	@SLEW_DB=$(SLEW_DB) SLEW_SPEF=$(SLEW_SPEF) SLEW_LIBERTY="$(CLOCK_LIBERTY)" SLEW_SDC=$(CHECKS_ROOT)/constraints/drw_func.sdc \
	  openroad -no_init -no_splash -exit -threads 4 $(CHECKS_ROOT)/scripts/slew_report.tcl > $(SLEW_LOG) 2>&1; status=$$?; \
	  grep '^slew_report' $(SLEW_LOG); grep -q '^slew_report: done$$' $(SLEW_LOG) && [ $$status -eq 0 ]

# Spare cells by type, place and nearest unit: make spare-report [SPARE_DB=...]
SPARE_DB ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/drw/eco/6_final.odb
SPARE_WORK = $(CHECKS_WORK)/spares
# SPARE_USED lists the spares that a metal-only revision connects
SPARE_USED ?=
SPARE_REPORT_BASE = openroad -python -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/spare_report.py \
  --config $(CHECKS_ROOT)/flow/config.mk --units $(SPARE_WORK)/units.txt
SPARE_REPORT = $(SPARE_REPORT_BASE) $(if $(SPARE_USED),--used $(SPARE_USED))
SPARE_UNITS = test -f $(SPARE_DB) || { echo "spare-report: FAIL, there is no database $(SPARE_DB)"; exit 1; }; \
  openroad -python -no_init -no_splash -exit $(CHECKS_ROOT)/flow/units.py --odb $(SPARE_DB) --out $(SPARE_WORK)/units.txt --after-clock-step \
  > $(SPARE_WORK)/units.log 2>&1 || { cat $(SPARE_WORK)/units.log; exit 1; }
spare-report:
	@mkdir -p $(SPARE_WORK)
	@$(SPARE_UNITS)
	@$(SPARE_REPORT) --odb $(SPARE_DB) --out $(SPARE_WORK)/spares.txt > $(SPARE_WORK)/report.log 2>&1; status=$$?; \
	  grep '^spare_report' $(SPARE_WORK)/report.log; grep -q '^spare_report: pass$$' $(SPARE_WORK)/report.log && [ $$status -eq 0 ]

# The same database with a spare output connected and a spare removed must fail on both
SPARE_CASE = $(CHECKS_CASES)/spare_bad_cells.py
spare-report-case:
	@mkdir -p $(SPARE_WORK)
	@$(SPARE_UNITS)
	@echo "spare-report-case: expecting the report to refuse the database from $(SPARE_CASE)"
	@openroad -python -no_init -no_splash -exit $(SPARE_CASE) $(SPARE_DB) $(SPARE_WORK)/bad.odb | grep '^spare_bad_cells'
	@if $(SPARE_REPORT) --odb $(SPARE_WORK)/bad.odb --out $(SPARE_WORK)/bad.txt > $(SPARE_WORK)/bad.log 2>&1; then \
	  echo "spare-report-case: FAIL, the bad database passed"; exit 1; fi
	@grep 'FAIL' $(SPARE_WORK)/bad.log
	@grep -q '^spare_report: FAIL  spare_03_inv_2_0/Y is connected to net spare_bad_net$$' $(SPARE_WORK)/bad.log
	@grep -q '^spare_report: FAIL  cluster 11 holds 0 sg13g2_mux2_1, planned 1$$' $(SPARE_WORK)/bad.log
	@rm -f $(SPARE_WORK)/bad.odb
	@echo "spare-report-case: pass, the connected output and the missing cell were both found"

# The revision's database with one used spare left out of the list and a free one listed must fail on both
SPARE_USED_CASE = $(CHECKS_CASES)/spare_used_bad_list.py
spare-report-used-case:
	@mkdir -p $(SPARE_WORK)
	@test -n "$(SPARE_USED)" || { echo "spare-report-used-case: FAIL, give SPARE_USED"; exit 1; }
	@$(SPARE_UNITS)
	@echo "spare-report-used-case: expecting the report to refuse the list from $(SPARE_USED_CASE)"
	@python3 $(SPARE_USED_CASE) $(SPARE_USED) $(SPARE_WORK)/used_bad.txt > $(SPARE_WORK)/used_case.log
	@cat $(SPARE_WORK)/used_case.log
	@if $(SPARE_REPORT_BASE) --used $(SPARE_WORK)/used_bad.txt --odb $(SPARE_DB) \
	  --out $(SPARE_WORK)/used_bad_spares.txt > $(SPARE_WORK)/used_bad.log 2>&1; then \
	  echo "spare-report-used-case: FAIL, the bad list passed"; exit 1; fi
	@grep 'FAIL' $(SPARE_WORK)/used_bad.log
	@left=$$(sed -n 's/^spare_used_bad_list: left out //p' $(SPARE_WORK)/used_case.log); \
	  added=$$(sed -n 's/^spare_used_bad_list: added //p' $(SPARE_WORK)/used_case.log); \
	  grep -q "^spare_report: FAIL  $$left/[A-Z]* is connected to net " $(SPARE_WORK)/used_bad.log && \
	  grep -q "^spare_report: FAIL  $$added/Y of a used spare is open$$" $(SPARE_WORK)/used_bad.log || \
	  { echo "spare-report-used-case: FAIL, the left-out and the added spare were not both named"; exit 1; }
	@echo "spare-report-used-case: pass, the used spare left out and the free spare listed were both found"

# Power by group, unit and clock from a sign-off run: make power-table [POWER_RUN=...]
POWER_RUN ?= $(CHECKS_ROOT)/build/signoff-runs/full
POWER_WORK = $(CHECKS_WORK)/power
POWER_TABLE = openroad -python -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/power_table.py
power-table:
	@mkdir -p $(POWER_WORK)
	@$(POWER_TABLE) --run $(POWER_RUN) --out $(POWER_WORK)/power_table.txt > $(POWER_WORK)/power_table.log 2>&1; status=$$?; \
	  grep '^power_table' $(POWER_WORK)/power_table.log; grep -q '^power_table: pass$$' $(POWER_WORK)/power_table.log && [ $$status -eq 0 ]

# The same run with a power line cut short, and with the clock figure 1 mW high, must fail on each
POWER_CASE = $(CHECKS_CASES)/power_table_bad_run.py
power-table-case:
	@mkdir -p $(POWER_WORK)
	@echo "power-table-case: expecting the table to refuse the runs from $(POWER_CASE)"
	@python3 $(POWER_CASE) $(POWER_RUN) $(POWER_WORK)/bad
	@if $(POWER_TABLE) --run $(POWER_WORK)/bad/short_line > $(POWER_WORK)/short_line.log 2>&1; then \
	  echo "power-table-case: FAIL, the run with a short power line passed"; exit 1; fi
	@grep 'FAIL' $(POWER_WORK)/short_line.log
	@grep -q '^power_table: FAIL, .*/short_line/power/instances.tsv line 1000 is not an instance with four powers' \
	  $(POWER_WORK)/short_line.log || { echo "power-table-case: FAIL, line 1000 was not named"; exit 1; }
	@if $(POWER_TABLE) --run $(POWER_WORK)/bad/clock_off > $(POWER_WORK)/clock_off.log 2>&1; then \
	  echo "power-table-case: FAIL, the run with the clock figure 1 mW high passed"; exit 1; fi
	@grep 'FAIL' $(POWER_WORK)/clock_off.log
	@grep -q '^power_table: FAIL, the clock network group sums to .* report.json gives clock_power_mw ' \
	  $(POWER_WORK)/clock_off.log && [ $$(grep -c 'FAIL' $(POWER_WORK)/clock_off.log) -eq 1 ] || \
	  { echo "power-table-case: FAIL, the clock group alone was not named"; exit 1; }
	@rm -rf $(POWER_WORK)/bad
	@echo "power-table-case: pass, the short line and the clock figure were both refused"
