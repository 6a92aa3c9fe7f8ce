VIEWS ?= $(CURDIR)/build/views
VIEWS_TOP = $(CURDIR)/build/views_top
VIEWS_THREADS ?= 4
VIEWS_COMMITTED ?= views
VIEWS_VARIANTS = base narrow

.PHONY: views-top-base views-top-narrow views-top-eco_base views-top-eco_narrow views-top-spares_base views-top-spares_narrow views-top-fails views-top-supply-fails views-commit pin-table-base pin-table-narrow

# TOP-LEVEL CHECK OF THE VIEWS
# $(1) is the step, $(2) the output folder, $(3) the log's name and $(4) other settings.
views_top = mkdir -p $(2) && $(4) VIEWS_STEP=$(1) VIEWS_OUT=$(2) \
	openroad -exit -no_splash -threads $(VIEWS_THREADS) scripts/views_top.tcl > $(2)/$(3).log 2>&1; \
	status=$$?; grep -v "^\[INFO" $(2)/$(3).log; test $$status -eq 0

# TopVia2 is GDS layer 133 and TopMetal2 is 134 in the kit's layer map.
top_layers = import sys, klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	counts = {str(layout.get_info(i)): sum(1 for _ in top.begin_shapes_rec(i)) for i in layout.layer_indexes() if layout.get_info(i).layer in (133, 134)}; \
	print(('FAIL ' if counts else '') + '%s: shapes on TopVia2 and TopMetal2: %s' % (sys.argv[1], counts or 'none')); \
	sys.exit(1 if counts else 0)

# A SPEF pin that the netlist lacks makes the reader drop the wire beyond it
# (an antenna diode in series took 69 ps off host_tx_valid in r12), so the
# reference fails on those warnings.
reference = $(call views_top,reference,$(2),reference_$(3),VIEWS_DIR=$(1) VIEWS_CORNER=$(3)) && \
	if grep -qE "WARNING STA-16(48|50)" $(2)/reference_$(3).log; then \
	  echo "FAIL reference_$(3): sign-off's SPEF names pins or nets that $(1)/6_final.v lacks"; \
	  rm -f $(2)/reference_$(3).tsv; exit 1; \
	fi

$(VIEWS_TOP)/%/reference_slow.tsv: $(VIEWS)/%/6_final.v $(VIEWS)/%/slow_1p08V_125C.spef $(VIEWS)/%/func.sdc scripts/views_top.tcl
	@$(call reference,$(VIEWS)/$*,$(VIEWS_TOP)/$*,slow)

$(VIEWS_TOP)/%/reference_fast.tsv: $(VIEWS)/%/6_final.v $(VIEWS)/%/fast_1p32V_m40C.spef $(VIEWS)/%/func.sdc scripts/views_top.tcl
	@$(call reference,$(VIEWS)/$*,$(VIEWS_TOP)/$*,fast)

views-top-base views-top-narrow views-top-eco_base views-top-eco_narrow views-top-spares_base views-top-spares_narrow: views-top-%: $(VIEWS_TOP)/%/reference_slow.tsv $(VIEWS_TOP)/%/reference_fast.tsv
	@for corner in slow fast; do \
	  $(call views_top,view,$(VIEWS_TOP)/$*,view_$$corner,VIEWS_DIR=$(VIEWS)/$* VIEWS_CORNER=$$corner) || exit 1; \
	done
	@$(call views_top,compare,$(VIEWS_TOP)/$*,compare,VIEWS_DIR=$(VIEWS)/$*) || failed=1; \
	$(PYTHON_EXE) -c "$(top_layers)" $(VIEWS)/$*/6_final.gds > $(VIEWS_TOP)/$*/layers.log 2>&1 || failed=1; \
	cat $(VIEWS_TOP)/$*/layers.log; \
	$(call views_top,supply,$(VIEWS_TOP)/$*,supply,VIEWS_DIR=$(VIEWS)/$*) || failed=1; \
	test -z "$$failed"

