# Bukoba-DRW build

.DEFAULT_GOAL := test

include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

SIGNOFF_OUT = $(DRW_ROOT)/build/signoff-runs
THREADS ?= 8

.PHONY: test model-test cases function eco-function mutants signoff

# model arithmetic on hand-worked lines
model-test:
	python3 model/drw_model.py selftest

# the committed vectors must equal a fresh run of their generator
cases:
	rm -rf build/cases
	python3 model/drw_model.py generate --output build/cases
	for case in build/cases/*; do diff -r "$$case" "tests/cases/$$(basename $$case)" || exit 1; done
	@echo "cases: the committed vectors equal the generator's"

# bench, coverage and mutants through sign-off
function:
	signoff run signoff/drw.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the release 1.5 bench on the patched copy through sign-off
eco-function: eco-source
	signoff run signoff/drw_eco.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco-function

# the test command of the README, as CI runs it
test: model-test cases function eco-function eco-bench-case eco-bench-reset-case ci xcheck xcheck-case xcheck-reset-case bench-lanes2 bench-lanes2-case
	$(MAKE) --no-print-directory scan-sim scan-sim-case scan-capture-case scan-constants-case scan-spare-case \
	  SCAN_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  SCAN_REFERENCE=$(FLOW_RESULTS)/1_2_yosys.v
