# SPARE REPORTS
# The readiness is timed on sign-off's extraction of the 1.2 layout.
SPARES_REPORTS = $(CURDIR)/build/spares
SPARES_ODB_base ?= $(call spares_results,base)/6_final.odb
SPARES_ODB_narrow ?= $(call spares_results,narrow)/6_final.odb
SPARES_SPEF_DIR_base ?= $(CURDIR)/build/signoff/spares_base-views/parasitics
SPARES_SPEF_DIR_narrow ?= $(CURDIR)/build/signoff/spares_narrow-views/parasitics
SPARES_ODB_untouched ?= $(call eco_results,base)/6_final.odb

# $(1) is the script, $(2) its log and $(3) its settings.
spares_report = mkdir -p $(dir $(2)) && \
	$(3) openroad -exit -no_splash -threads 2 spares/$(1).tcl > $(2) 2>&1; \
	status=$$?; grep -v "^\[INFO" $(2)

.PHONY: spare-table-base spare-table-narrow spare-readiness-base spare-readiness-narrow spare-table-fails spare-readiness-fails spare-table-commit

spare-table-base spare-table-narrow: spare-table-%:
	@$(call spares_report,table,$(SPARES_REPORTS)/$*/table.log,SPARES_ODB=$(SPARES_ODB_$*) SPARES_TABLE=$(SPARES_REPORTS)/$*/spares.csv); \
	test $$status -eq 0

spare-readiness-base spare-readiness-narrow: spare-readiness-%:
	@$(call spares_report,readiness,$(SPARES_REPORTS)/$*/readiness.log,SPARES_ODB=$(SPARES_ODB_$*) \
	  SPARES_SPEF_DIR=$(SPARES_SPEF_DIR_$*) SPARES_REPORT=$(SPARES_REPORTS)/$*/readiness.txt); \
	test $$status -eq 0

# The 1.1 layout has no spare cells.
spare-table-fails:
	rm -f $(SPARES_REPORTS)/fails/spares.csv
	@$(call spares_report,table,$(SPARES_REPORTS)/fails/table.log,SPARES_ODB=$(SPARES_ODB_untouched) SPARES_TABLE=$(SPARES_REPORTS)/fails/spares.csv); \
	test $$status -ne 0
	grep -q "^FAIL the database holds no spare cells$$" $(SPARES_REPORTS)/fails/table.log
	test ! -f $(SPARES_REPORTS)/fails/spares.csv

# The tables that the integration notes cite, after a change of layout.
spare-table-commit:
	for variant in base narrow; do cp $(SPARES_REPORTS)/$$variant/spares.csv views/1.2/$$variant/spares.csv || exit 1; done

spare-readiness-fails:
	@$(call spares_report,readiness,$(SPARES_REPORTS)/fails/readiness.log,SPARES_ODB=$(SPARES_ODB_untouched) \
	  SPARES_SPEF_DIR=$(CURDIR)/build/signoff/eco_base-views/parasitics SPARES_REPORT=$(SPARES_REPORTS)/fails/readiness.txt); \
	test $$status -ne 0
	grep -q "^FAIL the database holds no spare cells$$" $(SPARES_REPORTS)/fails/readiness.log
