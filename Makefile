SIGNOFF_CONFIG = signoff/ovar_dlr.toml

include flow/flow.mk
include scripts/scripts.mk
include scripts/views.mk

.PHONY: ci function early model model-faults signoff signoff-base signoff-narrow layout-base layout-narrow \
	signoff-runs antenna-stages antenna-stage-base antenna-stage-narrow \
	release release-base release-narrow views-checks final-views final-views-base final-views-narrow clean

# CI: the function checks beside the flow through global placement
ci:
	$(MAKE) -k -j2 function place-check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) reset-xcheck reset-xcheck-fails

place-check: check-constraints-matched
	$(MAKE) early check-floorplan check-floorplan-fails

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/base/$(FLOW_RESULTS)/base/3_place.odb --out build/signoff/early

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model

model-faults:
	$(MAKE) -C model model-faults

clean:
	rm -rf build/signoff build/flow build/stamps build/views build/views_top build/scripts

# SIGN-OFF (outside CI)
# Both outlines from synthesis to GDS, then ECO rounds on sign-off's
# extraction until its figures stop improving, a round for clock leaves near
# the slew limit and a last round for a layout that still misses setup
# (flow/eco_fix.sh). The full sign-off runs once both layouts are final,
# because the narrow revision is compared with the base's final layout. The
# own scripts run whatever the verdict, and the target then fails with the
# sign-off run that failed. Last come the release bars and the views check at
# a top.
#
# Each stage keeps its databases and a stamp of its inputs' content
# (flow/stage.sh), so make signoff started again continues from the last
# finished stage. A clean run is make clean, then make signoff.
FINAL_STAGE = TREE_STAGE=6_final SCAN_STAGE=6_final UTIL_STAGE=6_final PINS_STAGE=6_final
SIGNOFF_base = signoff/ovar_dlr.toml
SIGNOFF_narrow = signoff/ovar_dlr_narrow.toml

signoff:
	flow/stage.sh synth "" "$(SYNTH_INPUTS)" $(MAKE) synth-fresh
	$(MAKE) $(SRAM_LIBS)
	$(MAKE) -k -j2 layout-base layout-narrow
	$(MAKE) -k -j2 signoff-runs antenna-stages; status=$$?; \
	$(MAKE) -k scripts-checks scripts-fails $(FINAL_STAGE) || status=1; \
	$(MAKE) release || status=1; exit $$status

# Sign-off runs go one at a time, the GDS antenna checks side by side with them.
# The -j1 is needed: without it this make shares the caller's -j2 and starts
# both runs at once.
signoff-runs:
	$(MAKE) -k -j1 signoff-base signoff-narrow

antenna-stages:
	$(MAKE) -k -j2 antenna-stage-base antenna-stage-narrow

antenna-stage-base antenna-stage-narrow: antenna-stage-%:
	flow/stage.sh antenna-$* gds-$* "scripts/antenna_gds.py scripts/scripts.mk" $(MAKE) antenna-gds-$*

# One stage a line, so that a failed stage stops the outline, whatever -j and -k.
layout-base layout-narrow: layout-%:
	flow/stage.sh place-$* synth "$(PLACE_INPUTS)" $(MAKE) place-fresh-$*
	flow/stage.sh cts-$* place-$* "$(CTS_INPUTS)" $(MAKE) cts-$*
	flow/stage.sh grt-$* cts-$* "$(GRT_INPUTS)" $(MAKE) grt-$*
	flow/stage.sh route-$* grt-$* "" $(MAKE) route-$*
	flow/stage.sh finish-$* route-$* "" $(MAKE) finish-stage-$*
	flow/stage.sh eco-rounds-$* finish-$* "$(ECO_INPUTS)" $(MAKE) eco-rounds-stage-$*
	flow/stage.sh eco-clock-$* eco-rounds-$* "$(CLOCK_INPUTS)" $(MAKE) eco-clock-stage-$*
	flow/stage.sh eco-fix-$* eco-clock-$* "$(FIX_INPUTS)" $(MAKE) eco-fix-stage-$*
	flow/stage.sh gds-$* eco-fix-$* "" $(MAKE) gds-$*

# The views are built first, so that sign-off compares them with the
# committed ones. After a change of layout, make final-views builds both
# layouts and their views, and make views-commit copies the views into the
# tree, ahead of make signoff. The narrow revision's pins are compared with
# the base's final layout.
final-views:
	$(MAKE) -k -j2 layout-base layout-narrow
	$(MAKE) -k -j2 final-views-base final-views-narrow

final-views-base final-views-narrow: final-views-%:
	flow/stage.sh views-$* gds-$* "$(VIEWS_INPUTS)" $(MAKE) views-$*

signoff-base signoff-narrow: signoff-%: final-views-%
	flow/stage.sh signoff-$* "views-$* gds-base" "$(SIGNOFF_INPUTS) views/$*/*" \
	  signoff run $(SIGNOFF_$*) -D variant=$* --record --out build/signoff/$*

# RELEASE
# Both configurations again with --release after their --record runs, then
# the views check at a top on both outlines' views. Sign-off runs go one at a
# time: with its DRC running, one run holds up to 9 GB in its own process and
# about 13 GB in its DRC processes, and in r16 two runs side by side ran the
# machine out of its 47 GB, which killed the narrow run.
release:
	$(MAKE) -k release-base release-narrow; status=$$?; \
	$(MAKE) views-checks || status=1; exit $$status

release-base release-narrow: release-%:
	flow/stage.sh release-$* signoff-$* "" \
	  signoff run $(SIGNOFF_$*) -D variant=$* --release --out build/signoff/$*_release

VIEWS_TOP_INPUTS = scripts/views_top.tcl scripts/views.mk tests/cases/views_top_damage.tcl \
	tests/cases/views_top_damage.py tests/cases/views_top_supply_damage.tcl

views-checks:
	flow/stage.sh views-top "views-base views-narrow" "$(VIEWS_TOP_INPUTS)" \
	  $(MAKE) -k views-top-base views-top-narrow views-top-fails views-top-supply-fails
