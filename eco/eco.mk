# RELEASE 1.1: SUPERVISOR PRECEDENCE ECO
# The 1.0 RTL, testbench and layouts stay as they are. The patches in eco/
# are applied to a copy under build/eco/src, which has its own design JSON,
# and the 1.1 synthesis and ECO layouts have flow folders of their own
# (build/flow/eco_VARIANT), so nothing of 1.0 is written again.
ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_DESIGN = build/eco/design.json
ECO_CONFIG = signoff/ovar_dlr_eco.toml
ECO_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

.PHONY: eco-source eco-function eco-synth

eco-source: $(ECO_DESIGN)

# The patches name paths from the project's root (patch -p1), design.json
# included. The copy's design JSON then names its files under the copy.
$(ECO_DESIGN): design.json $(ECO_PATCHES) $(shell git ls-files rtl tb doc/spec.rst 2>/dev/null)
	rm -rf $(ECO_SRC) $@ && mkdir -p $(ECO_SRC)/doc
	cp -r rtl tb design.json $(ECO_SRC)/
	cp doc/spec.rst $(ECO_SRC)/doc/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.part
	mv $@.part $@

# Function checks of the patched copy, beside those of 1.0 in CI.
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco-function
	$(MAKE) reset-xcheck FLOW_PREFIX=eco_ DESIGN_FILES="$(ECO_FILES)"

# One synthesis of the patched RTL serves both revisions, as in 1.0.
orfs_eco = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$(1) \
	WORK_HOME=$(FLOW_BUILD)/eco_$(1) NUM_CORES=$(FLOW_CORES) \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))" 2>/dev/null))"

eco-synth: $(ECO_DESIGN) $(SRAM_LIBS)
	rm -rf $(FLOW_BUILD)/eco_base/$(FLOW_RESULTS)/base/1_*
	$(call orfs_eco,base) synth

# THE ECO ON EACH REVISION
# The revision's 1.0 final database is copied into its 1.1 folder as the
# routed database, and the change is made there by flow/eco.tcl with
# eco/precedence.tcl, on sign-off's extraction of the 1.0 layout.
eco_results = $(FLOW_BUILD)/eco_$(1)/$(FLOW_RESULTS)/$(1)
ECO_THREADS ?= 4

.PHONY: eco-start-base eco-start-narrow eco-change-base eco-change-narrow eco-finish-base eco-finish-narrow

eco-start-base eco-start-narrow: eco-start-%:
	rm -rf $(call eco_results,$*)/[56]_* $(FLOW_BUILD)/eco_$*/logs/ihp-sg13g2/ovar_dlr/$*/[56]_* \
	  $(FLOW_BUILD)/eco_$*/reports/ihp-sg13g2/ovar_dlr/$*/[56]_*
	mkdir -p $(call eco_results,$*)
	cp $(call variant_results,$*)/6_final.odb $(call eco_results,$*)/5_route.odb
	cp $(call variant_results,$*)/5_route.sdc $(call eco_results,$*)/5_route.sdc

eco-change-base eco-change-narrow: eco-change-%: $(SRAM_LIBS)
	$(call orfs_eco,$*) NUM_CORES=$(ECO_THREADS) ECO_SPEF_DIR=$(CURDIR)/build/signoff/$*-views/parasitics \
	  ECO_INPUT=5_route.odb ECO_ROUND=precedence ECO_EDIT_TCL=$(CURDIR)/eco/precedence.tcl ECO_LONG_BUFFER=sg13g2_buf_4 \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_precedence run

eco-finish-base eco-finish-narrow: eco-finish-%: $(SRAM_LIBS)
	$(call orfs_eco,$*) NUM_CORES=$(ECO_THREADS) do-finish
	$(call orfs_eco,$*) NUM_CORES=$(ECO_THREADS) do-gds

# The ECO's own chain listing, traced through the scan data pins of the 1.1
# layout (of the 1.2 layout with CHAINS_PREFIX=spares_), for the scan flush.
CHAINS_PREFIX ?= eco_
eco-chains-base eco-chains-narrow: eco-chains-%:
	mkdir -p $(FLOW_BUILD)/$(CHAINS_PREFIX)$*/reports/ihp-sg13g2/ovar_dlr/$*
	CHAINS_ODB=$(FLOW_BUILD)/$(CHAINS_PREFIX)$*/$(FLOW_RESULTS)/$*/6_final.odb \
	CHAINS_LIST=$(FLOW_BUILD)/$(CHAINS_PREFIX)$*/reports/ihp-sg13g2/ovar_dlr/$*/scan_chains.txt \
	openroad -exit -no_splash -threads 1 eco/scan_chains.tcl > $(FLOW_BUILD)/$(CHAINS_PREFIX)$*/scan_chains.log 2>&1; \
	status=$$?; grep -v "^\[INFO" $(FLOW_BUILD)/$(CHAINS_PREFIX)$*/scan_chains.log; test $$status -eq 0

