# probe outside the judged bench: sectors against both rerun models at two, three and four lanes
# The corrected limit is printed and not held, so a run fails only on a bench error such as a wrong
# output beat.
PROBE_OUTSIDE := build/probe_model_outside
PROBE_OUTSIDE_PATCH := tests/cases/probe_model_outside.patch
PROBE_OUTSIDE_LANES := 2 3 4
PROBE_OUTSIDE_ARGS := +test=model_outside +corrected_limit_note
PROBE_OUTSIDE_SEED := 1

.PHONY: probe-model-outside probe-model-outside-src

probe-model-outside-src: $(BENCH_DESIGN)
	rm -rf $(PROBE_OUTSIDE)
	mkdir -p $(PROBE_OUTSIDE)/src
	cp -r $(BENCH_SRC)/. $(PROBE_OUTSIDE)/src
	patch -d $(PROBE_OUTSIDE)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(PROBE_OUTSIDE_PATCH) \
	  > $(PROBE_OUTSIDE)/patch.log 2>&1; status=$$?; cat $(PROBE_OUTSIDE)/patch.log; \
	  [ $$status -eq 0 ] && ! grep -qiE 'fuzz|reject|FAILED' $(PROBE_OUTSIDE)/patch.log
	$(PYTHON) scripts/bench_design.py $(PROBE_OUTSIDE)/src/design.json $(PROBE_OUTSIDE)/src > $(PROBE_OUTSIDE)/design.json
	(for f in $(SIM_MODELS); do echo $$f; done; \
	  $(PYTHON) -c 'import json; d = json.load(open("$(PROBE_OUTSIDE)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))') \
	  > $(PROBE_OUTSIDE)/bench.f

