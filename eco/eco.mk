# drw release 1.4 and 1.5 RTL and testbench

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SOURCE = $(ECO_ROOT)/build/eco/source
ECO_PATCHES = $(ECO_ROOT)/eco/refused.patch $(ECO_ROOT)/eco/core_reset.patch
ECO_WORK = $(ECO_ROOT)/build/eco

.PHONY: eco-source eco-bench eco-bench-case eco-bench-reset-case

# Copy release 1.3's rtl/ and tb/ and apply the patches in order. A hunk that needs fuzz or an offset fails,
# since each patch must fit the files exactly.
eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SOURCE)/
	@echo "eco-source: rtl/ and tb/ copied to $(ECO_SOURCE)"
	@for patch_file in $(ECO_PATCHES); do \
	  (cd $(ECO_SOURCE) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $$patch_file) > $(ECO_WORK)/patch.log 2>&1; \
	  status=$$?; sed 's/^/eco-source: /' $(ECO_WORK)/patch.log; \
	  files=$$(grep -c '^+++ ' $$patch_file); patched=$$(grep -c '^patching file' $(ECO_WORK)/patch.log); \
	  if [ $$status -ne 0 ] || [ $$files -eq 0 ] || [ $$patched -ne $$files ] || \
	    grep -q -e 'offset' -e 'fuzz' $(ECO_WORK)/patch.log; then \
	    echo "eco-source: FAIL, $$patch_file does not apply exactly"; exit 1; fi; \
	  echo "eco-source: $$(basename $$patch_file) applied to $$patched files"; \
	done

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

# The patched RTL with a commit that outlives a core reset must fail the core reset run, which starts with the
# reset and commit cases, and write a picture with the configuration of the picture before it
ECO_RESET_CASE = $(ECO_ROOT)/tests/cases/core_reset_commit_kept.patch
ECO_RESET_LOG = $(ECO_WORK)/commit_kept/run.test=core_reset,seed=6.log
eco-bench-reset-case: eco-source
	@echo "eco-bench-reset-case: expecting the bench to refuse the RTL patched with $(ECO_RESET_CASE)"
	@if $(ECO_ROOT)/eco/bench.sh $(ECO_WORK)/commit_kept $(ECO_RESET_CASE) > $(ECO_WORK)/commit_kept.log 2>&1; then \
	  echo "eco-bench-reset-case: FAIL, the patched RTL passed"; exit 1; fi
	@grep -e 'FAIL' -e '^ERROR' $(ECO_WORK)/commit_kept.log
	@grep -q '^eco_bench: test=core_reset,seed=6: BENCH FAIL' $(ECO_WORK)/commit_kept.log \
	  || { echo "eco-bench-reset-case: FAIL, the core reset run did not fail"; exit 1; }
	@grep -q '^ERROR .*: STATUS reads [0-9a-f]* at the first CORE_READY = 1 after the core reset, expected 00000001$$' \
	  $(ECO_RESET_LOG) || { echo "eco-bench-reset-case: FAIL, the run did not report the commit kept through the reset"; exit 1; }
	@grep -m 1 '^ERROR .*: picture [0-9]*: request [0-9a-f]* at [0-9a-f]*, an address outside the picture$$' $(ECO_RESET_LOG) \
	  || { echo "eco-bench-reset-case: FAIL, the run did not report a picture written with the configuration before it"; \
	  exit 1; }
	@echo "eco-bench-reset-case: pass, the commit kept through a core reset was found"
