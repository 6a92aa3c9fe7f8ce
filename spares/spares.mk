# RELEASE 1.2: SPARE CELLS
# The spares go into a copy of each revision's 1.1 final database, in flow
# folders of their own (build/flow/spares_VARIANT), on the 1.1 extraction.
# The function is 1.1's, so the 1.1 synthesis and design JSON serve.
spares_results = $(FLOW_BUILD)/spares_$(1)/$(FLOW_RESULTS)/$(1)
SPARES_THREADS ?= 3
SPARES_UTILIZATION_base = 50
SPARES_UTILIZATION_narrow = 55

orfs_spares = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$(1) \
	WORK_HOME=$(FLOW_BUILD)/spares_$(1) NUM_CORES=$(SPARES_THREADS) \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))" 2>/dev/null))"

.PHONY: spares-start-base spares-start-narrow spares-change-base spares-change-narrow spares-finish-base spares-finish-narrow

spares-start-base spares-start-narrow: spares-start-%:
	rm -rf $(FLOW_BUILD)/spares_$*
	mkdir -p $(call spares_results,$*)
	cp $(call eco_results,$*)/6_final.odb $(call spares_results,$*)/5_route.odb
	cp $(call eco_results,$*)/5_route.sdc $(call spares_results,$*)/5_route.sdc

spares-change-base spares-change-narrow: spares-change-%: $(SRAM_LIBS)
	$(call orfs_spares,$*) ECO_SPEF_DIR=$(CURDIR)/build/signoff/eco_$*-views/parasitics \
	  ECO_INPUT=5_route.odb ECO_ROUND=spares ECO_EDIT_TCL=$(CURDIR)/spares/spares.tcl \
	  SPARES_UTILIZATION=$(SPARES_UTILIZATION_$*) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_spares run

spares-finish-base spares-finish-narrow: spares-finish-%: $(SRAM_LIBS)
	$(call orfs_spares,$*) do-finish
	$(call orfs_spares,$*) do-gds

# SIGN-OFF OF 1.2
# The 1.2 stages follow those of 1.1 in make signoff and start from its final
# databases and extraction. The own scripts run on the 1.2 layouts with
# FLOW_PREFIX=spares_ and the 1.1 RTL.
SPARES_LAYOUT_INPUTS = spares/islands.tcl spares/spares.tcl spares/units.tcl
SPARES_SIGNOFF_INPUTS = signoff/ovar_dlr_spares_base.toml signoff/ovar_dlr_spares_narrow.toml \
	signoff/ovar_dlr_spares.shared.toml signoff/ovar_dlr.limits.toml signoff/pending \
	tb/* constraints/*.sdc doc/spec.rst $(ECO_SYNTH_INPUTS)

.PHONY: signoff-1.2 spares-layout-base spares-layout-narrow spares-signoff-base spares-signoff-narrow spares-scripts

signoff-1.2:
	$(MAKE) -k -j2 spares-layout-base spares-layout-narrow
	$(MAKE) -k -j2 spares-signoff-base spares-signoff-narrow; status=$$?; \
	$(MAKE) -k spares-scripts || status=1; exit $$status

spares-layout-base spares-layout-narrow: spares-layout-%:
	flow/stage.sh spares-change-$* "eco-change-$* eco-views-$*" "$(SPARES_LAYOUT_INPUTS)" \
	  $(MAKE) spares-start-$* spares-change-$* spares-finish-$*
	flow/stage.sh spares-chains-$* spares-change-$* "eco/scan_chains.tcl" $(MAKE) eco-chains-$* CHAINS_PREFIX=spares_

spares-signoff-base spares-signoff-narrow: spares-signoff-%:
	flow/stage.sh spares-views-$* spares-change-$* "$(VIEWS_INPUTS) spares/table.tcl spares/units.tcl spares/cells.tcl" \
	  $(MAKE) views-$* spare-table-$* FLOW_PREFIX=spares_ SIGNOFF_CONFIG=signoff/ovar_dlr_spares_$*.toml
	flow/stage.sh spares-signoff-$* "spares-views-$* spares-chains-$*" "$(SPARES_SIGNOFF_INPUTS) views/1.2/$*/*" \
	  signoff run signoff/ovar_dlr_spares_$*.toml --record --out build/signoff/spares_$*

