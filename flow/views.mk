# Hand-off views of the routed block; included by the Makefile

# The views come from the database of the leakage-recovery ECO unless
# VIEWS_FROM names another routed stage's folder.
VIEWS_FROM ?= $(BUILD)/leakage
VIEWS := $(BUILD)/views
VIEWS_THREADS := 2
VIEWS_ENV = THREADS=$(VIEWS_THREADS) VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS)
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_DATABASE := $(VIEWS_FROM)/$(DESIGN).odb $(VIEWS_FROM)/$(DESIGN).spef

VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_CASES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_MODELS := $(foreach case,$(VIEWS_CASES),$(VIEWS)/$(DESIGN)_$(case)_late.lib $(VIEWS)/$(DESIGN)_$(case)_early.lib)
VIEWS_SDCS := $(foreach case,$(VIEWS_CASES),$(VIEWS)/$(DESIGN)_$(case).sdc)
VIEWS_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_supply.v \
  $(VIEWS_MODELS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) $(VIEWS_SDCS)
VIEWS_OWN_PORTS := $(foreach case,$(VIEWS_CASES),$(VIEWS)/block_ports_$(case).txt)
VIEWS_SDC_PORTS := $(foreach case,$(VIEWS_CASES),$(VIEWS)/view_ports_$(case).txt)

# mode and corner of a case such as func_ss
case_mode = $(word 1,$(subst _, ,$(1)))
case_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: views views-check views-check-faults clean-views

