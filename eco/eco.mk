ECO_DIR := build/prd-eco
ECO_SRC := $(ECO_DIR)/src
ECO_BASE := build/prd
ECO_SCRATCH ?= $(ECO_DIR)/scratch
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch

# sources and settings of the patched design, read once the copy exists
ECO_JSON = $(PYTHON) -c 'import json, sys; d = json.load(open("$(ECO_DIR)/design.json")); exec(sys.argv[1])'
ECO_RTL_FILES = $(shell $(ECO_JSON) 'print(" ".join(d["files"]))')

ECO_CONFIG := signoff/prd-eco.toml
ECO_SIGNOFF_OUT := build/signoff/prd-eco
ECO_CHECK_THREADS ?= 4
eco_check_run = $(PNR) -exit -no_init -threads $(ECO_CHECK_THREADS) -log $(ECO_SCRATCH)/$(1).log scripts/$(2).tcl

.PHONY: eco_src eco_src_bad eco_synth eco_points eco_points_bad eco_equivalence eco_ci eco_checks eco_signoff eco_release

# the layout stage and the bench runs of the patched design
-include eco/layout.mk
-include eco/bench.mk

# patched sources
# The frozen sources are copied and both patches applied with no fuzz, so a patch that no longer
# applies exactly stops the build.
ECO_SOURCES := design.json $(sort $(shell find rtl tb model -type f))

eco_src: $(ECO_DIR)/design.json

$(ECO_DIR)/src.hash: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH),)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb model $(ECO_SRC)
	for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH); do \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_DIR)/patch.log 2>&1; \
	  status=$$?; sed "s|^|$$patch: |" $(ECO_DIR)/patch.log; \
	  [ $$status -eq 0 ] && ! grep -qiE 'fuzz|reject|FAILED' $(ECO_DIR)/patch.log || exit 1; \
	done
	$(PYTHON) eco/design_json.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# the RTL patch with its first context line altered, as after an edit of the frozen sources
ECO_SRC_BAD := $(ECO_SCRATCH)/src_bad

eco_src_bad:
	@mkdir -p $(ECO_SRC_BAD)
	sed '0,/^ /s/^ \(.\)/ \1 stale/' $(ECO_RTL_PATCH) > $(ECO_SRC_BAD)/rtl.patch
	! cmp -s $(ECO_RTL_PATCH) $(ECO_SRC_BAD)/rtl.patch
	! $(MAKE) --no-print-directory eco_src ECO_DIR=$(ECO_SRC_BAD)/eco ECO_RTL_PATCH=$(ECO_SRC_BAD)/rtl.patch > $(ECO_SRC_BAD)/make.log 2>&1
	cat $(ECO_SRC_BAD)/make.log
	grep -q 'FAILED' $(ECO_SRC_BAD)/make.log && test ! -e $(ECO_SRC_BAD)/eco/design.json

# patched synthesis, with the script and settings of the base
# The rules stand aside when RESULTS_DIR is the ECO folder, as in the equivalence run below, where
# the base's own rules name the same files.
ifneq ($(RESULTS_DIR),$(ECO_DIR))
ECO_BASE_RTL_FILES := $(RTL_FILES)

$(ECO_DIR)/synth.hash $(ECO_DIR)/synth.v: RTL_FILES = $(ECO_RTL_FILES)

$(ECO_DIR)/synth.hash: FORCE $(ECO_DIR)/design.json
	$(call content_stamp,$@,$(RTL_FILES) $(filter-out $(ECO_BASE_RTL_FILES),$(SYNTH_INPUTS)),$(SYNTH_SETTINGS))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash
	@mkdir -p $(ECO_SCRATCH)/units
	rm -rf $(ECO_DIR)/stages
	$(call synth_run,$(LANES),$(ECO_DIR),0)
	@grep -E 'FLOW-04[0-6]|SDC-00|ERROR' $(ECO_DIR)/synth.log || true
	$(call synth_run,$(LANES),$(ECO_SCRATCH)/units,1)
	$(PYTHON) tools/unit_cells.py $(ECO_SCRATCH)/units/cells_by_module.txt \
	  $(ECO_DIR)/synth_cells.txt > $(ECO_DIR)/synth_units.txt
	@cat $(ECO_DIR)/synth_units.txt
endif

