TOP := prd_top
LEVEL := prd
LANES ?= $(shell sed -n 's/.*parameter int LANES = \([0-9]\).*/\1/p' rtl/prd_top.sv)
RESULTS_DIR := build/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE synth equivalence early signoff ci release mutant_ports mutant_ports_bad

# content stamps
# A stage depends on a stamp that lists the hash of each input and its settings. The stamp is
# rewritten only when that list changes, so a touched but unchanged file rebuilds nothing, and
# a missing input stops the build.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo '$(3)' >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# project checks that the whole run adds to the sign-off command
SIGNOFF_CHECKS :=

include tools/tools.mk
-include tools/sim.mk
-include tools/dft.mk
-include flow/flow.mk

synth: $(RESULTS_DIR)/synth.v

# early sign-off of the constraints, on the placed layout once there is one
EARLY_INPUT ?= $(firstword $(wildcard $(RESULTS_DIR)/3_place.def) $(RESULTS_DIR)/synth.v)

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT)

# whole sign-off, outside CI
signoff: $(RESULTS_DIR)/7_eco.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -k $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

# release from a clean checkout
# The views are checked against the release run's report. The layout sessions take eight threads
# each, so only the one-thread check sessions run side by side.
RELEASE_OUT := build/signoff/$(LEVEL)-release
RELEASE_BAD := floorplan_check_bad slvt_check_bad acs_slack_bad port_skew_bad views_check_bad mutant_ports_bad

release:
	$(MAKE) signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)
	$(MAKE) views
	$(MAKE) -j 4 views_check SIGNOFF_REPORT=$(RELEASE_OUT)/report.json
	$(MAKE) $(RELEASE_BAD) SIGNOFF_REPORT=$(RELEASE_OUT)/report.json

# surviving mutants against the design's own port traces on every bench run
MUTANT_DIR ?= build/signoff/$(LEVEL)/mutants
CAUGHT_MUTANT = $(shell awk -F, '$$3 == "caught" { print $$1; exit }' $(MUTANT_DIR)/mutants.csv)
SIGNOFF_CHECKS += mutant_ports

mutant_ports:
	$(PYTHON) scripts/mutant_ports.py --mutants $(MUTANT_DIR) --report $(MUTANT_DIR)/../report.json --out build/mutant_ports

mutant_ports_bad:
	test -n "$(CAUGHT_MUTANT)"
	! $(PYTHON) scripts/mutant_ports.py --mutants $(MUTANT_DIR) --numbers $(CAUGHT_MUTANT) --out build/mutant_ports_bad

ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL)-bench
	$(MAKE) mutant_ports mutant_ports_bad MUTANT_DIR=build/signoff/$(LEVEL)-bench/mutants
	$(MAKE) synth
	$(MAKE) floorplan place
	$(MAKE) equivalence EQUIV_NETLIST=$(RESULTS_DIR)/3_place.v
	$(MAKE) early EARLY_INPUT=$(RESULTS_DIR)/3_place.def
	$(MAKE) floorplan_check
