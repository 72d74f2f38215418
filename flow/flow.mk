# drw flow targets

DRW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(DRW_ROOT)/build/flow
DRW_RTL ?= $(DRW_ROOT)/rtl
FLOW_CONFIG = $(DRW_ROOT)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drw/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/drw/base

# The platform's steps run one at a time, also under make signoff's -j2, whose jobs would
# otherwise start a step before the one it reads has written its database.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) DRW_RTL=$(DRW_RTL) DRW_ROOT=$(DRW_ROOT)
FLOW_STAGE = python3 $(DRW_ROOT)/flow/stage.py --root $(DRW_ROOT) --stamps $(FLOW_STAMPS)
FLOW_SETTINGS = $(DRW_ROOT)/flow/config.mk
FLOW_SDC = $(DRW_ROOT)/constraints/drw_func.sdc $(DRW_ROOT)/constraints/drw_shift.sdc
FLOW_GATE = $(DRW_ROOT)/flow/gate.tcl

# Run the stage gate on a database: gate STAGE ODB
# The platform's run target pipes through tee, so the verdict is read from the log.
flow_gate = echo "gate: $(1)" && $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_GATE) RUN_LOG_NAME_STEM=gate_$(1) GATE_STAGE=$(1) GATE_ODB=$(2) \
  GATE_LOG=$(FLOW_LOGS)/gate_$(1) && grep -q '^gate: $(1) passed' $(FLOW_LOGS)/gate_$(1).log

.PHONY: synth floorplan gplace place cts early floorplan-check floorplan-check-case gate-case ci flow-report flow-image unit-image
.PHONY: run-floorplan grt route final eco run-eco revision run-revision revision-1-5 run-revision-1-5 revision-paths revision-image eco-synth views run-views signoff route-image