# compare points that the patch changes
# Release 1.2's synthesis against the patched one, registers paired by name. Each clock gate's
# enable is a point of its own, because a change can reach registers through it alone.
ECO_POINTS_BUDGET_S ?= 900
eco_points_run = EQUIV=$(EQUIV) PYTHON=$(PYTHON) TOP=$(TOP) POINTS_BUDGET_S=$(or $(5),$(ECO_POINTS_BUDGET_S)) \
  POINTS_THREADS=$(SYNTH_THREADS) tools/eco_points.sh $(1) $(2) $(3) $(4)

eco_points: $(ECO_DIR)/points.txt

# Files of release 1.2's database are read and hashed, never prerequisites, so that no rule of
# the base can run from here.
$(ECO_DIR)/points.hash: FORCE $(ECO_DIR)/synth.v
	$(call content_stamp,$@,$(ECO_BASE)/synth.v $(ECO_DIR)/synth.v tools/eco_points.sh eco/compare_copy.py,$(ECO_POINTS_BUDGET_S))

$(ECO_DIR)/points.txt: $(ECO_DIR)/points.hash
	$(call eco_points_run,$(ECO_BASE)/synth.v,$(ECO_DIR)/synth.v,$(ECO_SCRATCH)/points,$@)
	@cat $@
	@test -s $@ || { echo "eco_points: the patch changes no compare point"; rm -f $@; exit 1; }

# The base against itself gives no point, and against a copy with one gate's enable inverted,
# that gate alone. The patched pair with a budget of one second leaves points undecided, and fails.
ECO_BAD_DIR := $(ECO_SCRATCH)/points_bad
ECO_BAD_GATE = $(shell $(PYTHON) eco/compare_copy.py list $(ECO_BASE)/synth.v | awk '$$1 == "gate" && !found { print $$2; found = 1 }')

eco_points_bad: $(ECO_DIR)/synth.v
	@mkdir -p $(ECO_BAD_DIR)
	$(call eco_points_run,$(ECO_BASE)/synth.v,$(ECO_BASE)/synth.v,$(ECO_BAD_DIR)/same,$(ECO_BAD_DIR)/same.txt)
	test -f $(ECO_BAD_DIR)/same.txt && ! test -s $(ECO_BAD_DIR)/same.txt
	$(PYTHON) eco/compare_copy.py invert $(ECO_BASE)/synth.v $(ECO_BAD_DIR)/inverted.v '$(ECO_BAD_GATE)'
	$(call eco_points_run,$(ECO_BASE)/synth.v,$(ECO_BAD_DIR)/inverted.v,$(ECO_BAD_DIR)/inverted,$(ECO_BAD_DIR)/inverted.txt)
	test "$$(cat $(ECO_BAD_DIR)/inverted.txt)" = 'gate $(ECO_BAD_GATE)'
	! $(call eco_points_run,$(ECO_BASE)/synth.v,$(ECO_DIR)/synth.v,$(ECO_BAD_DIR)/short,$(ECO_BAD_DIR)/short.txt,1) \
	  2> $(ECO_BAD_DIR)/short.log
	cat $(ECO_BAD_DIR)/short.log
	grep -qE '^eco_points: (undecided|[0-9]+ points not decided|the comparison ended INCONCLUSIVE)' $(ECO_BAD_DIR)/short.log
	test ! -e $(ECO_BAD_DIR)/short.txt

# the patched synthesis against release 1.2's, both read into the placed floorplan of release 1.2
ECO_START_LOGS := $(ECO_SCRATCH)/floorplan_start_base.log $(ECO_SCRATCH)/floorplan_start.log
start_figure = sed -n 's/^starting utilization \([0-9.]*\)%: [0-9]* instances, cells \([0-9]*\) um2.*/$(1)/p' $(2)
result_figure = awk -v figure=$(1) '$$1 == figure { print $$2 }' $(2)

eco_synth: $(ECO_DIR)/synth.v
	@mkdir -p $(ECO_SCRATCH)
	CHECK_DEF=$(ECO_BASE)/3_place.def CHECK_NETLIST=$(ECO_BASE)/synth.v \
	  $(call eco_check_run,floorplan_start_base,floorplan_check) > /dev/null
	CHECK_DEF=$(ECO_BASE)/3_place.def CHECK_NETLIST=$(ECO_DIR)/synth.v \
	  $(call eco_check_run,floorplan_start,floorplan_check) > /dev/null || { grep '^FAIL' $(ECO_SCRATCH)/floorplan_start.log; exit 1; }
	@{ printf '%-28s %12s %12s\n' '' 'release 1.2' patched; \
	  for figure in cells registers; do \
	    printf '%-28s %12s %12s\n' $$figure $$($(call result_figure,$$figure,$(ECO_BASE)/synth_results.txt)) \
	      $$($(call result_figure,$$figure,$(ECO_DIR)/synth_results.txt)); \
	  done; \
	  printf '%-28s %12s %12s\n' 'standard-cell area (um2)' $$(for log in $(ECO_START_LOGS); do $(call start_figure,\2,$$log); done); \
	  printf '%-28s %11s%% %11s%%\n' 'starting utilization' $$(for log in $(ECO_START_LOGS); do $(call start_figure,\1,$$log); done); \
	} > $(ECO_DIR)/synth_compare.txt
	@cat $(ECO_DIR)/synth_compare.txt
	@grep '^floorplan check' $(ECO_SCRATCH)/floorplan_start.log

