# drw release 1.4 RTL and testbench

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SOURCE = $(ECO_ROOT)/build/eco/source
ECO_PATCH = $(ECO_ROOT)/eco/refused.patch
ECO_WORK = $(ECO_ROOT)/build/eco

.PHONY: eco-source eco-bench eco-bench-case

# Copy release 1.3's rtl/ and tb/ and apply the patch. A hunk that needs fuzz or an offset fails, since the
# patch must fit the frozen files exactly.
eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SOURCE)/
	@echo "eco-source: rtl/ and tb/ copied to $(ECO_SOURCE)"
	@cd $(ECO_SOURCE) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_WORK)/patch.log 2>&1; \
	  status=$$?; sed 's/^/eco-source: /' $(ECO_WORK)/patch.log; \
	  files=$$(grep -c '^+++ ' $(ECO_PATCH)); patched=$$(grep -c '^patching file' $(ECO_WORK)/patch.log); \
	  if [ $$status -ne 0 ] || [ $$files -eq 0 ] || [ $$patched -ne $$files ] || \
	    grep -q -e 'offset' -e 'fuzz' $(ECO_WORK)/patch.log; then \
	    echo "eco-source: FAIL, $(ECO_PATCH) does not apply exactly"; exit 1; fi; \
	  echo "eco-source: $(notdir $(ECO_PATCH)) applied to $$patched files"

# Patched bench on the patched RTL in Verilator, every run of eco/design.json
eco-bench: eco-source
	$(ECO_ROOT)/eco/bench.sh $(ECO_WORK)/bench

# The patched RTL with the clear of REFUSED removed must fail the register run
ECO_BENCH_CASE = $(ECO_ROOT)/tests/cases/refused_no_clear.patch
eco-bench-case: eco-source
	@echo "eco-bench-case: expecting the bench to refuse the RTL patched with $(ECO_BENCH_CASE)"
	@if $(ECO_ROOT)/eco/bench.sh $(ECO_WORK)/no_clear $(ECO_BENCH_CASE) > $(ECO_WORK)/no_clear.log 2>&1; then \
	  echo "eco-bench-case: FAIL, the patched RTL passed"; exit 1; fi
	@grep -e 'FAIL' -e '^ERROR' $(ECO_WORK)/no_clear.log
	@grep -q '^eco_bench: test=config,seed=9: BENCH FAIL' $(ECO_WORK)/no_clear.log
	@grep -q '^ERROR .*: STATUS.REFUSED reads 1 after a clear, expected 0$$' \
	  $(ECO_WORK)/no_clear/run.test=config,seed=9.log \
	  || { echo "eco-bench-case: FAIL, the run did not report the flag kept through a clear"; exit 1; }
	@echo "eco-bench-case: pass, the flag that a clear does not take back was found"