# each lane count in a folder of its own; a run waits for the oldest while two are running
probe-model-outside: probe-model-outside-src
	@running=''; \
	for lanes in $(PROBE_OUTSIDE_LANES); do \
	  dir=$(PROBE_OUTSIDE)/lanes$$lanes; \
	  mkdir -p $$dir; \
	  printf 'module prd_tb_lanes;\n  defparam prd_tb.dut.LANES = %s;\nendmodule\n' $$lanes > $$dir/lanes.sv; \
	  (rc=0; $(call sim_run,$(PROBE_OUTSIDE)/bench.f $$dir/lanes.sv,prd_tb prd_tb_lanes,$(PROBE_OUTSIDE_SEED),$(PROBE_OUTSIDE_ARGS),$$dir/run.log) || rc=$$?; \
	    echo $$rc > $$dir/rc) & \
	  running="$$running $$!"; \
	  set -- $$running; \
	  if [ $$# -ge 2 ]; then wait $$1; shift; running="$$*"; fi; \
	done; \
	wait; \
	status=0; \
	for lanes in $(PROBE_OUTSIDE_LANES); do \
	  log=$(PROBE_OUTSIDE)/lanes$$lanes/run.log; \
	  grep -h '^model_outside shape' $$log; \
	  last=$$($(call sim_last_line,$$log)); \
	  if [ "$$(cat $(PROBE_OUTSIDE)/lanes$$lanes/rc)" != 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    status=1; echo "lanes $$lanes: FAIL"; grep -h '^ERROR' $$log | head -n 5; \
	  else \
	    echo "lanes $$lanes: PASS"; \
	  fi; \
	done; \
	exit $$status

# probes of the pinned tail, every run of the bench copy with a patch from tests/cases, two lanes
PROBE_DIR := build/probe
PROBE_LANES := 2
PROBE_JOBS ?= 2
PROBE_RUNS = $(PYTHON) -c 'import json, re, sys; d = json.load(open(sys.argv[1])); \
  [print(",".join(a.replace("+", "").split()), (re.findall(r"\+seed=(\d+)", a) or ["1"])[0], a) for a in d["bench"]["plusargs"]]'

# $(call probe_copy,DIR,PATCHES)
define probe_copy
	rm -rf $(1)
	mkdir -p $(1)/src
	cp -r $(BENCH_SRC)/. $(1)/src
	for patch in $(2); do \
	  patch -d $(1)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(1)/patch.log 2>&1; \
	  status=$$?; sed "s|^|$$patch: |" $(1)/patch.log; \
	  [ $$status -eq 0 ] && ! grep -qiE 'fuzz|reject|FAILED' $(1)/patch.log || exit 1; \
	done
	$(PYTHON) scripts/bench_design.py $(1)/src/design.json $(1)/src > $(1)/design.json
	(for f in $(SIM_MODELS); do echo $$f; done; \
	  $(PYTHON) -c 'import json; d = json.load(open("$(1)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	  echo $(1)/lanes.sv) > $(1)/bench.f
	printf 'module prd_tb_lanes;\n  defparam prd_tb.dut.LANES = %s;\nendmodule\n' $(PROBE_LANES) > $(1)/lanes.sv
	$(PROBE_RUNS) $(1)/design.json > $(1)/runs.txt
endef

# Every run of DIR in a log of its own, PROBE_JOBS at a time, then a line for each run and the
# lines of the pinned-head log that match PATTERN. Fails if a run fails or nothing matches.
# $(call probe_runs,DIR,PATTERN)
define probe_runs
mkdir -p $(1)/sim; \
	running=''; \
	while read -r name seed args; do \
	  (rc=0; $(call sim_run,$(1)/bench.f,prd_tb prd_tb_lanes,$$seed,$$args,$(1)/sim/$$name.log) || rc=$$?; \
	    echo $$rc > $(1)/sim/$$name.rc) & \
	  running="$$running $$!"; \
	  set -- $$running; \
	  if [ $$# -ge $(PROBE_JOBS) ]; then wait $$1; shift; running="$$*"; fi; \
	done < $(1)/runs.txt; \
	wait; \
	status=0; \
	while read -r name seed args; do \
	  log=$(1)/sim/$$name.log; \
	  last=$$($(call sim_last_line,$$log)); \
	  if [ "$$(cat $(1)/sim/$$name.rc)" != 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; else result=PASS; fi; \
	  printf '%-28s %s  %s\n' $$name $$result "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(1)/runs.txt; \
	grep -h '$(2)' $(1)/sim/test=pinned_head.log || status=1; \
	exit $$status
endef

PROBE_SHORT_TAIL_PATCH := tests/cases/probe_short_tail.patch
PROBE_FOUR_HALF_PATCH := tests/cases/probe_four_half.patch
PROBE_TAIL_PATCH := tests/cases/probe_tail_unpinned.patch
PROBE_TAIL_BAD_PATCH := tests/cases/look_ahead_no_restart.patch

.PHONY: probe-short-tail probe-four-half probe-tail-unpinned probe-tail-unpinned-bad

probe-short-tail: $(BENCH_DESIGN)
	$(call probe_copy,$(PROBE_DIR)/short_tail,$(PROBE_SHORT_TAIL_PATCH))
	@$(call probe_runs,$(PROBE_DIR)/short_tail,pinned_end_mixed_rerun_cycles\|rerun of result 27:)

probe-four-half: $(BENCH_DESIGN)
	$(call probe_copy,$(PROBE_DIR)/four_half,$(PROBE_FOUR_HALF_PATCH))
	@$(call probe_runs,$(PROBE_DIR)/four_half,four_half_rerun\|rerun of result 29:\|^ERROR)

PROBE_TAIL_LINES := tail_unpinned probe\|rerun of result 29:\|rerun of result 30:\|^ERROR

probe-tail-unpinned: $(BENCH_DESIGN)
	$(call probe_copy,$(PROBE_DIR)/tail_unpinned,$(PROBE_TAIL_PATCH))
	@$(call probe_runs,$(PROBE_DIR)/tail_unpinned,$(PROBE_TAIL_LINES))

# The same probe with a look-ahead that keeps the tail's first row from the rerun before. The
# pinned-head run must fail on an output beat (other runs may fail too). With the scan of release
# 1.5 the copy fails from the run's second result on, ahead of the probe's third.
PROBE_TAIL_BAD := $(PROBE_DIR)/tail_unpinned_bad

probe-tail-unpinned-bad: $(BENCH_DESIGN)
	$(call probe_copy,$(PROBE_TAIL_BAD),$(PROBE_TAIL_PATCH) $(PROBE_TAIL_BAD_PATCH))
	@status=0; \
	($(call probe_runs,$(PROBE_TAIL_BAD),$(PROBE_TAIL_LINES))) > $(PROBE_TAIL_BAD)/runs.log 2>&1 || status=$$?; \
	cat $(PROBE_TAIL_BAD)/runs.log; \
	test $$status -ne 0 && grep -q '^test=pinned_head  *FAIL' $(PROBE_TAIL_BAD)/runs.log && \
	  grep -m 1 '^ERROR .*result [0-9]* beat' $(PROBE_TAIL_BAD)/sim/test=pinned_head.log

# output beats of the two pinned-end sectors in the port trace of the pinned-head run
# The trace is taken under Verilator, whose build of the bench takes about 13 minutes, so the build
# is redone only when the bench copy changes.
BEATS_DIR := $(PROBE_DIR)/result_beats
BEATS_RESULTS := 25 27

.PHONY: result-beats

$(BEATS_DIR)/src.hash: FORCE $(BENCH_DESIGN)
	$(call content_stamp,$@,$(BENCH_DESIGN) $(shell find $(BENCH_SRC) -type f | sort),)

$(BEATS_DIR)/obj/bench: $(BEATS_DIR)/src.hash
	rm -rf $(BEATS_DIR)/src $(BEATS_DIR)/obj
	mkdir -p $(BEATS_DIR)/src
	cp -r $(BENCH_SRC)/design.json $(BENCH_SRC)/rtl $(BENCH_SRC)/tb $(BENCH_SRC)/model $(BEATS_DIR)/src
	$(call trace_bench,$(BEATS_DIR))

result-beats: $(BEATS_DIR)/obj/bench
	$< +test=pinned_head $(SIM_PERIOD) +port_trace > $(BEATS_DIR)/pinned_head_trace.log 2>&1
	$(PYTHON) scripts/result_beats.py $(BEATS_DIR)/pinned_head_trace.log --results $(BEATS_RESULTS)
