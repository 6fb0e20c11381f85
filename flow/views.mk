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
VIEWS_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_supply.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc

.PHONY: views views-check views-check-faults clean-views

# Sizes and SHA-256 sums of every view, beside them
views: $(VIEWS_FILES) $(VIEWS)/block_ports_ss.txt
	cd $(VIEWS) && wc -c $(notdir $(VIEWS_FILES)) > sizes.txt && sha256sum $(notdir $(VIEWS_FILES)) > sha256sums.txt
	@grep . $(VIEWS)/*.time

# The GDS is the stage's own stream, copied.
$(VIEWS)/$(DESIGN).gds: $(VIEWS_FROM)/$(DESIGN).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_supply.v &: $(VIEWS_FROM)/$(DESIGN).odb flow/views.tcl $(SETUP)
	mkdir -p $(@D)
	$(VIEWS_ENV) $(TIME) -o $(@D)/layout.time $(VIEWS_OPENROAD) -log $(@D)/layout.log flow/views.tcl > /dev/null

# The timing models are written without driving cells, because the model's
# setup and hold arcs would otherwise include the driver's delay, which the
# parent adds again. The filter must remove exactly one line.
$(VIEWS)/timing_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	test `grep -c '^set_driving_cell' $<` -eq 1
	grep -v '^set_driving_cell' $< > $@

# One corner per session
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_DATABASE) $(VIEWS)/timing_model.sdc flow/views_liberty.tcl flow/report_stage.tcl $(SETUP)
	$(VIEWS_ENV) VIEWS_CORNER=$* $(TIME) -o $(@D)/liberty_$*.time $(VIEWS_OPENROAD) -log $(@D)/liberty_$*.log flow/views_liberty.tcl > /dev/null

# The kit's extraction rules have one corner, which sign-off and the flow
# read at SS, TT and FF alike. The stage's extraction is copied as the SS view,
# and the TT and FF views are links to it.
$(VIEWS)/$(DESIGN)_ss.spef: $(VIEWS_FROM)/$(DESIGN).spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_tt.spef $(VIEWS)/$(DESIGN)_ff.spef: $(VIEWS)/$(DESIGN)_ss.spef
	ln -f $< $@

$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# The block's own slack at each port at SS, which the check compares the SS model with
$(VIEWS)/block_ports_ss.txt: $(VIEWS_DATABASE) constraints/func.sdc flow/views_ports.tcl flow/report_stage.tcl $(SETUP)
	mkdir -p $(@D)
	$(VIEWS_ENV) $(TIME) -o $(@D)/ports.time $(VIEWS_OPENROAD) -log $(@D)/ports.log flow/views_ports.tcl > /dev/null

# LEF pins against the netlist's ports and the planned edges, and a top
# level with the SS model against the block's own port slack (OpenSTA)
views-check: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/block_ports_ss.txt \
  scripts/check_views.tcl constraints/func.sdc $(SETUP)
	VIEWS_DIR=$(VIEWS) $(TIME) -o $(VIEWS)/check.time sta -no_init -no_splash -exit scripts/check_views.tcl \
	  > $(VIEWS)/check.log 2>&1; status=$$?; grep "^check:\|^report:\|^views check" $(VIEWS)/check.log; exit $$status

# The check on three broken views, each of which must fail it at the named
# check: window_valid moved to the south edge, the LEF without hresp, and the
# FF model given as the SS one.
VIEWS_FAULTS := $(VIEWS)/faults
views-check-faults: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib \
  $(VIEWS)/block_ports_ss.txt scripts/check_views.tcl
	mkdir -p $(VIEWS_FAULTS)
	awk '/^  PIN window_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$5 = $$5 - $$3; $$3 = 0; pin = 0 } { print }' \
	  $(VIEWS)/$(DESIGN).lef > $(VIEWS_FAULTS)/moved_pin.lef
	awk '/^  PIN hresp$$/ { skip = 1 } !skip { print } /^  END hresp$$/ { skip = 0 }' \
	  $(VIEWS)/$(DESIGN).lef > $(VIEWS_FAULTS)/missing_pin.lef
	status=0; \
	for fault in moved_pin:lef_edges missing_pin:lef_pins fast_model:model_timing; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; \
	  case $$name in \
	    fast_model) broken="VIEWS_MODEL=$(VIEWS)/$(DESIGN)_ff.lib" ;; \
	    *) broken="VIEWS_LEF=$(VIEWS_FAULTS)/$$name.lef" ;; \
	  esac; \
	  env $$broken VIEWS_DIR=$(VIEWS) VIEWS_CHECK_DIR=$(VIEWS_FAULTS)/$$name \
	    sta -no_init -no_splash -exit scripts/check_views.tcl > $(VIEWS_FAULTS)/$$name.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^check: $$expected FAIL" $(VIEWS_FAULTS)/$$name.log; then \
	    echo "$$name: the check fails, as it must"; grep "FAIL" $(VIEWS_FAULTS)/$$name.log; \
	  else \
	    echo "$$name: the check does not fail at $$expected"; status=1; \
	  fi; \
	done; \
	exit $$status

clean-views:
	rm -rf $(VIEWS)

# Both sign-off configurations hold the committed views to the ones built
# here ([[rebuilt]] in signoff/fragaria_mmvd.views.toml).
signoff signoff-leakage: views