# Stages: each builds only when the content of its inputs changed, and its gate always runs
synth:
	@$(FLOW_STAGE) synth --inputs $(sort $(wildcard $(DRW_RTL)/*.sv)) \
	  --settings $(FLOW_SETTINGS):setup,synthesis --outputs $(FLOW_RESULTS)/1_synth.odb \
	  -- $(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(call flow_gate,synth,$(FLOW_RESULTS)/1_synth.odb)

floorplan: synth
	@$(FLOW_STAGE) floorplan --after synth --inputs $(FLOW_SDC) $(addprefix $(DRW_ROOT)/flow/, \
	  tracks.tcl routing.tcl scan_replace.tcl pins.tcl macros.tcl pdn.tcl keepouts.tcl) \
	  --settings $(FLOW_SETTINGS):setup,floorplan --outputs $(FLOW_RESULTS)/2_floorplan.odb \
	  -- $(MAKE) --no-print-directory -f $(DRW_ROOT)/flow/flow.mk run-floorplan DRW_RTL=$(DRW_RTL) FLOW_WORK=$(FLOW_WORK)
	@$(call flow_gate,floorplan,$(FLOW_RESULTS)/2_floorplan.odb)

gplace: floorplan
	@$(FLOW_STAGE) gplace --after floorplan --inputs $(addprefix $(DRW_ROOT)/flow/, scan_stitch.tcl pin_registers.tcl channels.tcl gather.tcl fences.tcl spares.tcl dont_use.tcl) \
	  --settings $(FLOW_SETTINGS):setup,placement --outputs $(FLOW_RESULTS)/3_3_place_gp.odb \
	  -- $(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@$(call flow_gate,gplace,$(FLOW_RESULTS)/3_3_place_gp.odb)

place: gplace
	@$(FLOW_STAGE) place --after gplace --inputs $(addprefix $(DRW_ROOT)/flow/, ties.tcl dont_use.tcl spares_fix.tcl) --settings $(FLOW_SETTINGS):setup,placement --outputs $(FLOW_RESULTS)/3_place.odb \
	  -- $(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@$(call flow_gate,place,$(FLOW_RESULTS)/3_place.odb)

cts: place
	@$(FLOW_STAGE) cts --after place --inputs $(addprefix $(DRW_ROOT)/flow/, trunk.tcl clock.tcl names.tcl dont_use.tcl) --settings $(FLOW_SETTINGS):setup,clock\ tree \
	  --outputs $(FLOW_RESULTS)/4_cts.odb -- $(FLOW_ORFS) do-cts
	@$(call flow_gate,cts,$(FLOW_RESULTS)/4_cts.odb)

grt: cts
	@$(FLOW_STAGE) grt --after cts --inputs $(addprefix $(DRW_ROOT)/flow/, routing.tcl supply.tcl dont_use.tcl) --settings $(FLOW_SETTINGS):setup,routing \
	  --outputs $(FLOW_RESULTS)/5_1_grt.odb -- $(FLOW_ORFS) do-5_1_grt
	@$(call flow_gate,grt,$(FLOW_RESULTS)/5_1_grt.odb)

route: grt
	@$(FLOW_STAGE) route --after grt --inputs $(DRW_ROOT)/flow/fill.tcl \
	  --settings $(FLOW_SETTINGS):setup,routing --outputs $(FLOW_RESULTS)/5_route.odb \
	  -- $(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@$(call flow_gate,route,$(FLOW_RESULTS)/5_route.odb)

# The final stage writes the netlist, the flow's own extraction and the GDS
final: route
	@$(FLOW_STAGE) final --after route --inputs $(DRW_ROOT)/flow/names.tcl --settings $(FLOW_SETTINGS):setup,finishing \
	  --outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
	  -- $(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO round, written as its own flow variant
# The variant routes the globally routed database in detail again, with the repair inside the
# router's session (flow/eco.tcl), so that the router routes only the nets that the repair changed.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drw/eco
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/drw/eco
eco: grt
	@$(FLOW_STAGE) eco --after grt --inputs $(DRW_ROOT)/flow/eco.tcl $(DRW_ROOT)/flow/fill.tcl $(DRW_ROOT)/flow/names.tcl $(DRW_ROOT)/flow/names_check.tcl \
	  --settings $(FLOW_SETTINGS):setup,routing,finishing --outputs $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(DRW_ROOT)/flow/flow.mk run-eco DRW_RTL=$(DRW_RTL) FLOW_WORK=$(FLOW_WORK)

run-eco:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	$(FLOW_ORFS) FLOW_VARIANT=eco POST_DETAIL_ROUTE_TCL=$(DRW_ROOT)/flow/eco.tcl do-5_2_route
	grep -q "^eco: done" $(ECO_LOGS)/5_2_route.log
	$(FLOW_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Release 1.4 revision, a metal-only change on release 1.3's final database
# eco/refused.tcl reconnects spare cells and routes the nets that it changes, and the platform's
# final steps then write the netlist, the parasitics and the GDS of the new variant.
REVISION_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drw/revision
REVISION_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/drw/revision
revision: eco
	@$(FLOW_STAGE) revision --after eco --inputs $(DRW_ROOT)/eco/refused.tcl $(DRW_ROOT)/eco/refused_hold.py \
	  $(DRW_ROOT)/eco/refused_route.tcl $(DRW_ROOT)/eco/refused_route.py $(DRW_ROOT)/eco/refused_def.py \
	  $(DRW_ROOT)/eco/refused_write_def.tcl \
	  $(DRW_ROOT)/eco/spares_used.txt \
	  $(DRW_ROOT)/flow/names.tcl --settings $(FLOW_SETTINGS):setup,routing,finishing \
	  --outputs $(REVISION_RESULTS)/6_final.odb $(REVISION_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(DRW_ROOT)/flow/flow.mk run-revision DRW_RTL=$(DRW_RTL) FLOW_WORK=$(FLOW_WORK)

run-revision:
	rm -rf $(REVISION_RESULTS) $(REVISION_LOGS)
	mkdir -p $(REVISION_RESULTS) $(REVISION_LOGS)
	cp $(ECO_RESULTS)/5_route.sdc $(REVISION_RESULTS)/
	$(FLOW_ORFS) FLOW_VARIANT=revision run RUN_SCRIPT=$(DRW_ROOT)/eco/refused.tcl RUN_LOG_NAME_STEM=revision \
	  REVISION_START=$(ECO_RESULTS)/6_final.odb REVISION_SPARES=$(DRW_ROOT)/eco/spares_used.txt > /dev/null
	@grep '^revision: ' $(REVISION_LOGS)/revision.log
	@grep -q '^revision: edits done' $(REVISION_LOGS)/revision.log || { echo "revision: FAIL, see $(REVISION_LOGS)/revision.log"; exit 1; }
	RESULTS_DIR=$(REVISION_RESULTS) REVISION_LEFS="$(FLOW_LEFS)" NUM_CORES=8 openroad -python -no_init -no_splash -exit \
	  $(DRW_ROOT)/eco/refused_route.py > $(REVISION_LOGS)/revision_route.log 2>&1 || true
	@grep '^revision: ' $(REVISION_LOGS)/revision_route.log
	@grep -q '^revision: done' $(REVISION_LOGS)/revision_route.log || { echo "revision: FAIL, see $(REVISION_LOGS)/revision_route.log"; exit 1; }
	$(FLOW_ORFS) FLOW_VARIANT=revision do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Release 1.5 revision, a metal-only change on the release 1.4 revision's database
# eco/core_reset.tcl reconnects spare cells, eco/refused_route.py routes the nets that it changes as
# it does for release 1.4, and the platform's final steps write the netlist, the parasitics and the GDS.
REVISION_1_5_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drw/revision_1_5
REVISION_1_5_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/drw/revision_1_5
revision-1-5: revision
	@$(FLOW_STAGE) revision-1-5 --after revision --inputs $(DRW_ROOT)/eco/core_reset.tcl $(DRW_ROOT)/eco/refused_hold.py \
	  $(DRW_ROOT)/eco/refused_route.tcl $(DRW_ROOT)/eco/refused_route.py $(DRW_ROOT)/eco/refused_def.py \
	  $(DRW_ROOT)/eco/refused_write_def.tcl $(DRW_ROOT)/eco/core_reset_spares.txt \
	  $(DRW_ROOT)/flow/names.tcl --settings $(FLOW_SETTINGS):setup,routing,finishing \
	  --outputs $(REVISION_1_5_RESULTS)/6_final.odb $(REVISION_1_5_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(DRW_ROOT)/flow/flow.mk run-revision-1-5 DRW_RTL=$(DRW_RTL) FLOW_WORK=$(FLOW_WORK)

run-revision-1-5:
	rm -rf $(REVISION_1_5_RESULTS) $(REVISION_1_5_LOGS)
	mkdir -p $(REVISION_1_5_RESULTS) $(REVISION_1_5_LOGS)
	cp $(REVISION_RESULTS)/5_route.sdc $(REVISION_1_5_RESULTS)/
	$(FLOW_ORFS) FLOW_VARIANT=revision_1_5 run RUN_SCRIPT=$(DRW_ROOT)/eco/core_reset.tcl RUN_LOG_NAME_STEM=revision \
	  REVISION_START=$(REVISION_RESULTS)/6_final.odb REVISION_SPARES=$(DRW_ROOT)/eco/core_reset_spares.txt > /dev/null
	@grep '^revision: ' $(REVISION_1_5_LOGS)/revision.log
	@grep -q '^revision: edits done' $(REVISION_1_5_LOGS)/revision.log || { echo "revision: FAIL, see $(REVISION_1_5_LOGS)/revision.log"; exit 1; }
	RESULTS_DIR=$(REVISION_1_5_RESULTS) REVISION_LEFS="$(FLOW_LEFS)" NUM_CORES=8 openroad -python -no_init -no_splash -exit \
	  $(DRW_ROOT)/eco/refused_route.py > $(REVISION_1_5_LOGS)/revision_route.log 2>&1 || true
	@grep '^revision: ' $(REVISION_1_5_LOGS)/revision_route.log
	@grep -q '^revision: done' $(REVISION_1_5_LOGS)/revision_route.log || { echo "revision: FAIL, see $(REVISION_1_5_LOGS)/revision_route.log"; exit 1; }
	$(FLOW_ORFS) FLOW_VARIANT=revision_1_5 do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views from the final database
# VIEWS names the output folder and VIEWS_SOURCE the results folder of the database.
VIEWS ?= $(DRW_ROOT)/build/views
VIEWS_SOURCE ?= $(ECO_RESULTS)
VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift
# make views writes the hand-off set, which is the release 1.5 revision's
views: revision-1-5
	$(MAKE) --no-print-directory -f $(DRW_ROOT)/flow/flow.mk run-views DRW_RTL=$(DRW_RTL) FLOW_WORK=$(FLOW_WORK) \
	  VIEWS_SOURCE=$(REVISION_1_5_RESULTS) VIEWS=$(VIEWS)

# Each corner gets its parasitics first, then the stand-alone constraints by mode, then its model.
# The platform's run target pipes through tee, so each session's success is read from its log.
VIEWS_WORK = $(FLOW_WORK)/views
VIEWS_RUN = $(FLOW_ORFS) run VIEWS_ODB=$(VIEWS_SOURCE)/6_final.odb VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK)
views_done = grep '^views: ' $(FLOW_LOGS)/$(1).log; grep -q "^views: done $(2)" $(FLOW_LOGS)/$(1).log \
  || { echo "views: FAIL, see $(FLOW_LOGS)/$(1).log"; exit 1; }
run-views:
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS)/drw.gds
	@for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(DRW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEWS_CORNER=$$corner > /dev/null; \
	  $(call views_done,views_$$corner,$$corner); \
	  for mode in $(VIEWS_MODES); do \
	    $(VIEWS_RUN) RUN_SCRIPT=$(DRW_ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
	      VIEWS_CORNER=$$corner VIEWS_MODE=$$mode > /dev/null; \
	    $(call views_done,views_$${mode}_$$corner,$$mode $$corner); \
	  done; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(DRW_ROOT)/flow/views_model.tcl RUN_LOG_NAME_STEM=views_model_$$corner VIEWS_CORNER=$$corner > /dev/null; \
	  $(call views_done,views_model_$$corner,model $$corner); \
	done
	@ls -l $(VIEWS)

# Slack of the paths through every net that the two revisions routed again, from the views' parasitics,
# one corner and mode a session
PATHS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
PATHS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
PATHS_LIBERTY_slow = $(PATHS_CELLS)_slow_1p08V_125C.lib $(PATHS_SRAM)_slow_1p08V_125C.lib
PATHS_LIBERTY_fast = $(PATHS_CELLS)_fast_1p32V_m40C.lib $(PATHS_SRAM)_fast_1p32V_m55C.lib
PATHS_LOG = $(DRW_ROOT)/build/revision_paths
revision-paths:
	@mkdir -p $(PATHS_LOG)
	@cat $$(ls $(REVISION_RESULTS)/revision_route_[0-9].txt | tail -1) \
	  $$(ls $(REVISION_1_5_RESULTS)/revision_route_[0-9].txt | tail -1) | sort -u > $(PATHS_LOG)/nets.txt
	@for corner in slow fast; do for mode in func shift; do \
	  if [ $$corner = slow ]; then liberty="$(PATHS_LIBERTY_slow)"; else liberty="$(PATHS_LIBERTY_fast)"; fi; \
	  PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_DB=$(REVISION_1_5_RESULTS)/6_final.odb PATHS_SPEF=$(VIEWS)/drw_$$corner.spef \
	  PATHS_LIBERTY="$$liberty" PATHS_SDC=$(DRW_ROOT)/constraints/drw_$$mode.sdc \
	  PATHS_NETS=$(PATHS_LOG)/nets.txt openroad -no_init -no_splash -exit -threads 4 \
	  $(DRW_ROOT)/eco/refused_paths.tcl > $(PATHS_LOG)/$${mode}_$$corner.log 2>&1; \
	  grep '^revision_paths' $(PATHS_LOG)/$${mode}_$$corner.log; \
	  grep -q '^revision_paths: done' $(PATHS_LOG)/$${mode}_$$corner.log || exit 1; \
	done; done

# Synthesis of the release 1.4 RTL, which make eco-source writes into build/eco/source
ECO_SOURCE = $(DRW_ROOT)/build/eco/source
ECO_FLOW = $(DRW_ROOT)/build/eco/flow
eco-synth:
	@test -d $(ECO_SOURCE)/rtl || { echo "eco-synth: FAIL, there is no patched RTL in $(ECO_SOURCE), run make eco-source"; exit 1; }
	$(MAKE) --no-print-directory -f $(DRW_ROOT)/flow/flow.mk synth DRW_RTL=$(ECO_SOURCE)/rtl FLOW_WORK=$(ECO_FLOW)

# Whole sign-off: every stage from a clean build to the GDS, the ECO round, the release 1.4 and 1.5
# revisions, both sets of views, the command on both configurations and the own scripts on both databases
# The routed database and the ECO variant are built side by side from the global route.
# When the ECO round fails, the routed database before it is judged and handed off, and the failure is listed.
# Each failure is printed, and the target fails unless all of them stand in signoff/pending.
# The clock check reads the views' slow SPEF, whose capacitance is scaled to the slow corner as sign-off's is;
# the flow's own 6_final.spef is nominal and read run 28's worst clock pin 0.022 ns faster.
# The two sign-off runs go side by side, except with --record, which both write into runs/signoff.csv,
# and the own scripts run beside them, all but the power table, which reads their results.
SIGNOFF_FULL = $(DRW_ROOT)/build/signoff-runs/full
SIGNOFF_REVISION = $(DRW_ROOT)/build/signoff-runs/full_eco
BASE_VIEWS = $(DRW_ROOT)/build/views_release_1_3
SIGNOFF_ARGS ?=
SIGNOFF_SERIAL = $(findstring --record,$(SIGNOFF_ARGS))
SPARES_USED_1_5 = $(DRW_ROOT)/build/eco/spares_used_1_5.txt
signoff:
	rm -rf $(FLOW_WORK) $(DRW_ROOT)/build/eco
	$(MAKE) --no-print-directory -C $(DRW_ROOT) grt
	-$(MAKE) --no-print-directory -C $(DRW_ROOT) -j2 -k final eco
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "signoff: the routed database was not built"; exit 1; }
	@failed=""; stage=eco; \
	test -f $(ECO_RESULTS)/6_final.gds || { failed="$$failed eco"; stage=base; \
	  echo "signoff: the ECO round failed, so the routed database before it is judged"; }; \
	results=$(FLOW_WORK)/results/ihp-sg13g2/drw/$$stage; \
	$(MAKE) --no-print-directory -C $(DRW_ROOT) run-views VIEWS_SOURCE=$$results VIEWS=$(BASE_VIEWS) || failed="$$failed views"; \
	$(MAKE) --no-print-directory -C $(DRW_ROOT) eco-source eco-synth revision-1-5 || failed="$$failed revision"; \
	$(MAKE) --no-print-directory -C $(DRW_ROOT) run-views VIEWS_SOURCE=$(REVISION_1_5_RESULTS) VIEWS=$(VIEWS) \
	  || failed="$$failed revision-views"; \
	mkdir -p $(dir $(SIGNOFF_FULL)); \
	(cd $(DRW_ROOT) && signoff run signoff/drw.toml -D stage=$$stage -j 8 --out $(SIGNOFF_FULL) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_FULL).log 2>&1) & base=$$!; \
	if [ -n "$(SIGNOFF_SERIAL)" ]; then wait $$base || failed="$$failed signoff"; fi; \
	(cd $(DRW_ROOT) && signoff run signoff/drw_eco.toml -j 8 --out $(SIGNOFF_REVISION) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_REVISION).log 2>&1) & revision=$$!; \
	$(MAKE) --no-print-directory -C $(DRW_ROOT) scan-sim SCAN_DB=$$results/6_final.odb || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory -C $(DRW_ROOT) scan-sim SCAN_DB=$(REVISION_1_5_RESULTS)/6_final.odb \
	  SCAN_REFERENCE=$(ECO_FLOW)/results/ihp-sg13g2/drw/base/1_2_yosys.v || failed="$$failed scan-sim-eco"; \
	$(MAKE) --no-print-directory -C $(DRW_ROOT) clock-check CLOCK_DB=$$results/6_final.odb \
	  CLOCK_SPEF=$(BASE_VIEWS)/drw_slow.spef || failed="$$failed clock-check"; \
	$(MAKE) --no-print-directory -C $(DRW_ROOT) clock-check CLOCK_DB=$(REVISION_1_5_RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(VIEWS)/drw_slow.spef || failed="$$failed clock-check-eco"; \
	$(MAKE) --no-print-directory -C $(DRW_ROOT) xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory -C $(DRW_ROOT) xcheck XCHECK_DESIGN=$(DRW_ROOT)/eco/design.json || failed="$$failed xcheck-eco"; \
	for check in lef-check lef-check-case port-timing port-timing-case; do \
	  $(MAKE) --no-print-directory -C $(DRW_ROOT) $$check CHECKS_VIEWS=$(BASE_VIEWS) || failed="$$failed $$check"; \
	  $(MAKE) --no-print-directory -C $(DRW_ROOT) $$check CHECKS_VIEWS=$(VIEWS) || failed="$$failed $$check-eco"; \
	done; \
	for check in spare-report spare-report-case; do \
	  $(MAKE) --no-print-directory -C $(DRW_ROOT) $$check SPARE_DB=$$results/6_final.odb || failed="$$failed $$check"; \
	done; \
	cat $(DRW_ROOT)/eco/spares_used.txt $(DRW_ROOT)/eco/core_reset_spares.txt > $(SPARES_USED_1_5); \
	for check in spare-report spare-report-used-case; do \
	  $(MAKE) --no-print-directory -C $(DRW_ROOT) $$check SPARE_DB=$(REVISION_1_5_RESULTS)/6_final.odb \
	    SPARE_USED=$(SPARES_USED_1_5) || failed="$$failed $$check-eco"; \
	done; \
	if [ -z "$(SIGNOFF_SERIAL)" ]; then wait $$base || failed="$$failed signoff"; fi; \
	wait $$revision || failed="$$failed signoff-eco"; \
	grep -h -E '^(PASS|FAIL|N/A|OPEN|SKIP) |^SIGNOFF ' $(SIGNOFF_FULL).log $(SIGNOFF_REVISION).log; \
	for check in power-table power-table-case; do \
	  $(MAKE) --no-print-directory -C $(DRW_ROOT) $$check POWER_RUN=$(SIGNOFF_FULL) || failed="$$failed $$check"; \
	  $(MAKE) --no-print-directory -C $(DRW_ROOT) $$check POWER_RUN=$(SIGNOFF_REVISION) || failed="$$failed $$check-eco"; \
	done; \
	for item in $$failed; do grep -q "^$$item " $(DRW_ROOT)/signoff/pending || { echo "signoff: $$item failed and is not pending"; exit 1; }; done; \
	echo "signoff: done on the $$stage database and the revision, failed:$${failed:- none}"

# Picture of the release 1.5 revision's routed nets and used spares for the run records
REVISION_PICTURE = $(DRW_ROOT)/runs/drw_revision_1_5.png
revision-image:
	klayout -zz -r $(DRW_ROOT)/eco/refused_picture.py -rd def_file=$(REVISION_1_5_RESULTS)/revision_routed.def \
	  -rd "lefs_list=$(FLOW_LEFS)" -rd spares=$(DRW_ROOT)/eco/core_reset_spares.txt -rd image=$(REVISION_PICTURE) -rd width=900
	rm -f $(REVISION_PICTURE).def

# Layout picture of the routed design for the README, with the fill cells and the lower metals left out
ROUTE_PICTURE = $(DRW_ROOT)/runs/drw_route.png
route-image:
	klayout -zz -r $(DRW_ROOT)/flow/snapshot.py -rd def_file=$(VIEWS_SOURCE)/6_final.def \
	  -rd "lefs_list=$(FLOW_LEFS)" -rd image=$(ROUTE_PICTURE) -rd width=600 -rd oversampling=2 \
	  -rd "hide=sg13g2_(fill|decap)_" -rd macros=RM_IHPSG13_ -rd "layers=Metal4 Metal5 TopMetal1"

# Refresh the constraints that the floorplan reads, since synthesis only copies them
run-floorplan:
	cp $(DRW_ROOT)/constraints/drw_func.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(FLOW_ORFS) do-floorplan

# Sign-off's early checks on the globally placed design
early: gplace
	cd $(DRW_ROOT) && signoff run signoff/drw.toml -j 4 --out $(FLOW_WORK)/signoff-early --early $(FLOW_RESULTS)/3_3_place_gp.odb

# Floorplan and scan targets on the placed design
FLOW_CHECK = openroad -no_init -no_splash -exit -threads 4 $(DRW_ROOT)/flow/check_floorplan.tcl
FLOW_CHECK_DESIGN = CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
floorplan-check: gplace
	$(FLOW_CHECK_DESIGN) CHECK_CONFIG=$(FLOW_CONFIG) $(FLOW_CHECK)

# The same check must refuse a wrong copy of the settings, on its layer and outline items
FLOW_CASE = $(DRW_ROOT)/tests/cases/floorplan_wrong_settings.mk
floorplan-check-case: gplace
	@echo "floorplan-check-case: expecting the check to refuse $(FLOW_CASE)"
	@if $(FLOW_CHECK_DESIGN) CHECK_CONFIG=$(FLOW_CASE) $(FLOW_CHECK) > $(FLOW_LOGS)/check_case.log 2>&1; then \
	  echo "floorplan-check-case: FAIL, the wrong settings passed"; exit 1; fi
	@grep "^check: " $(FLOW_LOGS)/check_case.log
	@grep -q "^check: FAIL  top signal layer is TopMetal2" $(FLOW_LOGS)/check_case.log
	@grep -q "^check: FAIL  outline matches DIE_AREA" $(FLOW_LOGS)/check_case.log
	@echo "floorplan-check-case: pass, the wrong settings were refused for the expected reasons"

# The stage gate must refuse constraints that name a missing port
GATE_CASE = $(DRW_ROOT)/tests/cases/gate_missing_port.sdc
gate-case: floorplan
	@echo "gate-case: expecting the gate to refuse $(GATE_CASE)"
	@if $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_GATE) RUN_LOG_NAME_STEM=gate_case GATE_STAGE=floorplan \
	  GATE_ODB=$(FLOW_RESULTS)/2_floorplan.odb GATE_LOG=$(FLOW_LOGS)/gate_case DRW_SDC=$(GATE_CASE) > /dev/null 2>&1 \
	  && grep -q '^gate: floorplan passed' $(FLOW_LOGS)/gate_case.log; then \
	  echo "gate-case: FAIL, the gate passed"; exit 1; fi
	@grep "^GATE FAIL: constraint" $(FLOW_LOGS)/gate_case.log
	@grep -q "^GATE FAIL: constraint: .*port 'wr_readdy' not found" $(FLOW_LOGS)/gate_case.log
	@echo "gate-case: pass, the gate refused the missing port"

ci: gplace early floorplan-check floorplan-check-case gate-case

# Timing and size of a stage's database: make flow-report FLOW_REPORT_ODB=...
FLOW_REPORT_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
REPORT_SPEF ?=
flow-report:
	$(FLOW_ORFS) run RUN_SCRIPT=$(DRW_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=report_$(notdir $(basename $(FLOW_REPORT_ODB))) REPORT_ODB=$(FLOW_REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF)

# Layout picture of the placed design for the records
FLOW_PICTURE = $(DRW_ROOT)/runs/drw_place.png
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
flow-image: place
	echo "read_db $(FLOW_RESULTS)/3_place.odb" > $(FLOW_WORK)/write_def.tcl
	echo "write_def $(FLOW_WORK)/drw_place.def" >> $(FLOW_WORK)/write_def.tcl
	openroad -no_init -no_splash -exit $(FLOW_WORK)/write_def.tcl
	klayout -zz -r $(DRW_ROOT)/flow/snapshot.py -rd def_file=$(FLOW_WORK)/drw_place.def \
	  -rd "lefs_list=$(FLOW_LEFS)" -rd image=$(FLOW_PICTURE) -rd width=900

# Placed cells coloured by unit, from any placed database: make unit-image UNIT_ODB=...
UNIT_PICTURE = $(DRW_ROOT)/runs/drw_units.png
UNIT_ODB ?= $(FLOW_RESULTS)/3_place.odb
UNIT_WORK = $(DRW_ROOT)/build/pictures
unit-image:
	mkdir -p $(UNIT_WORK)
	openroad -python -no_init -no_splash -exit $(DRW_ROOT)/flow/units.py --odb $(UNIT_ODB) --out $(UNIT_WORK)/drw_units.txt
	klayout -zz -r $(DRW_ROOT)/flow/snapshot.py -rd cells=$(UNIT_WORK)/drw_units.txt \
	  -rd image=$(UNIT_PICTURE) -rd width=900 -rd oversampling=2
