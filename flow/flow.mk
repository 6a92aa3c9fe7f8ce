FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 6
FLOW_BUILD = $(CURDIR)/build/flow
FLOW_RESULTS = results/ihp-sg13g2/ovar_dlr

# ORFS for one variant: $(1) is the variant, the rest are targets and settings.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$(1) \
	WORK_HOME=$(FLOW_BUILD)/$(1) NUM_CORES=$(FLOW_CORES)

BASE_NETLIST = $(FLOW_BUILD)/base/$(FLOW_RESULTS)/base/1_2_yosys.v

.PHONY: check-constraints-matched timing-base timing-narrow synth floorplan-base floorplan-narrow place-base place-narrow place check-floorplan check-floorplan-fails clean-flow \
	cts-base cts-narrow grt-base grt-narrow route-base route-narrow \
	eco-base eco-narrow views finish-base finish-narrow gds-base gds-narrow eco-rounds-base eco-rounds-narrow eco-clock-base eco-clock-narrow \
	eco-fix-base eco-fix-narrow

# SRAM VIEWS
SRAM_LIB_DIR = $(FLOW_BUILD)/sram_libs
SRAM_LIBS = $(SRAM_LIB_DIR)/views.list
$(SRAM_LIBS): flow/sram_libs.py
	mkdir -p $(SRAM_LIB_DIR)
	python3 flow/sram_libs.py $(SRAM_LIB_DIR) $(foreach macro,$(call design_list,macros),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(corner).lib)) > $@.part
	mv $@.part $@

synth: $(SRAM_LIBS)
	$(call orfs,base) synth

# The narrow outline starts from the base netlist, so both share one synthesis.
floorplan-base: synth
	$(call orfs,base) floorplan

floorplan-narrow: synth
	$(call orfs,narrow) SYNTH_NETLIST_FILES=$(BASE_NETLIST) floorplan

place-base: synth
	$(call orfs,base) place

place-narrow: synth
	$(call orfs,narrow) SYNTH_NETLIST_FILES=$(BASE_NETLIST) place

place: place-base place-narrow

# Each stage after placement starts from the variant's database of the stage
# before and writes its own, so a change to one stage reruns only that stage
# and those after it, never synthesis or placement.
cts-base cts-narrow: cts-%: $(SRAM_LIBS)
	$(call orfs,$*) do-cts

grt-base grt-narrow: grt-%: $(SRAM_LIBS)
	$(call orfs,$*) do-grt

route-base route-narrow: route-%: $(SRAM_LIBS)
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair on sign-off's extraction of the routed layout (its parasitics folder),
# then route again. This replaces 5_route.odb, and route-% starts it afresh.
ECO_ROUND ?= 1
ECO_SPEF_DIR ?= $(CURDIR)/build/signoff/$*-eco0/parasitics
eco-base eco-narrow: eco-%: $(SRAM_LIBS)
	$(call orfs,$*) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_INPUT=5_route.odb \
	  ECO_ROUND=$(ECO_ROUND) ECO_LONG_BUFFER=sg13g2_buf_4 $(if $(ECO_CLOCK_MOVES),ECO_CLOCK_MOVES=$(ECO_CLOCK_MOVES)) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(ECO_ROUND) run

finish-base finish-narrow: finish-%: $(SRAM_LIBS)
	$(call orfs,$*) do-finish

gds-base gds-narrow: gds-%: $(SRAM_LIBS)
	$(call orfs,$*) do-gds

eco-rounds-base eco-rounds-narrow: eco-rounds-%:
	flow/eco_rounds.sh $*

eco-clock-base eco-clock-narrow: eco-clock-%:
	flow/eco_clock.sh $*

eco-fix-base eco-fix-narrow: eco-fix-%:
	flow/eco_fix.sh $*

# STAGES OF MAKE SIGNOFF
# The input files of each stage, for its stamp (flow/stage.sh). A stage's
# stamp also holds those of the stages before it, so each list names only what
# the stage itself adds. The narrow variant has no synthesis of its own.
SYNTH_INPUTS = design.json $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	flow/config.mk flow/flow.sdc constraints/func.sdc constraints/shift.sdc flow/sram_libs.py
PLACE_INPUTS = flow/floorplan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/global_place.tcl \
	flow/scan_stitch.tcl flow/place.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/setrc.tcl
CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree_trunk.tcl flow/clock_tree_balance.tcl
GRT_INPUTS = flow/global_route.tcl flow/global_route_post.tcl flow/sram_diodes.tcl
ECO_INPUTS = flow/eco.tcl flow/eco_repair.tcl flow/sram_diodes.tcl flow/eco_rounds.sh signoff/ovar_dlr.toml signoff/ovar_dlr.limits.toml
CLOCK_INPUTS = flow/eco_clock.sh flow/eco_clock.tcl flow/clock_leaves.tcl
FIX_INPUTS = flow/eco_fix.sh flow/eco_fix.tcl
VIEWS_INPUTS = flow/views.tcl flow/views_netlist.tcl
# runs/signoff.csv is what a sign-off stage records, not one of its inputs.
SIGNOFF_INPUTS = signoff/ovar_dlr.toml signoff/ovar_dlr_narrow.toml signoff/ovar_dlr.limits.toml signoff/pending \
	tb/* constraints/*.sdc doc/spec.rst

variant_results = $(FLOW_BUILD)/$(1)/$(FLOW_RESULTS)/$(1)

.PHONY: synth-fresh place-fresh-base place-fresh-narrow finish-stage-base finish-stage-narrow \
	eco-rounds-stage-base eco-rounds-stage-narrow eco-clock-stage-base eco-clock-stage-narrow \
	eco-fix-stage-base eco-fix-stage-narrow

# A stage that runs again starts from the stage before, so what it left
# behind is removed first and ORFS finds nothing up to date.
synth-fresh:
	$(MAKE) clean-flow
	$(MAKE) synth

place-fresh-base:
	rm -rf $(FLOW_BUILD)/base/$(FLOW_RESULTS)/base/[2-6]_* $(FLOW_BUILD)/base/$(FLOW_RESULTS)/base/*.odb.* \
	  $(FLOW_BUILD)/base/logs/ihp-sg13g2/ovar_dlr/base/[2-6]_* $(FLOW_BUILD)/base/reports/ihp-sg13g2/ovar_dlr/base/*
	$(MAKE) place-base

place-fresh-narrow:
	rm -rf $(FLOW_BUILD)/narrow
	$(MAKE) place-narrow

# The ECO stages change 5_route.odb in place, so the routed database is kept
# as it left the route stage and brought back when one of them starts again.
finish-stage-base finish-stage-narrow: finish-stage-%:
	$(MAKE) finish-$*
	cp $(call variant_results,$*)/5_route.odb $(call variant_results,$*)/5_route.routed.odb
	rm -f $(call variant_results,$*)/5_route.before_eco*.odb $(call variant_results,$*)/5_route.before_clock.odb

eco-rounds-stage-base eco-rounds-stage-narrow: eco-rounds-stage-%:
	if [ -f $(call variant_results,$*)/5_route.before_eco1.odb ]; then \
	  cp $(call variant_results,$*)/5_route.routed.odb $(call variant_results,$*)/5_route.odb && $(MAKE) finish-$*; \
	fi
	rm -rf $(call variant_results,$*)/5_route.before_eco*.odb build/signoff/$*-eco*
	flow/eco_rounds.sh $*
	cp $(call variant_results,$*)/5_route.odb $(call variant_results,$*)/5_route.rounds.odb

eco-clock-stage-base eco-clock-stage-narrow: eco-clock-stage-%:
	if [ -f $(call variant_results,$*)/5_route.before_clock.odb ]; then \
	  cp $(call variant_results,$*)/5_route.rounds.odb $(call variant_results,$*)/5_route.odb && $(MAKE) finish-$*; \
	fi
	rm -rf $(call variant_results,$*)/5_route.before_clock.odb build/signoff/$*-clock*
	flow/eco_clock.sh $*
	cp $(call variant_results,$*)/5_route.odb $(call variant_results,$*)/5_route.clock.odb

# A layout that the clock-leaf stage left before this file kept no copy, and
# its routed database is then the stage's result.
eco-fix-stage-base eco-fix-stage-narrow: eco-fix-stage-%:
	[ -f $(call variant_results,$*)/5_route.clock.odb ] || \
	  cp $(call variant_results,$*)/5_route.odb $(call variant_results,$*)/5_route.clock.odb
	if [ -f $(call variant_results,$*)/5_route.before_fix.odb ]; then \
	  cp $(call variant_results,$*)/5_route.clock.odb $(call variant_results,$*)/5_route.odb && $(MAKE) finish-$*; \
	fi
	rm -rf $(call variant_results,$*)/5_route.before_fix.odb build/signoff/$*-fix*
	flow/eco_fix.sh $*

# A name in the constraints that matches nothing only warns in the flow, so its
# logs are searched for those warnings.
FLOW_LOGS = $(FLOW_BUILD)/base/logs/ihp-sg13g2/ovar_dlr/base
check-constraints-matched: place-base
	@if grep -h "WARNING STA-03[4-6][0-9].* not found" $(FLOW_LOGS)/*.log; then \
	  echo "constraints name objects that do not exist"; exit 1; \
	fi

# Slow-corner timing of the placed database, in the variant's report folder.
timing-base timing-narrow: timing-%:
	PLACED_ODB=$(FLOW_BUILD)/$*/$(FLOW_RESULTS)/$*/3_place.odb SDC=constraints/func.sdc \
	TIMING_REPORT=$(FLOW_BUILD)/$*/reports/ihp-sg13g2/ovar_dlr/$*/place_timing.rpt \
	openroad -exit -no_splash -threads $(FLOW_CORES) flow/timing_report.tcl

