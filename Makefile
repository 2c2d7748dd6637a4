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
.PHONY: FORCE synth equivalence early signoff ci ci_bench ci_layout release mutant_ports mutant_ports_bad port_traces port_traces_bad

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

# bench copy
# The testbench and its model are frozen, so the tests added since release 1.2 are a patch. The
# sources are copied and the patch applied with no fuzz, so a patch that no longer applies exactly
# stops the build. The copy's design.json names the copied files from the project root; the
# sign-off configuration and the simulator read it.
BENCH_DIR := build/bench
BENCH_SRC := $(BENCH_DIR)/src
BENCH_DESIGN := $(BENCH_DIR)/design.json
BENCH_PATCH ?= tb/bench.patch
BENCH_SOURCES := design.json $(sort $(shell find rtl tb model -type f -name '*.sv'))

.PHONY: bench_src bench_src_bad

bench_src: $(BENCH_DESIGN)

$(BENCH_DIR)/src.hash: FORCE
	$(call content_stamp,$@,$(BENCH_SOURCES) $(BENCH_PATCH),)

$(BENCH_DESIGN): $(BENCH_DIR)/src.hash
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r design.json rtl tb model $(BENCH_SRC)
	patch -d $(BENCH_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(BENCH_PATCH) > $(BENCH_DIR)/patch.log 2>&1; \
	  status=$$?; cat $(BENCH_DIR)/patch.log; \
	  [ $$status -eq 0 ] && ! grep -qiE 'fuzz|reject|FAILED' $(BENCH_DIR)/patch.log
	$(PYTHON) scripts/bench_design.py design.json $(BENCH_SRC) > $@.new
	mv $@.new $@

# the patch with its first context line altered, as after an edit of the frozen bench
bench_src_bad:
	@mkdir -p $(BENCH_DIR)/bad
	sed '0,/^ /s/^ \(.\)/ \1 stale/' $(BENCH_PATCH) > $(BENCH_DIR)/bad/bench.patch
	! cmp -s $(BENCH_PATCH) $(BENCH_DIR)/bad/bench.patch
	! $(MAKE) --no-print-directory bench_src BENCH_DIR=$(BENCH_DIR)/bad/copy BENCH_PATCH=$(BENCH_DIR)/bad/bench.patch \
	  > $(BENCH_DIR)/bad/make.log 2>&1
	cat $(BENCH_DIR)/bad/make.log
	grep -q 'FAILED' $(BENCH_DIR)/bad/make.log && test ! -e $(BENCH_DIR)/bad/copy/design.json

include tools/tools.mk
-include tools/sim.mk
-include tools/dft.mk
-include flow/flow.mk
-include tools/probe.mk

synth: $(RESULTS_DIR)/synth.v

# early sign-off of the constraints, on the placed layout once there is one
EARLY_INPUT ?= $(firstword $(wildcard $(RESULTS_DIR)/3_place.def) $(RESULTS_DIR)/synth.v)

early: $(EARLY_INPUT) $(BENCH_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT)

# whole sign-off, outside CI
signoff: $(RESULTS_DIR)/7_eco.gds $(BENCH_DESIGN)
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -k $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

# release from a clean checkout
# The views are checked against the release run's report. The layout sessions take eight threads
# each, so only the one-thread check sessions run side by side.
RELEASE_OUT := build/signoff/$(LEVEL)-release
RELEASE_BAD := floorplan_check_bad slvt_check_bad acs_slack_bad port_skew_bad views_check_bad mutant_ports_bad bench_src_bad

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

# survivors that change a transfer and are listed as misses in signoff/pending (rows mutant_ports_N)
MUTANT_LISTED = $(shell sed -n 's/^mutant_ports_\([0-9][0-9]*\) .*/\1/p' signoff/pending)

mutant_ports: $(BENCH_DESIGN)
	$(PYTHON) scripts/mutant_ports.py --mutants $(MUTANT_DIR) --report $(MUTANT_DIR)/../report.json \
	  --design $(BENCH_DESIGN) --out build/mutant_ports --listed $(MUTANT_LISTED)

mutant_ports_bad: $(BENCH_DESIGN)
	test -n "$(CAUGHT_MUTANT)"
	! $(PYTHON) scripts/mutant_ports.py --mutants $(MUTANT_DIR) --numbers $(CAUGHT_MUTANT) \
	  --design $(BENCH_DESIGN) --out build/mutant_ports_bad

# port traces of the bench copy against a base commit on every bench run
# The base bench is built once for each base commit, from its design.json, rtl, tb and model with
# the patches named (paths in the base commit) applied. The new bench is built from a copy of the
# bench copy taken when the target starts, so that edits made during the build are left for the
# next run. The default base is release 1.3, release 1.2's sources with its two ECO patches.
TRACE_BASE ?= 7f42c40
TRACE_BASE_PATCHES ?= eco/rtl.patch eco/bench.patch
TRACE_DIR := build/traces
TRACE_THREADS := 4
TRACE_FLAGS ?= --appended-mark 'appended sectors from cycle'

# $(call trace_bench,DIR), from the design.json of DIR/src
TRACE_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); exec(sys.argv[1])'