# The base views with the fast Liberty view replaced by the slow one and one
# output's arcs 0.2 ns later, timed against the base sign-off figures, a GDS
# with a TopMetal2 line, and the flow's netlist, which lacks the diodes.
VIEWS_DAMAGE = $(VIEWS_TOP)/damage
views-top-fails: $(VIEWS_TOP)/base/reference_slow.tsv $(VIEWS_TOP)/base/reference_fast.tsv
	rm -rf $(VIEWS_DAMAGE)
	tclsh tests/cases/views_top_damage.tcl $(VIEWS)/base $(VIEWS_DAMAGE)
	@for corner in slow fast; do \
	  $(call views_top,view,$(VIEWS_DAMAGE),view_$$corner,VIEWS_DIR=$(VIEWS_DAMAGE) VIEWS_CORNER=$$corner) || exit 1; \
	done
	@$(call views_top,compare,$(VIEWS_DAMAGE),compare,VIEWS_DIR=$(VIEWS_DAMAGE) VIEWS_REFERENCE=$(VIEWS_TOP)/base); \
	test $$? -ne 0
	grep -qE "^FAIL host_tx_valid clock-to-output, latest at the slow corner: .* \+0\.[1-9][0-9]* ns apart" $(VIEWS_DAMAGE)/compare.log
	@for port in ring0_rx_ready "ring1_tx_data\[31\]" host_tx_valid host_rx_ready reg_out_valid "reg_out_data\[7\]"; do \
	  grep -q "^FAIL $$port: the fast view's clock-to-output .* is not below the slow view's" $(VIEWS_DAMAGE)/compare.log \
	  || { echo "missed: $$port fast against slow"; exit 1; }; \
	done
	$(PYTHON_EXE) tests/cases/views_top_damage.py $(VIEWS_DAMAGE)/topmetal2.gds
	@$(PYTHON_EXE) -c "$(top_layers)" $(VIEWS_DAMAGE)/topmetal2.gds > $(VIEWS_DAMAGE)/layers.log 2>&1; \
	status=$$?; cat $(VIEWS_DAMAGE)/layers.log; test $$status -ne 0
	grep -q "^FAIL .*134/0" $(VIEWS_DAMAGE)/layers.log
	rm -rf $(VIEWS_DAMAGE)/diodes && mkdir -p $(VIEWS_DAMAGE)/diodes
	for file in $(VIEWS)/base/*; do ln -s $$file $(VIEWS_DAMAGE)/diodes/; done
	ln -sf $(FLOW_BUILD)/base/$(FLOW_RESULTS)/base/6_final.v $(VIEWS_DAMAGE)/diodes/6_final.v
	@($(call reference,$(VIEWS_DAMAGE)/diodes,$(VIEWS_DAMAGE),slow)) > $(VIEWS_DAMAGE)/diodes.log; \
	status=$$?; tail -1 $(VIEWS_DAMAGE)/diodes.log; test $$status -ne 0
	grep -q "^FAIL reference_slow: sign-off's SPEF names pins or nets" $(VIEWS_DAMAGE)/diodes.log

# The base LEF with one VDD strap cut to its lowest 3 um and a VSS shape laid
# over another VDD strap, and the base LEF under stripes 4 um apart.
VIEWS_SUPPLY_DAMAGE = $(VIEWS_TOP)/supply_damage
views-top-supply-fails:
	rm -rf $(VIEWS_SUPPLY_DAMAGE)
	tclsh tests/cases/views_top_supply_damage.tcl $(VIEWS)/base $(VIEWS_SUPPLY_DAMAGE)
	@$(call views_top,supply,$(VIEWS_SUPPLY_DAMAGE),supply,VIEWS_DIR=$(VIEWS_SUPPLY_DAMAGE)); \
	test $$? -ne 0
	grep -qE "^VDD: [0-9]+ straps, [0-9]+ reached, 1 missed" $(VIEWS_SUPPLY_DAMAGE)/supply.log
	grep -qE "^FAIL VDD strap at x = [0-9.]+ um, y = [0-9.]+ to [0-9.]+ um, is reached by no TopVia2" $(VIEWS_SUPPLY_DAMAGE)/supply.log
	grep -qE "^FAIL VDD strap at x = [0-9.]+ um is reached by [0-9]+ TopVia2 of VSS" $(VIEWS_SUPPLY_DAMAGE)/supply.log
	grep -qE "^FAIL VSS strap at x = [0-9.]+ um is reached by [0-9]+ TopVia2 of VDD" $(VIEWS_SUPPLY_DAMAGE)/supply.log
	@$(call views_top,supply,$(VIEWS_SUPPLY_DAMAGE)/spacing,supply,VIEWS_DIR=$(VIEWS)/base VIEWS_STRIPES="10.0 4.0 100.0 30.0"); \
	test $$? -ne 0
	grep -qE "^FAIL TM2.bR: TopMetal2 lines at .* are 4.00 um apart" $(VIEWS_SUPPLY_DAMAGE)/spacing/supply.log

# COMMITTED VIEWS
# The LEF stays exactly as built, because sign-off's rebuilt check compares it
# word for word. A Liberty comment is no entry for that check, so each timing
# view gets a first line that names its origin.
views-commit:
	@for variant in $(VIEWS_VARIANTS); do \
	  mkdir -p $(VIEWS_COMMITTED)/$$variant && \
	  cp $(VIEWS)/$(FLOW_PREFIX)$$variant/ovar_dlr.lef $(VIEWS_COMMITTED)/$$variant/ovar_dlr.lef || exit 1; \
	  for corner in slow typ fast; do \
	    test -s $(VIEWS)/$(FLOW_PREFIX)$$variant/ovar_dlr_$$corner.lib || { echo "$(VIEWS)/$(FLOW_PREFIX)$$variant/ovar_dlr_$$corner.lib is missing"; exit 1; }; \
	    { echo "/* Generated by flow/views.tcl in make views-$$variant$(if $(FLOW_PREFIX), FLOW_PREFIX=$(FLOW_PREFIX)), copied by make views-commit. Do not edit. */"; \
	      cat $(VIEWS)/$(FLOW_PREFIX)$$variant/ovar_dlr_$$corner.lib; } > $(VIEWS_COMMITTED)/$$variant/ovar_dlr_$$corner.lib || exit 1; \
	  done; \
	  echo "$(VIEWS_COMMITTED)/$$variant: ovar_dlr.lef, ovar_dlr_slow.lib, ovar_dlr_typ.lib, ovar_dlr_fast.lib"; \
	done

# PIN TABLES
pin-table-base pin-table-narrow: pin-table-%:
	@mkdir -p build/pins
	@VIEWS_STEP=pins VIEWS_DIR=$(VIEWS)/$* VIEWS_OUT=build/pins VIEWS_PINS=doc/pins_$*.rst VIEWS_TARGET=$@ VIEWS_VARIANT=$* \
	openroad -exit -no_splash -threads 1 scripts/views_top.tcl > build/pins/$*.log 2>&1; \
	status=$$?; grep -v "^\[INFO" build/pins/$*.log; test $$status -eq 0