check-floorplan:
	BASE_ODB=$(FLOW_BUILD)/base/$(FLOW_RESULTS)/base/3_place.odb \
	$(if $(wildcard $(FLOW_BUILD)/narrow/$(FLOW_RESULTS)/narrow/3_place.odb),NARROW_ODB=$(FLOW_BUILD)/narrow/$(FLOW_RESULTS)/narrow/3_place.odb) \
	openroad -exit -no_splash scripts/check_floorplan.tcl

# The check must fail on settings and a placed floorplan that break its rules.
check-floorplan-fails:
	BASE_ODB=$(FLOW_BUILD)/base/$(FLOW_RESULTS)/base/3_place.odb \
	FLOORPLAN_CONFIG=tests/cases/floorplan_bad.mk FLOORPLAN_DAMAGE=tests/cases/floorplan_damage.tcl \
	openroad -exit -no_splash scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan_fails.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/check_floorplan_fails.log; test $$status -ne 0
	for rule in "pin-face halo 20" "channel 90" "not 50/55" "TopMetal2" "is R180" "(ring0_rx_valid on the north edge|more pins misplaced)" "chain 2 does not run"; do \
	  grep -qE "FAIL.*$$rule" $(FLOW_BUILD)/check_floorplan_fails.log || { echo "missed: $$rule"; exit 1; }; \
	done

clean-flow:
	rm -rf $(FLOW_BUILD)/base $(FLOW_BUILD)/narrow

# HAND-OFF VIEWS
# Each timing view is written in an openroad session of its own, because with
# several corners loaded the fast view takes the slow corner's delays. The
# views and the SPEF files come from sign-off's extraction of the same layout,
# one for each corner. With FLOW_PREFIX=eco_ and the 1.1 configuration they
# are those of the 1.1 layouts.
VIEWS = $(CURDIR)/build/views
VIEW_CORNERS = slow typ fast
views-base views-narrow: views-%:
	signoff run $(SIGNOFF_CONFIG) -D variant=$* --only parasitics --out build/signoff/$(FLOW_PREFIX)$*-views
	rm -rf $(VIEWS)/$(FLOW_PREFIX)$* && mkdir -p $(VIEWS)/$(FLOW_PREFIX)$*
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_ODB=$(FLOW_BUILD)/$(FLOW_PREFIX)$*/$(FLOW_RESULTS)/$*/6_final.odb VIEW_SDC=constraints/func.sdc \
	  VIEW_SPEF_DIR=build/signoff/$(FLOW_PREFIX)$*-views/parasitics VIEW_OUT=$(VIEWS)/$(FLOW_PREFIX)$* \
	  openroad -exit -no_splash -threads 2 flow/views.tcl > $(VIEWS)/$(FLOW_PREFIX)$*/views_$$corner.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(FLOW_PREFIX)$*/views_$$corner.log; exit 1; }; \
	done
	VIEW_ODB=$(FLOW_BUILD)/$(FLOW_PREFIX)$*/$(FLOW_RESULTS)/$*/6_final.odb VIEW_OUT=$(VIEWS)/$(FLOW_PREFIX)$* \
	  openroad -exit -no_splash -threads 1 flow/views_netlist.tcl > $(VIEWS)/$(FLOW_PREFIX)$*/views_netlist.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(FLOW_PREFIX)$*/views_netlist.log; exit 1; }
	cp $(FLOW_BUILD)/$(FLOW_PREFIX)$*/$(FLOW_RESULTS)/$*/6_final.gds $(VIEWS)/$(FLOW_PREFIX)$*/
	cp build/signoff/$(FLOW_PREFIX)$*-views/parasitics/*.spef $(VIEWS)/$(FLOW_PREFIX)$*/
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/$(FLOW_PREFIX)$*/

views: views-base views-narrow

# Layout picture of a variant's database, for runs/: the placed one, or the
# routed one with PICTURE_STAGE=6_final.
PICTURE_STAGE ?= 3_place
picture-%:
	PICTURE_ODB=$(FLOW_BUILD)/$*/$(FLOW_RESULTS)/$*/$(PICTURE_STAGE).odb PICTURE_BOXES=$(FLOW_BUILD)/$*/picture.boxes \
	openroad -exit -no_splash flow/picture.tcl
	PICTURE_BOXES=$(FLOW_BUILD)/$*/picture.boxes PICTURE_PNG=$(FLOW_BUILD)/$*/$(PICTURE_STAGE).png $(PYTHON_EXE) flow/picture.py
