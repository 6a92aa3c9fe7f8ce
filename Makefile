SIGNOFF_CONFIG = signoff/ovar_dlr.toml

include flow/flow.mk
include scripts/scripts.mk

.PHONY: ci function early model model-faults signoff clean

# CI: the function checks beside the flow through global placement
ci:
	$(MAKE) -k -j2 function place-check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function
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
	rm -rf build/signoff build/flow