spares-scripts: $(ECO_DESIGN)
	$(MAKE) -k scripts-checks scan-flush-fails scan-flush-spare-fails eco-chains-fails scan-chains-spare-fails \
	  spare-table-fails spare-readiness-fails spare-readiness-base spare-readiness-narrow \
	  $(FINAL_STAGE) FLOW_PREFIX=spares_ DESIGN_FILES="$(ECO_FILES)"

# RELEASE BARS AND VIEWS AT A TOP
# The last stages of make signoff: every release's configurations again with
# --release, 1.0 and 1.1 after the 1.2 layouts were built in the same build
# folder, and the views check at a top on each release's views.
RELEASES = 1.0-base 1.0-narrow 1.1-base 1.1-narrow 1.2-base 1.2-narrow
RELEASE_THREADS ?= 2

.PHONY: release $(addprefix release-,$(RELEASES)) views-checks

release:
	$(MAKE) -k -j$(RELEASE_THREADS) $(addprefix release-,$(RELEASES)); status=$$?; \
	$(MAKE) views-checks || status=1; exit $$status

release-1.0-base release-1.0-narrow: release-1.0-%:
	flow/stage.sh release-1.0-$* "signoff-$* spares-change-base spares-change-narrow" "" \
	  signoff run $(SIGNOFF_$*) -D variant=$* --release --out build/signoff/$*_release

release-1.1-base release-1.1-narrow: release-1.1-%:
	flow/stage.sh release-1.1-$* "eco-signoff-$* spares-change-base spares-change-narrow" "" \
	  signoff run $(ECO_CONFIG) -D variant=$* --release --out build/signoff/eco_$*_release

release-1.2-base release-1.2-narrow: release-1.2-%:
	flow/stage.sh release-1.2-$* spares-signoff-$* "" \
	  signoff run signoff/ovar_dlr_spares_$*.toml --release --out build/signoff/spares_$*_release

VIEWS_TOP_INPUTS = scripts/views_top.tcl scripts/views.mk tests/cases/views_top_damage.tcl \
	tests/cases/views_top_damage.py tests/cases/views_top_supply_damage.tcl

views-checks:
	flow/stage.sh views-top "views-base views-narrow eco-views-base eco-views-narrow spares-views-base spares-views-narrow" \
	  "$(VIEWS_TOP_INPUTS)" $(MAKE) -k views-top-base views-top-narrow views-top-eco_base views-top-eco_narrow \
	  views-top-spares_base views-top-spares_narrow views-top-fails views-top-supply-fails

# DECAP TRIAL
# The routed 1.2 layout filled with the kit's decap cells ahead of the plain
# fill, in a flow folder of its own (variant VARIANT_decap), and sign-off's
# DRC on it. The 1.2 layouts keep the plain fill unless this is clean.
decap_results = $(FLOW_BUILD)/spares_$(1)_decap/$(FLOW_RESULTS)/$(1)_decap

.PHONY: spares-decap-base spares-decap-narrow

spares-decap-base spares-decap-narrow: spares-decap-%: $(SRAM_LIBS)
	rm -rf $(FLOW_BUILD)/spares_$*_decap
	mkdir -p $(call decap_results,$*)
	cp $(call spares_results,$*)/5_route.odb $(call spares_results,$*)/5_route.sdc $(call decap_results,$*)/
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$*_decap \
	  WORK_HOME=$(FLOW_BUILD)/spares_$*_decap NUM_CORES=$(SPARES_THREADS) \
	  RUN_SCRIPT=$(CURDIR)/spares/decap_trial.tcl RUN_LOG_NAME_STEM=5_5_decap_trial run
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$*_decap \
	  WORK_HOME=$(FLOW_BUILD)/spares_$*_decap NUM_CORES=$(SPARES_THREADS) do-finish do-gds
	signoff run signoff/ovar_dlr_spares_$*.toml -D variant=$*_decap --only drc --out build/signoff/spares_$*_decap

# Layout picture of a 1.2 revision with the spare cells and route diodes marked.
spares-picture-base spares-picture-narrow: spares-picture-%:
	$(call added_picture,$(call spares_results,$*),$(call eco_results,$*),$(FLOW_BUILD)/spares_$*)
