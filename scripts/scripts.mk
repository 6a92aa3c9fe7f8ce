FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_RESULTS ?= results/ihp-sg13g2/ovar_dlr
# FLOW_PREFIX=eco_ points the scripts at the 1.1 layouts (build/flow/eco_VARIANT).
FLOW_PREFIX ?=
SCRIPTS_BUILD = $(CURDIR)/build/scripts$(if $(FLOW_PREFIX),/$(FLOW_PREFIX:%_=%))

SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

design_list = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['$(1)']))")
DESIGN_FILES := $(call design_list,files)
SRAM_MODELS := $(foreach macro,$(call design_list,macros),$(SRAM_VERILOG)/$(macro).v) \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

placed_odb = $(FLOW_BUILD)/$(FLOW_PREFIX)$(1)/$(FLOW_RESULTS)/$(1)/$(2).odb

.PHONY: scripts-checks scripts-fails reset-xcheck reset-xcheck-fails compare-pins compare-pins-fails \
	scan-flush scan-flush-fails scan-flush-spare-fails clock-tree clock-tree-fails utilization utilization-fails \
	antenna-gds antenna-gds-fails

scripts-checks: reset-xcheck compare-pins scan-flush clock-tree utilization

scripts-fails: reset-xcheck-fails compare-pins-fails scan-flush-fails clock-tree-fails utilization-fails antenna-gds-fails

# RESET X CHECK
# Icarus prints a "sorry" for every specify path of the kit's cell file that it
# drops, so compiler output goes to a log and only its other lines are shown.
# $(1) is the run's name, $(2) the RTL files.
reset_xcheck = mkdir -p $(SCRIPTS_BUILD) && \
	{ iverilog -g2012 -DFUNCTIONAL -s reset_xcheck -o $(SCRIPTS_BUILD)/$(1).vvp \
	  scripts/reset_xcheck.sv $(2) $(SRAM_MODELS) $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v \
	  > $(SCRIPTS_BUILD)/$(1).compile.log 2>&1 || { grep -v sorry $(SCRIPTS_BUILD)/$(1).compile.log; exit 1; }; } && \
	vvp -n $(SCRIPTS_BUILD)/$(1).vvp > $(SCRIPTS_BUILD)/$(1).log 2>&1

reset-xcheck:
	@$(call reset_xcheck,reset_xcheck,$(DESIGN_FILES)); status=$$?; \
	cat $(SCRIPTS_BUILD)/reset_xcheck.log; test $$status -eq 0 && tail -2 $(SCRIPTS_BUILD)/reset_xcheck.log | grep -q "reset_xcheck: passed"

# A reset synchronizer that never asserts leaves every output unknown.
reset-xcheck-fails:
	@$(call reset_xcheck,reset_xcheck_fails,$(filter-out rtl/reset_sync.sv,$(DESIGN_FILES)) tests/cases/reset_sync_released.sv); \
	status=$$?; cat $(SCRIPTS_BUILD)/reset_xcheck_fails.log; test $$status -ne 0
	grep -q "FAIL ring0_rx_ready is unknown" $(SCRIPTS_BUILD)/reset_xcheck_fails.log
	grep -q "FAIL app_out_valid is unknown" $(SCRIPTS_BUILD)/reset_xcheck_fails.log

# PIN COMPARISON
PINS_STAGE ?= 3_place
compare-pins:
	BASE_ODB=$(call placed_odb,base,$(PINS_STAGE)) NARROW_ODB=$(call placed_odb,narrow,$(PINS_STAGE)) \
	openroad -exit -no_splash -threads 1 scripts/compare_pins.tcl

compare-pins-fails:
	@mkdir -p $(SCRIPTS_BUILD)
	BASE_ODB=$(call placed_odb,base,3_place) NARROW_ODB=$(call placed_odb,narrow,3_place) \
	PINS_DAMAGE=tests/cases/compare_pins_damage.tcl \
	openroad -exit -no_splash -threads 1 scripts/compare_pins.tcl > $(SCRIPTS_BUILD)/compare_pins_fails.log 2>&1; \
	status=$$?; cat $(SCRIPTS_BUILD)/compare_pins_fails.log; test $$status -ne 0
	for rule in "reg_clk is on the north edge of the base and the inside edge" "north pin reg_rst_n does not follow the edge" "north pins .* are out of order"; do \
	  grep -q "FAIL $$rule" $(SCRIPTS_BUILD)/compare_pins_fails.log || { echo "missed: $$rule"; exit 1; }; \
	done

# SCAN FLUSH
# Cells come from the kit's Liberty through Yosys. Their flops update with
# nonblocking assignments, so a chain shifts right however many buffers and
# gates its clock passes. The kit's flop primitives update Q as an ordinary
# event, and whether the next flop takes the old or the new value then depends
# on how many gates deep each clock pin sits. The clock gate has no function
# in Liberty, so its model is taken from the kit's cell file.
SCAN_STAGE ?= 3_place
scan_list = $(FLOW_BUILD)/$(FLOW_PREFIX)$(1)/reports/ihp-sg13g2/ovar_dlr/$(1)/scan_chains.txt
SCAN_CELLS = $(SCRIPTS_BUILD)/cells/liberty_cells.v $(SCRIPTS_BUILD)/cells/sg13g2_slgcp_1.v $(CELL_VERILOG)/sg13g2_udp.v