# Sizes and SHA-256 sums of every view, beside them
views: $(VIEWS_FILES)
	cd $(VIEWS) && wc -c $(notdir $(VIEWS_FILES)) > sizes.txt && sha256sum $(notdir $(VIEWS_FILES)) > sha256sums.txt
	@grep . $(VIEWS)/*.time

# The GDS is the stage's own stream, copied.
$(VIEWS)/$(DESIGN).gds: $(VIEWS_FROM)/$(DESIGN).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_supply.v &: $(VIEWS_FROM)/$(DESIGN).odb flow/views.tcl $(SETUP)
	mkdir -p $(@D)
	$(VIEWS_ENV) $(TIME) -o $(@D)/layout.time $(VIEWS_OPENROAD) -log $(@D)/layout.log flow/views.tcl > /dev/null

# The late and the early model of one mode at one corner, in a session of
# their own: with several corners loaded, the early arcs would take the
# slow corner's delays.
$(VIEWS)/$(DESIGN)_%_late.lib $(VIEWS)/$(DESIGN)_%_early.lib: $(VIEWS_DATABASE) constraints/func.sdc constraints/shift.sdc \
  flow/views_model.tcl flow/views_timing.tcl flow/report_stage.tcl $(SETUP)
	mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*) \
	  $(TIME) -o $(@D)/model_$*.time $(VIEWS_OPENROAD) -log $(@D)/model_$*.log flow/views_model.tcl > /dev/null

# The kit's extraction rules have one corner, which sign-off and the flow
# read at SS, TT and FF alike. The stage's extraction is copied as the SS view,
# and the TT and FF views are links to it.
$(VIEWS)/$(DESIGN)_ss.spef: $(VIEWS_FROM)/$(DESIGN).spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_tt.spef $(VIEWS)/$(DESIGN)_ff.spef: $(VIEWS)/$(DESIGN)_ss.spef
	ln -f $< $@

# The block's own slack at each port in one mode at one corner, which the
# check compares the models and the constraint views with
$(VIEWS)/block_ports_%.txt: $(VIEWS_DATABASE) constraints/func.sdc constraints/shift.sdc flow/views_ports.tcl \
  flow/views_timing.tcl flow/report_stage.tcl $(SETUP)
	mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*) \
	  $(TIME) -o $(@D)/ports_$*.time $(VIEWS_OPENROAD) -log $(@D)/ports_$*.log flow/views_ports.tcl > /dev/null

# The constraint view of a mode at a corner names the reference registers
# that the block's own constraints chose there.
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/block_ports_%.txt constraints/func.sdc constraints/shift.sdc flow/views_sdc.tcl
	tclsh flow/views_sdc.tcl $(call case_mode,$*) $(call case_corner,$*) $(VIEWS)

# The same slack, read with the constraint view in place of the block's own
$(VIEWS)/view_ports_%.txt: $(VIEWS)/$(DESIGN)_%.sdc $(VIEWS_DATABASE) flow/views_ports.tcl flow/views_timing.tcl flow/report_stage.tcl $(SETUP)
	$(VIEWS_ENV) VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*) \
	  VIEWS_SDC=$(VIEWS)/$(DESIGN)_$*.sdc VIEWS_PORTS=$@ \
	  $(TIME) -o $(@D)/view_ports_$*.time $(VIEWS_OPENROAD) -log $(@D)/view_ports_$*.log flow/views_ports.tcl > /dev/null

# LEF pins against the netlist's ports and the planned edges; each mode's
# models at each corner in a top level against the block's own port slack;
# each constraint view alone and against the block's own slack (OpenSTA,
# a session for each). Every part runs; the target fails if any fails.
VIEWS_CHECK = VIEWS_DIR=$(VIEWS) sta -no_init -no_splash -exit scripts/check_views.tcl
VIEWS_CHECKED := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS_MODELS) $(VIEWS_OWN_PORTS) $(VIEWS_SDC_PORTS) \
  $(VIEWS_SDCS) scripts/check_views.tcl constraints/func.sdc constraints/shift.sdc $(SETUP)
views-check: $(VIEWS_CHECKED)
	mkdir -p $(VIEWS)/check
	status=0; \
	VIEWS_PART=layout $(VIEWS_CHECK) > $(VIEWS)/check/layout.log 2>&1 || status=1; \
	for case in $(VIEWS_CASES); do \
	  VIEWS_PART=model VIEWS_MODE=$${case%_*} VIEWS_CORNER=$${case#*_} $(VIEWS_CHECK) \
	    > $(VIEWS)/check/model_$$case.log 2>&1 || status=1; \
	done; \
	for mode in $(VIEWS_MODES); do \
	  VIEWS_PART=constraints VIEWS_MODE=$$mode $(VIEWS_CHECK) > $(VIEWS)/check/constraints_$$mode.log 2>&1 || status=1; \
	done; \
	grep -h "^check:\|^report:\|^views check\|^Error" $(VIEWS)/check/layout.log \
	  $(foreach case,$(VIEWS_CASES),$(VIEWS)/check/model_$(case).log) \
	  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/check/constraints_$(mode).log); \
	test `grep -h "^views check (.*): all passed" $(VIEWS)/check/*.log | wc -l` -eq 9 || status=1; \
	exit $$status

# The check on broken views made from the delivered ones (views/), each of
# which must fail it at the named check and name what was broken: a model
# 5 ps optimistic at one input, an early model with one output's late arcs,
# a constraint view that sources an outside file, window_valid moved to the
# south edge, the LEF without hresp, and the FF models given as the SS ones.
# The delivered views must first pass the same parts unbroken.
VIEWS_FAULTS := $(VIEWS)/faults
VIEWS_FAULT_LIST := optimistic_input:model:func_ss:model_timing early_arc_late:model:func_ff:model_timing \
  outside_file:constraints:func:sdc_alone_ss moved_pin:layout:-:lef_edges missing_pin:layout:-:lef_pins \
  fast_model:model:func_ss:model_timing
views-check-faults: $(VIEWS_CHECKED) tests/faults/break_views.tcl
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)
	status=0; \
	for control in layout:- model:func_ss model:func_ff constraints:func; do \
	  set -- `echo $$control | tr : ' '`; part=$$1; case=$$2; \
	  name=control_$${part}_$$case; \
	  VIEWS_LEF=views/$(DESIGN).lef VIEWS_LATE=views/$(DESIGN)_$${case}_late.lib \
	    VIEWS_EARLY=views/$(DESIGN)_$${case}_early.lib VIEWS_SDC=views/$(DESIGN)_$${case}_ss.sdc \
	    VIEWS_SDC_DIR=views VIEWS_PART=$$part VIEWS_MODE=$${case%_*} VIEWS_CORNER=$${case#*_} \
	    VIEWS_CHECK_DIR=$(VIEWS_FAULTS)/$$name $(VIEWS_CHECK) > $(VIEWS_FAULTS)/$$name.log 2>&1 \
	    && echo "$$name: the delivered views pass" \
	    || { echo "$$name: the delivered views do not pass"; grep "FAIL\|^Error" $(VIEWS_FAULTS)/$$name.log; status=1; }; \
	done; \
	tclsh tests/faults/break_views.tcl views $(VIEWS_FAULTS)/control_model_func_ss $(VIEWS_FAULTS) || status=1; \
	for fault in $(VIEWS_FAULT_LIST); do \
	  set -- `echo $$fault | tr : ' '`; name=$$1; part=$$2; case=$$3; expected=$$4; \
	  test -f $(VIEWS_FAULTS)/$$name.env || { echo "$$name: not built"; status=1; continue; }; \
	  says=`sed -n 2p $(VIEWS_FAULTS)/$$name.env`; \
	  env `sed -n 1p $(VIEWS_FAULTS)/$$name.env` VIEWS_PART=$$part VIEWS_MODE=$${case%_*} VIEWS_CORNER=$${case#*_} \
	    VIEWS_CHECK_DIR=$(VIEWS_FAULTS)/$$name $(VIEWS_CHECK) > $(VIEWS_FAULTS)/$$name.log 2>&1; \
	  if [ $$? -ne 0 ] && grep "^check: $$expected FAIL" $(VIEWS_FAULTS)/$$name.log | grep -qF -- "$$says"; then \
	    echo "$$name: the check fails, as it must"; grep "FAIL" $(VIEWS_FAULTS)/$$name.log; \
	  else \
	    echo "$$name: the check does not fail at $$expected naming '$$says'"; status=1; \
	  fi; \
	done; \
	exit $$status

clean-views:
	rm -rf $(VIEWS)

# Both sign-off configurations hold the committed views to the ones built
# here ([[rebuilt]] in signoff/fragaria_mmvd.views.toml).
signoff signoff-leakage: views
