DESIGN := fragaria_mmvd
export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8

BUILD := build
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys
TIME := /usr/bin/time -f "%e s, %M KB"

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETUP := flow/setup.tcl

SYNTH := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/floorplan.odb
GRID := $(BUILD)/floorplan/$(DESIGN).odb
PLACE := $(BUILD)/place/$(DESIGN).odb
PLACE_CHECK := $(BUILD)/place/check.txt

# Each stage depends on the database of the stage before it and on a stamp
# beside its output, which holds the hashes of the stage's own inputs and is
# rewritten only when one of them changes (flow/stamps.py).
stamp = $(eval STAGES += --stage $(1) $(2))$(dir $(1)).$(notdir $(1)).inputs

# FILE:KEY hashes only that key of a JSON file: synthesis reads the file list
# of design.json, and a change to its bench settings must not rerun the flow.

.PHONY: synth floorplan place clean-place clean-floorplan clean-synth

synth: $(SYNTH)
floorplan: $(GRID)
place: $(PLACE) $(PLACE_CHECK)

# Each step logs to its folder and records its run time beside the log.
$(SYNTH): $(call stamp,$(SYNTH),$(RTL) design.json:files flow/synth.tcl $(SETUP))
	mkdir -p $(@D)
	$(TIME) -o $(@D)/synth.time $(YOSYS) -q -c flow/synth.tcl -l $(@D)/synth.log
	@cat $(@D)/synth.time

$(FLOORPLAN): $(SYNTH) $(call stamp,$(FLOORPLAN),flow/floorplan.tcl flow/scan.tcl $(SETUP))
	mkdir -p $(@D)
	$(TIME) -o $(@D)/floorplan.time $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null
	@cat $(@D)/floorplan.time

$(GRID): $(FLOORPLAN) $(call stamp,$(GRID),flow/pdn.tcl $(SETUP))
	$(TIME) -o $(@D)/pdn.time $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl > /dev/null
	@cat $(@D)/pdn.time

$(PLACE) $(PLACE:.odb=.def) $(PLACE:.odb=.v) &: $(GRID) $(call stamp,$(PLACE),flow/place.tcl flow/scan.tcl flow/report_place.tcl flow/layout_image.py \
  constraints/func.sdc $(SETUP))
	mkdir -p $(@D)
	$(TIME) -o $(@D)/place.time $(OPENROAD) -log $(@D)/place.log flow/place.tcl > /dev/null
	@cat $(@D)/place.time
	@cat $(@D)/reports/summary.txt

# The placed design against the functional sign-off SDC and both modes as the
# flow reads them. Shift is checked with the test controls free, because
# OpenSTA passes no clock through a clock gate whose SE is held at 1.
$(PLACE_CHECK): $(PLACE) $(call stamp,$(PLACE_CHECK),scripts/check_place.tcl flow/scan.tcl constraints/func.sdc \
  constraints/shift.sdc $(SETUP))
	rm -f $@
	CHECK_SDC=constraints/func.sdc CHECK_FREE=0 $(TIME) -o $(@D)/check_func.time $(OPENROAD) -log $(@D)/check_func.log scripts/check_place.tcl > /dev/null
	CHECK_SDC=constraints/func.sdc CHECK_FREE=1 $(TIME) -o $(@D)/check_flow.time $(OPENROAD) -log $(@D)/check_flow.log scripts/check_place.tcl > /dev/null
	CHECK_SDC=constraints/shift.sdc CHECK_FREE=1 $(TIME) -o $(@D)/check_shift.time $(OPENROAD) -log $(@D)/check_shift.log scripts/check_place.tcl > /dev/null
	grep -h "^check:" $(@D)/check_func.log $(@D)/check_flow.log $(@D)/check_shift.log > $@
	@cat $@

include flow/backend.mk
include flow/ci.mk
include flow/leakage.mk
include flow/views.mk
include flow/image.mk

# Feed points of the drop analysis, from the grid. The file is committed,
# and the sign-off configuration includes it.
signoff/power_sources.toml: $(GRID) scripts/power_sources.tcl
	$(OPENROAD) -log $(BUILD)/floorplan/power_sources.log scripts/power_sources.tcl > /dev/null

# Stamps are brought up to date while make reads its files, before it
# compares any dates, so that make -n shows exactly what would run.
ifneq ($(shell python3 flow/stamps.py update $(STAGES) && echo ok),ok)
$(error flow/stamps.py could not update the stage stamps)
endif

# Once, on a build restored under a fresh checkout of the commit that made it:
# each stage whose output is there and whose inputs have not changed since
# its first stamp counts as made from them.
.PHONY: stamps-adopt
stamps-adopt:
	@python3 flow/stamps.py adopt $(STAGES)

clean-place:
	rm -rf $(BUILD)/place

clean-floorplan: clean-place
	rm -rf $(BUILD)/floorplan

clean-synth: clean-floorplan
	rm -rf $(BUILD)/synth