# the ECO netlist against the patched RTL, by the base's own rule, with scan held off and the
# patched stages as hints
ECO_EQUIV_NETLIST ?= $(ECO_DIR)/8_eco.v

eco_equivalence: $(ECO_EQUIV_NETLIST) $(ECO_DIR)/synth.v
	$(MAKE) equivalence RESULTS_DIR=$(ECO_DIR) EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) RTL_FILES='$(ECO_RTL_FILES)' \
	  -o $(ECO_DIR)/synth.v

# the bench of the patched sources through the sign-off command, as CI runs it
eco_ci: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)-bench

# project checks on the ECO layout
# The base's checks are run on the ECO database through their variables and scripts. The timing
# checks source the flow's settings, which fix eight threads.
ECO_NETLIST := $(ECO_DIR)/8_eco.v
ECO_MUTANT_DIR ?= $(ECO_SIGNOFF_OUT)/mutants
ECO_CHECKS := eco_frozen_check eco_equivalence eco_scan_shift eco_four_state eco_floorplan_check eco_slvt_check eco_acs_slack eco_port_skew eco_mutant_ports eco_stage_area

.PHONY: $(ECO_CHECKS) eco_scan_shift_bad eco_mutant_ports_bad

eco_checks: $(ECO_CHECKS)

eco_dft_make = $(MAKE) DFT_NETLIST=$(ECO_NETLIST) DFT_DIR=$(ECO_SCRATCH)/dft

eco_scan_shift: $(ECO_NETLIST)
	$(eco_dft_make) scan_shift

eco_scan_shift_bad: $(ECO_NETLIST)
	$(eco_dft_make) scan_shift_bad

eco_four_state: $(ECO_NETLIST) $(ECO_DIR)/design.json
	$(eco_dft_make) four_state RTL_FILES='$(ECO_RTL_FILES)'

# The check reads the placed floorplan, as the base's does: release 1.2's, which the ECO keeps,
# with the patched synthesis. Its chain tracing follows only the buffers of placement; the chains
# of the ECO netlist are shifted by eco_scan_shift.
eco_floorplan_check: $(ECO_DIR)/synth.v
	@mkdir -p $(ECO_SCRATCH)
	CHECK_DEF=$(ECO_BASE)/3_place.def CHECK_NETLIST=$(ECO_DIR)/synth.v $(call eco_check_run,floorplan_check,floorplan_check)

eco_slvt_check: $(ECO_NETLIST)
	$(PYTHON) scripts/slvt_share.py $<

eco_acs_slack: $(ECO_DIR)/8_eco.odb
	@mkdir -p $(ECO_SCRATCH)
	RESULTS_DIR=$(ECO_DIR) SCRATCH_DIR=$(ECO_SCRATCH) ACS_STAGE=8_eco $(call eco_check_run,acs_slack,acs_slack)

eco_port_skew: $(ECO_DIR)/8_eco.odb
	@mkdir -p $(ECO_SCRATCH)
	RESULTS_DIR=$(ECO_DIR) SCRATCH_DIR=$(ECO_SCRATCH) SKEW_STAGE=8_eco $(call eco_check_run,port_skew,port_skew)

eco_mutant_ports: $(ECO_DIR)/design.json
	$(PYTHON) scripts/mutant_ports.py --mutants $(ECO_MUTANT_DIR) --report $(ECO_MUTANT_DIR)/../report.json \
	  --design $(ECO_DIR)/design.json --out $(ECO_SCRATCH)/mutant_ports

eco_mutant_ports_bad: MUTANT_DIR = $(ECO_MUTANT_DIR)
eco_mutant_ports_bad: $(ECO_DIR)/design.json
	test -n "$(CAUGHT_MUTANT)"
	! $(PYTHON) scripts/mutant_ports.py --mutants $(ECO_MUTANT_DIR) --numbers $(CAUGHT_MUTANT) \
	  --design $(ECO_DIR)/design.json --out $(ECO_SCRATCH)/mutant_ports_bad

