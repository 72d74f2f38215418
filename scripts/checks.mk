# drw own sign-off checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/drw/base
CHECKS_WORK = $(CHECKS_ROOT)/build/scripts
CHECKS_CASES = $(CHECKS_ROOT)/tests/cases
CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: scan-sim scan-sim-case xcheck xcheck-case clock-check clock-check-case

# Scan shift simulation: make scan-sim [SCAN_DB=...] or [SCAN_NETLIST=...]
SCAN_DB ?= $(CHECKS_RESULTS)/3_place.odb
SCAN_NETLIST ?= $(CHECKS_WORK)/scan/drw_scan.v
WRITE_NETLIST = test -f $(SCAN_DB) || { echo "scan-sim: FAIL, there is no database $(SCAN_DB)"; exit 1; }; \
  NETLIST_DB=$(SCAN_DB) NETLIST=$(CHECKS_WORK)/scan/drw_scan.v \
  openroad -no_init -no_splash -exit -threads 4 $(CHECKS_ROOT)/scripts/write_netlist.tcl

scan-sim:
	@mkdir -p $(CHECKS_WORK)/scan
	@if [ "$(SCAN_NETLIST)" = "$(CHECKS_WORK)/scan/drw_scan.v" ]; then $(WRITE_NETLIST) | grep '^write_netlist'; fi
	$(CHECKS_ROOT)/scripts/scan_sim.sh $(SCAN_NETLIST) $(CHECKS_WORK)/scan/good

# A netlist with chain 3 shortened and chain 5 broken must fail on both
SCAN_CASE = $(CHECKS_CASES)/scan_bad_chains.py
scan-sim-case:
	@mkdir -p $(CHECKS_WORK)/scan
	@if [ "$(SCAN_NETLIST)" = "$(CHECKS_WORK)/scan/drw_scan.v" ]; then $(WRITE_NETLIST) | grep '^write_netlist'; fi
	@$(CHECKS_ROOT)/scripts/scan_sim.sh $(SCAN_NETLIST) $(CHECKS_WORK)/scan/case --chains-only > /dev/null
	@echo "scan-sim-case: expecting the check to refuse the netlist from $(SCAN_CASE)"
	@python3 $(SCAN_CASE) $(SCAN_NETLIST) $(CHECKS_WORK)/scan/case/chains.txt $(CHECKS_WORK)/scan/drw_scan_bad.v
	@if $(CHECKS_ROOT)/scripts/scan_sim.sh $(CHECKS_WORK)/scan/drw_scan_bad.v $(CHECKS_WORK)/scan/bad \
	  > $(CHECKS_WORK)/scan/bad.log 2>&1; then echo "scan-sim-case: FAIL, the bad netlist passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/scan/bad.log
	@grep -q '^scan_chains: FAIL scan flops on no chain: 1,' $(CHECKS_WORK)/scan/bad.log
	@grep -q '^scan_tb: FAIL chain 5' $(CHECKS_WORK)/scan/bad.log
	@echo "scan-sim-case: pass, the shortened and the broken chain were both found"

# Four-state reset check of the RTL: make xcheck [XCHECK_CASE=...]
XCHECK_CASE ?= $(CHECKS_CASES)/frame_1x1

xcheck:
	$(CHECKS_ROOT)/scripts/xcheck.sh $(XCHECK_CASE) $(CHECKS_WORK)/xcheck/good

# The same run with the reset of wr_valid removed must fail
XCHECK_PATCH = $(CHECKS_CASES)/xcheck_missing_reset.patch
xcheck-case:
	@echo "xcheck-case: expecting the check to refuse the RTL patched with $(XCHECK_PATCH)"
	@if $(CHECKS_ROOT)/scripts/xcheck.sh $(XCHECK_CASE) $(CHECKS_WORK)/xcheck/bad $(XCHECK_PATCH) \
	  > $(CHECKS_WORK)/xcheck-bad.log 2>&1; then echo "xcheck-case: FAIL, the patched RTL passed"; exit 1; fi
	@grep 'FAIL' $(CHECKS_WORK)/xcheck-bad.log
	@grep -q '^xcheck: FAIL at .* wr_valid is x' $(CHECKS_WORK)/xcheck-bad.log
	@echo "xcheck-case: pass, the unknown wr_valid was found"

# Clock insertion and skew at the slow corner: make clock-check [CLOCK_DB=...] [CLOCK_SPEF=...]
CLOCK_DB ?= $(CHECKS_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_MAX_INSERTION ?= 2.7
CLOCK_MAX_SKEW ?= 0.6
CLOCK_MAX_PORT_OFFSET ?= 0.5
CLOCK_LOG ?= $(CHECKS_WORK)/clock/clock_check.log
CLOCK_LIBERTY = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_CHECK = CLOCK_SDC=$(CHECKS_ROOT)/constraints/drw_func.sdc CLOCK_LIBERTY="$(CLOCK_LIBERTY)" \
  openroad -no_init -no_splash -exit -threads 4 $(CHECKS_ROOT)/scripts/clock_check.tcl

clock-check:
	@mkdir -p $(CHECKS_WORK)/clock
	@test -f $(CLOCK_DB) || { echo "clock-check: FAIL, there is no database $(CLOCK_DB)"; exit 1; }
	@CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_PORT_OFFSET=$(CLOCK_MAX_PORT_OFFSET) \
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
