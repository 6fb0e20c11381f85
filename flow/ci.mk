# Continuous integration and sign-off targets; included by the Makefile

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# The own checks of the routed design read the netlist, database and
# extraction beside the database that the sign-off configuration names
# (build/final, later build/eco). They build nothing, as sign-off doesn't.
SIGNED_DB := $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["odb"])' $(SIGNOFF_CONFIG))
SIGNED := $(patsubst %/,%,$(dir $(SIGNED_DB)))

.PHONY: ci ci-function ci-layout ci-rules scan-check test signoff bound vt

# The README's test command. The function checks and the placed flow run side by side.
ci: ci-rules
	$(MAKE) -j 2 ci-function ci-layout

# Dry run of both sign-off targets from an empty build folder: a copy of the
# checkout's tracked files (every file outside a git work tree), without
# build/, in which make -n fails on any
# file that a rule needs and no rule makes. It runs no stage.
RULES_DIR := $(BUILD)/ci_rules
ci-rules:
	rm -rf $(RULES_DIR)
	mkdir -p $(RULES_DIR)/tree
	if git -c safe.directory='*' rev-parse --is-inside-work-tree > /dev/null 2>&1; then \
	  git -c safe.directory='*' ls-files | grep -v '^build$$' | tar -c -T -; \
	else \
	  tar -c --exclude=./build --exclude=./.git .; \
	fi | tar -x -C $(RULES_DIR)/tree
	test ! -e $(RULES_DIR)/tree/build
	$(MAKE) -C $(RULES_DIR)/tree -n signoff signoff-leakage > $(RULES_DIR)/dry_run.txt 2>&1 \
	  || { tail -3 $(RULES_DIR)/dry_run.txt; echo "ci-rules: FAIL, see $(RULES_DIR)/dry_run.txt"; exit 1; }
	@echo "ci-rules: PASS, `grep -c '^' $(RULES_DIR)/dry_run.txt` lines of make -n from an empty build folder"

test: ci

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_function

ci-layout: $(PLACE) $(PLACE_CHECK) scan-check vt
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE) -j 4 --out $(BUILD)/signoff/ci_early

# Shift mode with the sign-off constraints: every scan flop clocked, every SI pin timed.
# CHECK_DB names another database, such as the routed or the ECO one.
scan-check: $(PLACE)
	$(OPENROAD) -log $(BUILD)/place/check_scan_clocks.log scripts/check_scan_clocks.tcl > /dev/null
	@grep "^check:" $(BUILD)/place/check_scan_clocks.log

# Every result from a clean checkout to GDS, then the whole sign-off run and
# the project's own checks. Each runs whatever the others give; the target
# fails if any of them fails.
OWN_CHECKS := scan-sim reset-sim bound bound-netlist vt-final port-regs views-check views-check-faults
SIGNOFF_ARGS ?=

#
# Every file that the configuration, its faults and the own checks read is a
# prerequisite, so that make -n on an empty build folder lists every stage and
# fails on a file that no rule makes (CI's dry run). The own checks are called
# through OWN_MAKE rather than $$(MAKE), since make -n runs any recipe line
# that names $$(MAKE) itself, and that line also starts the sign-off run.
SIGNED_FILES := $(foreach ext,odb gds v spef,$(SIGNED)/$(DESIGN).$(ext))
OWN_MAKE = $(MAKE)

signoff: $(SYNTH) $(SIGNED_FILES) signoff/power_sources.toml
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	$(OWN_MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# The leakage-recovery ECO's own sign-off, on its database
LEAKAGE_CONFIG := signoff/$(DESIGN)_leakage.toml
.PHONY: signoff-leakage
signoff-leakage: $(SYNTH) $(SIGNED_FILES) $(BUILD)/leakage/$(DESIGN).odb $(BUILD)/leakage/$(DESIGN).gds
	signoff run $(LEAKAGE_CONFIG) -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(DESIGN)_leakage

# Coarse-to-fine bound on the RTL (at most 9 cycles)
bound:
	sh tests/bound/run.sh

# Threshold-voltage shares (SLVT at most 35%)
vt: $(PLACE)
	$(OPENROAD) -log $(BUILD)/place/vt_shares.log scripts/vt_shares.tcl > /dev/null
	@grep "^check:" $(BUILD)/place/vt_shares.log

# Utilization over the core rows and clock arrival at the port registers of
# the routed design. CHECK_DB and CHECK_SPEF name another database.
.PHONY: port-regs
port-regs: CHECK_DB ?= $(SIGNED)/$(DESIGN).odb
port-regs: CHECK_SPEF ?= $(SIGNED)/$(DESIGN).spef
port-regs:
	mkdir -p $(BUILD)/port_regs
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) -log $(BUILD)/port_regs/run.log scripts/port_registers.tcl > /dev/null; \
	  status=$$?; grep -h "^utilization:\|^report:\|^check:" $(BUILD)/port_regs/run.log; exit $$status

# Threshold-voltage shares of the routed design
.PHONY: vt-final
vt-final:
	VT_DB=$(SIGNED)/$(DESIGN).odb $(OPENROAD) -log $(SIGNED)/vt_shares.log scripts/vt_shares.tcl > /dev/null; \
	  status=$$?; grep "^check:" $(SIGNED)/vt_shares.log; exit $$status

# The signed netlist, for the simulations below; NETLIST names another.
NETLIST ?= $(SIGNED)/$(DESIGN).v

.PHONY: scan-sim reset-sim bound-netlist

# Scan shift simulation through every chain (Icarus); the broken copy that
# must fail is made by: sh tests/scan/run.sh --break swap NETLIST
scan-sim:
	sh tests/scan/run.sh $(NETLIST)

# Four-state reset simulation in Icarus: the RTL with its negative case, then the netlist
reset-sim:
	sh tests/reset/run.sh
	sh tests/reset/run.sh $(NETLIST)

# Coarse-to-fine bound at the SRAM macro pins: the pins against the RTL probe, then the netlist
bound-netlist:
	sh tests/bound/run_netlist.sh rtl
	sh tests/bound/run_netlist.sh $(NETLIST)
