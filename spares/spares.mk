# RELEASE 1.2: SPARE CELLS
# The spares go into a copy of each revision's 1.1 final database, in flow
# folders of their own (build/flow/spares_VARIANT), on the 1.1 extraction.
# The function is 1.1's, so the 1.1 synthesis and design JSON serve.
spares_results = $(FLOW_BUILD)/spares_$(1)/$(FLOW_RESULTS)/$(1)
SPARES_CONFIG = signoff/ovar_dlr_spares.toml
SPARES_THREADS ?= 4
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