# The tracer must fail on a chain that forks and one that ends early.
eco-chains-fails:
	@mkdir -p $(SCRIPTS_BUILD)
	CHAINS_ODB=$(call variant_results,base)/6_final.odb CHAINS_LIST=$(SCRIPTS_BUILD)/scan_chains_fails.txt \
	CHAINS_DAMAGE=tests/cases/scan_chains_damage.tcl \
	openroad -exit -no_splash -threads 1 eco/scan_chains.tcl > $(SCRIPTS_BUILD)/scan_chains_fails.log 2>&1; \
	status=$$?; grep -v "^\[INFO" $(SCRIPTS_BUILD)/scan_chains_fails.log; test $$status -ne 0
	grep -q "^FAIL chain 5: after 0 flops the path reaches 2 scan data pins or ports" $(SCRIPTS_BUILD)/scan_chains_fails.log
	grep -q "^FAIL the chains hold .* flops, the layout has .* scan flops" $(SCRIPTS_BUILD)/scan_chains_fails.log
	test ! -f $(SCRIPTS_BUILD)/scan_chains_fails.txt

# The tracer must fail on a spare flop whose scan enable is on scan_en.
scan-chains-spare-fails:
	@mkdir -p $(SCRIPTS_BUILD)
	CHAINS_ODB=$(call variant_results,base)/6_final.odb CHAINS_LIST=$(SCRIPTS_BUILD)/scan_chains_spare_fails.txt \
	CHAINS_DAMAGE=tests/cases/scan_spare_damage.tcl \
	openroad -exit -no_splash -threads 1 eco/scan_chains.tcl > $(SCRIPTS_BUILD)/scan_chains_spare_fails.log 2>&1; \
	status=$$?; grep -v "^\[INFO" $(SCRIPTS_BUILD)/scan_chains_spare_fails.log; test $$status -ne 0
	grep -q "^FAIL spare flop spare_[^ ]* SCE is on net [^ ]* driven by port scan_en, not tied low" $(SCRIPTS_BUILD)/scan_chains_spare_fails.log
	test ! -f $(SCRIPTS_BUILD)/scan_chains_spare_fails.txt

# SIGN-OFF OF 1.1
# The 1.1 stages follow those of 1.0 in make signoff and start from its
# final databases and extraction. The own scripts run on the 1.1 layouts
# with FLOW_PREFIX=eco_ and the patched RTL.
ECO_SYNTH_INPUTS = eco/rtl.patch $(wildcard eco/bench.patch) eco/design_json.py
ECO_LAYOUT_INPUTS = eco/precedence.tcl
ECO_SIGNOFF_INPUTS = signoff/ovar_dlr_eco.toml signoff/ovar_dlr.limits.toml signoff/pending \
	tb/* constraints/*.sdc doc/spec.rst $(ECO_SYNTH_INPUTS)

.PHONY: signoff-1.1 eco-layout-base eco-layout-narrow eco-signoff-base eco-signoff-narrow eco-scripts

signoff-1.1:
	flow/stage.sh eco-synth synth "$(ECO_SYNTH_INPUTS)" $(MAKE) eco-synth
	$(MAKE) -k -j2 eco-layout-base eco-layout-narrow
	$(MAKE) -k -j2 eco-signoff-base eco-signoff-narrow; status=$$?; \
	$(MAKE) -k eco-scripts || status=1; exit $$status

eco-layout-base eco-layout-narrow: eco-layout-%:
	flow/stage.sh eco-change-$* "gds-$* views-$* eco-synth" "$(ECO_LAYOUT_INPUTS)" \
	  $(MAKE) eco-start-$* eco-change-$* eco-finish-$*
	flow/stage.sh eco-chains-$* eco-change-$* "eco/scan_chains.tcl" $(MAKE) eco-chains-$*

eco-signoff-base eco-signoff-narrow: eco-signoff-%:
	flow/stage.sh eco-views-$* eco-change-$* "$(VIEWS_INPUTS)" \
	  $(MAKE) views-$* FLOW_PREFIX=eco_ SIGNOFF_CONFIG=$(ECO_CONFIG)
	flow/stage.sh eco-signoff-$* "eco-views-$* eco-chains-$*" "$(ECO_SIGNOFF_INPUTS) views/1.1/$*/*" \
	  signoff run $(ECO_CONFIG) -D variant=$* --record --out build/signoff/eco_$*

eco-scripts: $(ECO_DESIGN)
	$(MAKE) -k scripts-checks scan-flush-fails eco-chains-fails $(FINAL_STAGE) FLOW_PREFIX=eco_ DESIGN_FILES="$(ECO_FILES)"

# Layout picture of a 1.1 revision with the cells that the ECO added marked.
# $(1) is the layout's results folder, $(2) that of its start and $(3) the
# folder for the list and the picture.
added_picture = ADDED_ODB=$(1)/6_final.odb ADDED_START=$(2)/6_final.odb \
	ADDED_LIST=$(3)/added_cells.txt openroad -exit -no_splash -threads 1 eco/added_cells.tcl && \
	PICTURE_ODB=$(1)/6_final.odb PICTURE_BOXES=$(3)/picture.boxes \
	PICTURE_MARK=$(3)/added_cells.txt openroad -exit -no_splash flow/picture.tcl && \
	PICTURE_BOXES=$(3)/picture.boxes PICTURE_PNG=$(3)/6_final.png $(PYTHON_EXE) flow/picture.py

eco-picture-base eco-picture-narrow: eco-picture-%:
	$(call added_picture,$(call eco_results,$*),$(call variant_results,$*),$(FLOW_BUILD)/eco_$*)