$(SCRIPTS_BUILD)/cells/liberty_cells.v: $(CELL_LIBERTY)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $@"

$(SCRIPTS_BUILD)/cells/sg13g2_slgcp_1.v: $(CELL_VERILOG)/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $< > $@
	grep -q endmodule $@

# $(1) is the run's name, $(2) the variant and $(3) settings for the netlist step.
scan_flush = mkdir -p $(SCRIPTS_BUILD)/$(1) && \
	{ $(3) SCAN_ODB=$(call placed_odb,$(2),$(SCAN_STAGE)) SCAN_LIST=$(call scan_list,$(2)) \
	  SCAN_NETLIST=$(SCRIPTS_BUILD)/$(1)/netlist.v SCAN_ARGS=$(SCRIPTS_BUILD)/$(1)/chains.args \
	  openroad -exit -no_splash -threads 1 scripts/scan_flush.tcl > $(SCRIPTS_BUILD)/$(1)/netlist.log 2>&1 \
	  || { cat $(SCRIPTS_BUILD)/$(1)/netlist.log; exit 1; }; } && \
	{ iverilog -g2012 -DFUNCTIONAL -s scan_flush -o $(SCRIPTS_BUILD)/$(1)/flush.vvp \
	  scripts/scan_flush.sv $(SCRIPTS_BUILD)/$(1)/netlist.v $(SCAN_CELLS) $(SRAM_MODELS) \
	  > $(SCRIPTS_BUILD)/$(1)/compile.log 2>&1 || { grep -v sorry $(SCRIPTS_BUILD)/$(1)/compile.log; exit 1; }; } && \
	vvp -n $(SCRIPTS_BUILD)/$(1)/flush.vvp $$(cat $(SCRIPTS_BUILD)/$(1)/chains.args) > $(SCRIPTS_BUILD)/$(1)/flush.log 2>&1

scan-flush: scan-flush-base scan-flush-narrow

scan-flush-base scan-flush-narrow: scan-flush-%: $(SCAN_CELLS)
	@$(call scan_flush,scan_flush_$*,$*); status=$$?; \
	cat $(SCRIPTS_BUILD)/scan_flush_$*/flush.log; test $$status -eq 0 && grep -q "^scan_flush: passed" $(SCRIPTS_BUILD)/scan_flush_$*/flush.log

# One chain skips a flop and another has its first flop out of scan.
scan-flush-fails: $(SCAN_CELLS)
	@$(call scan_flush,scan_flush_fails,base,SCAN_DAMAGE=tests/cases/scan_damage.tcl); status=$$?; \
	cat $(SCRIPTS_BUILD)/scan_flush_fails/flush.log; test $$status -ne 0
	grep -q "FAIL chain 3: the pattern leaves scan_out\[3\] after" $(SCRIPTS_BUILD)/scan_flush_fails/flush.log
	grep -q "FAIL chain 5: the pattern never leaves scan_out\[5\]" $(SCRIPTS_BUILD)/scan_flush_fails/flush.log

# A spare flop with its scan enable on scan_en stops the flush before
# simulation, where the chains would still shift.
scan-flush-spare-fails: $(SCAN_CELLS)
	@($(call scan_flush,scan_flush_spare_fails,base,SCAN_DAMAGE=tests/cases/scan_spare_damage.tcl)); test $$? -ne 0
	grep -q "^FAIL spare flop spare_[^ ]* SCE is on net [^ ]* driven by port scan_en, not tied low" $(SCRIPTS_BUILD)/scan_flush_spare_fails/netlist.log

# CLOCK TREE
# Insertion delay and skew are judged at the slow corner. Where the
# constraints limit the slew on clock paths, the typical and fast corners run
# too, each in a session of its own.
TREE_STAGE ?= 4_cts
TREE_SDC = constraints/func.sdc
TREE_CORNERS = slow $(if $(shell grep -l -- "^ *set_max_transition.*-clock_path" $(TREE_SDC)),typ fast)

# $(1) is the run's name, $(2) the database and $(3) other settings.
clock_tree = mkdir -p $(SCRIPTS_BUILD) && \
	$(3) TREE_ODB=$(2) SDC=$(TREE_SDC) TREE_LISTING=$(SCRIPTS_BUILD)/$(1).tsv \
	openroad -exit -no_splash -threads 2 scripts/clock_tree.tcl > $(SCRIPTS_BUILD)/$(1).log 2>&1; \
	status=$$?; grep -v "^\[INFO" $(SCRIPTS_BUILD)/$(1).log

clock-tree: clock-tree-base clock-tree-narrow

# The final layouts are timed with sign-off's extraction.
tree_spef = $(if $(filter 6_final,$(TREE_STAGE)),TREE_SPEF_DIR=$(CURDIR)/build/signoff/$(FLOW_PREFIX)$(1)/parasitics)