define trace_bench
	cd $(1)/src && (for f in $(SIM_MODELS); do echo $$f; done; \
	  $(TRACE_JSON) 'print("\n".join(d["files"] + d["bench"]["files"]))') > ../bench.f
	cd $(1)/src && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TRACE_THREADS) --build-jobs $(TRACE_THREADS) \
	  --top-module $$($(TRACE_JSON) 'print(d["bench"]["top"])') -f ../bench.f --Mdir ../obj -o bench \
	  > ../build.log 2>&1 || (tail -n 20 ../build.log; exit 1)
endef

$(TRACE_DIR)/base/commit: FORCE
	@mkdir -p $(dir $@)
	@{ git rev-parse --verify '$(TRACE_BASE)^{commit}'; echo '$(TRACE_BASE_PATCHES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TRACE_DIR)/base/obj/bench: $(TRACE_DIR)/base/commit
	rm -rf $(TRACE_DIR)/base/src $(TRACE_DIR)/base/obj
	mkdir -p $(TRACE_DIR)/base/src
	git archive $$(head -n 1 $<) design.json rtl tb model $(TRACE_BASE_PATCHES) | tar -x -C $(TRACE_DIR)/base/src
	for patch in $(TRACE_BASE_PATCHES); do \
	  patch -d $(TRACE_DIR)/base/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(TRACE_DIR)/base/src/$$patch || exit 1; \
	done
	$(call trace_bench,$(TRACE_DIR)/base)

port_traces: $(TRACE_DIR)/base/obj/bench $(BENCH_DESIGN)
	rm -rf $(TRACE_DIR)/new/src
	mkdir -p $(TRACE_DIR)/new/src
	cp -r $(BENCH_SRC)/design.json $(BENCH_SRC)/rtl $(BENCH_SRC)/tb $(BENCH_SRC)/model $(TRACE_DIR)/new/src
	$(call trace_bench,$(TRACE_DIR)/new)
	$(PYTHON) scripts/port_traces.py --base-bench $< --bench $(TRACE_DIR)/new/obj/bench \
	  --design $(TRACE_DIR)/new/src/design.json --out $(TRACE_DIR)/compare --jobs $(TRACE_THREADS) $(TRACE_FLAGS)

# the base bench against itself, with one output beat of the first new trace altered
port_traces_bad: $(TRACE_DIR)/base/obj/bench
	@mkdir -p $(TRACE_DIR)
	status=0; \
	$(PYTHON) scripts/port_traces.py --base-bench $< --bench $< --design $(TRACE_DIR)/base/src/design.json \
	  --out $(TRACE_DIR)/compare_bad --jobs $(TRACE_THREADS) --corrupt-new-trace > $(TRACE_DIR)/compare_bad.txt || status=$$?; \
	cat $(TRACE_DIR)/compare_bad.txt; \
	test $$status -eq 1 && grep -q 'different transfers' $(TRACE_DIR)/compare_bad.txt

# the test command
# Two parts run side by side, since neither reads what the other writes. The sign-off command's
# bench, coverage and mutants, with the port comparison of the survivors, take seven simulator
# jobs and set the time. Beside them one chain takes the rest of the machine's 15 cores: synthesis
# to the placed layout (one thread, eight in placement), the bench of release 1.3's patched copy
# through the ECO configuration, the equivalence of the placed netlist, the early sign-off and the
# floorplan check (four jobs or one thread each). Each part stops at its first failure, and make
# fails when either part fails.
CI_BENCH_JOBS ?= 7

ci:
	$(MAKE) -j 2 --output-sync=line --no-print-directory ci_bench ci_layout

ci_bench: $(BENCH_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL)-bench
	$(MAKE) mutant_ports mutant_ports_bad MUTANT_DIR=build/signoff/$(LEVEL)-bench/mutants

ci_layout:
	$(MAKE) synth
	$(MAKE) floorplan place
	$(MAKE) equivalence EQUIV_NETLIST=$(RESULTS_DIR)/3_place.v
	$(MAKE) early EARLY_INPUT=$(RESULTS_DIR)/3_place.def
	$(MAKE) floorplan_check
