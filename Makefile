SIGNOFF_CONFIG = signoff/ovar_dlr.toml

include flow/flow.mk
include scripts/scripts.mk
include scripts/views.mk
include eco/eco.mk
include spares/spares.mk
include spares/reports.mk

.PHONY: ci function early model model-faults signoff signoff-base signoff-narrow layout-base layout-narrow clean

# CI: the function checks of 1.0 and of the 1.1 patched copy beside the flow
# through global placement
ci:
	$(MAKE) -k -j3 function eco-function place-check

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
	rm -rf build/signoff build/flow build/stamps build/views build/views_top build/scripts build/eco build/spares

# SIGN-OFF (outside CI)
# Release 1.0, then the 1.1 ECO on its final layouts (eco/eco.mk), the 1.2
# spare cells on those (spares/spares.mk), and last the release bars and the
# views check at a top for all three.
# Both outlines from synthesis to GDS, then ECO rounds on sign-off's
# extraction until its figures stop improving. The full sign-off runs once both
# layouts are final, because the narrow revision is compared with the base's
# final layout. The own scripts run whatever the verdict, and the target then
# fails with the sign-off run that failed.
#
# Each stage keeps its databases and a stamp of its inputs' content
# (flow/stage.sh), so make signoff started again continues from the last
# finished stage. A clean run is make clean, then make signoff.
FINAL_STAGE = TREE_STAGE=6_final SCAN_STAGE=6_final UTIL_STAGE=6_final PINS_STAGE=6_final
SIGNOFF_base = signoff/ovar_dlr.toml
SIGNOFF_narrow = signoff/ovar_dlr_narrow.toml

signoff:
	flow/stage.sh synth "" "$(SYNTH_INPUTS)" $(MAKE) synth-fresh
	$(MAKE) -k -j2 layout-base layout-narrow
	$(MAKE) -k -j2 signoff-base signoff-narrow; status=$$?; \
	$(MAKE) -k scripts-checks scripts-fails $(FINAL_STAGE) || status=1; \
	$(MAKE) signoff-1.1 || status=1; \
	$(MAKE) signoff-1.2 || status=1; \
	$(MAKE) release || status=1; exit $$status

# One stage a line, so that a failed stage stops the outline, whatever -j and -k.
layout-base layout-narrow: layout-%:
	flow/stage.sh place-$* synth "$(PLACE_INPUTS)" $(MAKE) place-fresh-$*
	flow/stage.sh cts-$* place-$* "$(CTS_INPUTS)" $(MAKE) cts-$*
	flow/stage.sh grt-$* cts-$* "$(GRT_INPUTS)" $(MAKE) grt-$*
	flow/stage.sh route-$* grt-$* "" $(MAKE) route-$*
	flow/stage.sh finish-$* route-$* "" $(MAKE) finish-stage-$*
	flow/stage.sh eco-rounds-$* finish-$* "$(ECO_INPUTS)" $(MAKE) eco-rounds-stage-$*
	flow/stage.sh eco-clock-$* eco-rounds-$* "$(CLOCK_INPUTS)" $(MAKE) eco-clock-stage-$*
	flow/stage.sh gds-$* eco-clock-$* "" $(MAKE) gds-$*

# The views are built first, so that sign-off compares them with the
# committed ones (make views-commit after a change of layout). The narrow
# revision's pins are compared with the base's final layout.
signoff-base signoff-narrow: signoff-%:
	flow/stage.sh views-$* gds-$* "$(VIEWS_INPUTS)" $(MAKE) views-$*
	flow/stage.sh signoff-$* "views-$* gds-base" "$(SIGNOFF_INPUTS) views/$*/*" \
	  signoff run $(SIGNOFF_$*) -D variant=$* --record --out build/signoff/$*