clock-tree-base clock-tree-narrow: clock-tree-%:
	@for corner in $(TREE_CORNERS); do \
	  $(call clock_tree,clock_tree_$*_$$corner,$(call placed_odb,$*,$(TREE_STAGE)),CORNER=$$corner $(call tree_spef,$*)); \
	  test $$status -eq 0 || exit 1; \
	done

# A placed database has no tree, and a tree with four slow branches misses
# the skew limit.
clock-tree-fails:
	@$(call clock_tree,clock_tree_fails_placed,$(call placed_odb,base,3_place)); test $$status -ne 0
	grep -q "FAIL no clock tree" $(SCRIPTS_BUILD)/clock_tree_fails_placed.log
	@$(call clock_tree,clock_tree_fails_skew,$(call placed_odb,base,$(TREE_STAGE)),TREE_DAMAGE=tests/cases/clock_tree_damage.tcl); test $$status -ne 0
	grep -q "FAIL skew" $(SCRIPTS_BUILD)/clock_tree_fails_skew.log
	@$(call clock_tree,clock_tree_fails_fanout,$(call placed_odb,base,$(TREE_STAGE)),TREE_DAMAGE=tests/cases/clock_fanout_damage.tcl); test $$status -ne 0
	grep -q "FAIL net .* drives 10 clock pins, over 8" $(SCRIPTS_BUILD)/clock_tree_fails_fanout.log

# UTILIZATION
UTIL_STAGE ?= 6_final
utilization:
	BASE_ODB=$(call placed_odb,base,$(UTIL_STAGE)) NARROW_ODB=$(call placed_odb,narrow,$(UTIL_STAGE)) \
	openroad -exit -no_splash -threads 1 scripts/utilization.tcl

# The same outlines with 20,000 large buffers added.
utilization-fails:
	@mkdir -p $(SCRIPTS_BUILD)
	BASE_ODB=$(call placed_odb,base,$(UTIL_STAGE)) NARROW_ODB=$(call placed_odb,narrow,$(UTIL_STAGE)) \
	UTIL_DAMAGE=tests/cases/utilization_damage.tcl \
	openroad -exit -no_splash -threads 1 scripts/utilization.tcl > $(SCRIPTS_BUILD)/utilization_fails.log 2>&1; \
	status=$$?; cat $(SCRIPTS_BUILD)/utilization_fails.log; test $$status -ne 0
	grep -q "^FAIL base: " $(SCRIPTS_BUILD)/utilization_fails.log
	grep -q "^FAIL narrow: " $(SCRIPTS_BUILD)/utilization_fails.log


# GDS ANTENNAS
# signoff's antenna check sees neither the metal nor the gates inside an SRAM,
# and the kit's deck counts a driver or diode that only a higher metal joins.
# A run-time copy of the kit's deck counts each layer of a net unless a
# diffusion joins it at that layer or below, and the final GDS is read with
# the SRAMs' own layout. A ratio up to 220 may stand against the limit of 200.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(SCRIPTS_BUILD)/antenna/strict.drc
ANTENNA_THREADS ?= 4

$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.part
	test $$(grep -c "put('has_diode', 0)" $@.part) -eq 1
	test $$(grep -c '{ "d" => diode, var =>' $@.part) -eq 1
	test $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $@.part) -eq 1
	test $$(grep -c "^script_dir = '$(ANTENNA_DECKS)'" $@.part) -eq 1
	mv $@.part $@

# $(1) is the run's name, $(2) the GDS and $(3) its top cell.
antenna_gds = rm -f $(SCRIPTS_BUILD)/antenna/$(1).lyrdb && \
	{ klayout -b -r $(ANTENNA_DECK) -rd input=$(2) -rd topcell=$(3) -rd report=$(SCRIPTS_BUILD)/antenna/$(1).lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(SCRIPTS_BUILD)/antenna/$(1).log 2>&1 || { tail -20 $(SCRIPTS_BUILD)/antenna/$(1).log; exit 1; }; } && \
	python3 scripts/antenna_gds.py $(SCRIPTS_BUILD)/antenna/$(1).lyrdb $(1) > $(SCRIPTS_BUILD)/antenna/$(1).txt; \
	status=$$?; cat $(SCRIPTS_BUILD)/antenna/$(1).txt

antenna-gds: antenna-gds-base antenna-gds-narrow

antenna-gds-base antenna-gds-narrow: antenna-gds-%: $(ANTENNA_DECK)
	@$(call antenna_gds,$*,$(FLOW_BUILD)/$(FLOW_PREFIX)$*/$(FLOW_RESULTS)/$*/6_final.gds,ovar_dlr); test $$status -eq 0

# One SRAM address pin with 600 um of Metal3 and no diode.
antenna-gds-fails: $(ANTENNA_DECK)
	$(PYTHON_EXE) tests/cases/antenna_damage.py $(SCRIPTS_BUILD)/antenna/damage.gds
	@$(call antenna_gds,damage,$(SCRIPTS_BUILD)/antenna/damage.gds,antenna_damage); test $$status -ne 0
	grep -q "^FAIL damage: gate at .* ratio 1[0-9][0-9][0-9].[0-9] from Metal3" $(SCRIPTS_BUILD)/antenna/damage.txt
