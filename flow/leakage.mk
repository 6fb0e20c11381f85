# Leakage recovery on the closed database, and its report; included by the Makefile after flow/backend.mk

# The closed database and its extraction come from the ECO stage.
# LEAKAGE_FROM=build/final points the stage at the routed block instead;
# nothing is written there.
LEAKAGE_FROM ?= $(BUILD)/eco
LEAKAGE := $(BUILD)/leakage/$(DESIGN).odb
LEAKAGE_FILES := $(foreach ext,def v spef gds,$(BUILD)/leakage/$(DESIGN).$(ext)) $(BUILD)/leakage/$(DESIGN)_supplies.v

# Four threads, pinned so that runs repeat
LEAKAGE_OPENROAD := openroad -no_init -no_splash -exit -threads 4
LEAKAGE_ENV = THREADS=4 BUILD_DIR=$(BUILD) LEAKAGE_FROM=$(LEAKAGE_FROM) LEAKAGE_DIR=$(BUILD)/leakage

.PHONY: leakage leakage-report clean-leakage

leakage: $(LEAKAGE)

# The stage writes its netlists, extraction and GDS beside the database (a
# grouped target). The swaps are made in the functional mode, then checked in the shift
# mode in a session of its own. The database is written last, and removed
# again when the shift check fails, so that make never takes a failed run
# for a finished one.
$(LEAKAGE) $(LEAKAGE_FILES) &: $(LEAKAGE_FROM)/$(DESIGN).odb $(call stamp,$(LEAKAGE),flow/leakage.tcl flow/report_stage.tcl \
  constraints/func.sdc constraints/shift.sdc $(SETUP))
	mkdir -p $(@D)
	rm -f $(LEAKAGE)
	$(LEAKAGE_ENV) $(TIME) -o $(@D)/leakage.time $(LEAKAGE_OPENROAD) -log $(@D)/leakage.log \
	  flow/leakage.tcl > /dev/null || { rm -f $(LEAKAGE); grep "leakage:" $(@D)/leakage.log; exit 1; }
	$(LEAKAGE_ENV) LEAKAGE_MODE=shift $(TIME) -o $(@D)/shift.time $(LEAKAGE_OPENROAD) -log $(@D)/shift.log \
	  flow/leakage.tcl > /dev/null || { rm -f $(LEAKAGE); grep "leakage:" $(@D)/shift.log; exit 1; }
	@cat $(@D)/leakage.time $(@D)/shift.time
	@cat $(@D)/reports/summary.txt $(@D)/reports/summary_shift.txt

# Flavour shares and TT leakage of the closed and the recovered database,
# set beside the power of each sign-off run that judged one of them.
# LEAKAGE_SIGNOFF names other sign-off output folders.
LEAKAGE_SIGNOFF ?= $(patsubst %/power/instances.tsv,%,$(wildcard $(BUILD)/signoff/*/power/instances.tsv))

leakage-report: $(LEAKAGE)
	LEAKAGE_BEFORE=$(LEAKAGE_FROM)/$(DESIGN).odb LEAKAGE_AFTER=$(LEAKAGE) LEAKAGE_SIGNOFF="$(LEAKAGE_SIGNOFF)" \
	  $(LEAKAGE_OPENROAD) scripts/leakage_report.tcl > $(BUILD)/leakage/report.txt; \
	  status=$$?; grep "^leakage-report" $(BUILD)/leakage/report.txt; exit $$status

clean-leakage:
	rm -rf $(BUILD)/leakage