# standard-cell area of release 1.2's last stage and of the ECO stage
eco_stage_area: $(ECO_DIR)/8_eco.odb
	@mkdir -p $(ECO_SCRATCH)
	@for stage in $(ECO_BASE)/7_eco $(ECO_DIR)/8_eco; do \
	  RESULTS_DIR=$$(dirname $$stage) SCRATCH_DIR=$(ECO_SCRATCH) AREA_STAGE=$$(basename $$stage) \
	    $(call eco_check_run,stage_area_$$(basename $$stage),stage_area) > /dev/null || exit 1; \
	  grep '^stage area:' $(ECO_SCRATCH)/stage_area_$$(basename $$stage).log || exit 1; \
	done

# the frozen check's exceptions, generated from the layout stage's list into the configuration's
# included file, and a check that the committed file is the one the stage gives now
ECO_FROZEN := signoff/prd-eco-frozen.toml

.PHONY: eco_frozen eco_frozen_check

eco_frozen: $(ECO_DIR)/8_eco.def
	$(PYTHON) eco/frozen_toml.py $(ECO_DIR)/8_eco.except $(ECO_FROZEN)

eco_frozen_check: $(ECO_DIR)/8_eco.def
	@mkdir -p $(ECO_SCRATCH)
	$(PYTHON) eco/frozen_toml.py $(ECO_DIR)/8_eco.except $(ECO_SCRATCH)/frozen.toml
	@cmp -s $(ECO_SCRATCH)/frozen.toml $(ECO_FROZEN) || { echo "eco_frozen_check: $(ECO_FROZEN) is not the stage's list; run make eco_frozen"; exit 1; }

# whole sign-off of the ECO layout, outside CI
# The first run needs ECO_SIGNOFF_FLAGS=--record, since runs/signoff.csv holds no figures of this
# configuration before it.
ECO_SIGNOFF_FLAGS ?=

eco_signoff: $(ECO_DIR)/8_eco.gds $(ECO_DIR)/synth.v $(ECO_DIR)/design.json
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco_checks || status=1; \
	exit $$status

# release of the ECO layout
# The views rules of the flow read stage 7_eco of RESULTS_DIR, so they run in a folder of their own
# whose 7_eco files are links to the ECO stage. make takes the links as old (-o), so that no
# layout stage is rebuilt behind them.
ECO_RELEASE_OUT := $(ECO_SIGNOFF_OUT)-release
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/7_eco,.odb .def .v .gds)
eco_views_make = $(MAKE) RESULTS_DIR=$(ECO_HANDOFF) SCRATCH_DIR=$(ECO_SCRATCH)/views SIGNOFF_CONFIG=$(ECO_CONFIG) \
  $(addprefix -o ,$(ECO_HANDOFF_FILES))
ECO_RELEASE_BAD := eco_src_bad eco_points_bad eco_layout_bad eco_scan_shift_bad eco_mutant_ports_bad eco_port_traces_bad \
  eco_probe_tail_unpinned_bad

.PHONY: eco_handoff eco_views eco_views_check

eco_handoff: $(ECO_DIR)/8_eco.odb $(ECO_DIR)/8_eco.def $(ECO_NETLIST) $(ECO_DIR)/8_eco.gds
	@mkdir -p $(ECO_HANDOFF)
	for suffix in odb def v gds; do ln -sfn ../8_eco.$$suffix $(ECO_HANDOFF)/7_eco.$$suffix; done

eco_views: eco_handoff
	$(eco_views_make) views

eco_views_check: eco_views
	$(eco_views_make) -j 4 views_check SIGNOFF_REPORT=$(ECO_RELEASE_OUT)/report.json
	$(eco_views_make) views_check_bad SIGNOFF_REPORT=$(ECO_RELEASE_OUT)/report.json

# Every step runs after a failing one too, so that one run shows all of them, and the target fails
# at the end if any step failed.
eco_release:
	status=0; \
	$(MAKE) eco_signoff || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(ECO_RELEASE_OUT) || status=1; \
	$(MAKE) eco_views_check || status=1; \
	$(MAKE) -k eco_port_traces eco_bench_lanes eco_bench_before eco_probe eco_probe_four_half \
	  eco_probe_tail_unpinned || status=1; \
	$(MAKE) -k $(ECO_RELEASE_BAD) || status=1; \
	exit $$status
