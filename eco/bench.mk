# bench of the patched sources
# The runs take their sources from ECO_BENCH_SRC, by default the copy that eco_src patches. Another
# folder with design.json, rtl, tb and model can be given instead, and is then used as it is.
ECO_BENCH_SRC ?= $(ECO_SRC)
ECO_BENCH_DIR ?= $(ECO_DIR)/bench
ECO_BENCH_COPY := $(if $(filter $(ECO_SRC),$(ECO_BENCH_SRC)),$(ECO_DIR)/design.json)
ECO_BENCH_FILES := $(addprefix $(ECO_BENCH_SRC)/,design.json rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)
ECO_BENCH_SECONDS ?= 40
ECO_TRACE_BASE ?= f407e77
ECO_APPENDED_MARK := appended sectors from cycle

.PHONY: eco_bench eco_bench_verilator eco_bench_lanes eco_port_traces eco_port_traces_bad

# file list and runs of the copy, with paths from the project root
$(ECO_BENCH_DIR)/bench.f: FORCE $(ECO_BENCH_COPY)
	@mkdir -p $(dir $@)
	@cd $(ECO_BENCH_SRC) && (for f in $(SIM_MODELS); do echo $$f; done; \
	  $(SIM_JSON) 'print("\n".join(d["files"] + d["bench"]["files"]))') | sed 's|^|$(ECO_BENCH_SRC)/|' > $(abspath $@)
	@cd $(ECO_BENCH_SRC) && $(BENCH_RUNS) > $(abspath $(ECO_BENCH_DIR))/runs.txt

# every run on the simulator
eco_bench: $(ECO_BENCH_DIR)/bench.f
	@mkdir -p $(ECO_BENCH_DIR)/sim
	@status=0; \
	while read -r name seed args; do \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$<,$(BENCH_TOP),$$seed,$$args,$(ECO_BENCH_DIR)/sim/$$name.log); rc=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$($(call sim_last_line,$(ECO_BENCH_DIR)/sim/$$name.log)); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; else result=PASS; fi; \
	  printf '%-28s %s %6.2f s  %s\n' $$name $$result $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep -h '^FIGURE' $(ECO_BENCH_DIR)/sim/$$name.log | tr '\n' ' ')"; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	exit $$status

# every run at two, three and four lanes, the lane count forced on the dut at elaboration
eco_bench_lanes: $(ECO_BENCH_DIR)/bench.f
	@status=0; \
	for lanes in 2 3 4; do \
	  dir=$(ECO_BENCH_DIR)/lanes$$lanes; \
	  mkdir -p $$dir; \
	  printf 'module prd_tb_lanes;\n  defparam %s.dut.LANES = %s;\nendmodule\n' $(BENCH_TOP) $$lanes > $$dir/lanes.sv; \
	  (cat $<; echo $$dir/lanes.sv) > $$dir/bench.f; \
	  while read -r name seed args; do \
	    $(call sim_run,$$dir/bench.f,$(BENCH_TOP) prd_tb_lanes,$$seed,$$args,$$dir/$$name.log); rc=$$?; \
	    last=$$($(call sim_last_line,$$dir/$$name.log)); \
	    if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; else result=PASS; fi; \
	    printf 'lanes %s  %-28s %s  %s\n' $$lanes $$name $$result "$$(grep -h '^FIGURE' $$dir/$$name.log | tr '\n' ' ')"; \
	  done < $(ECO_BENCH_DIR)/runs.txt; \
	done; \
	exit $$status

# the same runs under Verilator, as the sign-off check builds them, held to its time for all runs
# The build takes about eight minutes, so it is redone only when a source changes.
$(ECO_BENCH_DIR)/verilator/src.hash: FORCE $(ECO_BENCH_COPY)
	$(call content_stamp,$@,$(ECO_BENCH_FILES),)

$(ECO_BENCH_DIR)/verilator/obj/bench: $(ECO_BENCH_DIR)/verilator/src.hash
	rm -rf $(ECO_BENCH_DIR)/verilator/src $(ECO_BENCH_DIR)/verilator/obj
	mkdir -p $(ECO_BENCH_DIR)/verilator/src
	cd $(ECO_BENCH_SRC) && cp -r design.json rtl tb model $(abspath $(ECO_BENCH_DIR))/verilator/src
	$(call trace_bench,$(ECO_BENCH_DIR)/verilator)

eco_bench_verilator: $(ECO_BENCH_DIR)/verilator/obj/bench $(ECO_BENCH_DIR)/bench.f
	@status=0; total=0; \
	while read -r name seed args; do \
	  log=$(ECO_BENCH_DIR)/verilator/$$name.log; \
	  start=$$(date +%s.%N); \
	  $< $$args $(SIM_PERIOD) > $$log 2>&1; rc=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; else result=PASS; fi; \
	  printf '%-28s %s %6.2f s  %s\n' $$name $$result $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	printf 'all runs %.2f s, limit %s s\n' $$total $(ECO_BENCH_SECONDS); \
	awk "BEGIN { exit !($$total < $(ECO_BENCH_SECONDS)) }" || status=1; \
	exit $$status

# where the output of the two pinned-end sectors waits: their beats in the port trace of the
# pinned-head run under Verilator, and the last stretch in which one beat leaves a cycle
ECO_PINNED_END_RESULTS := 25 27

.PHONY: eco_result_beats

eco_result_beats: $(ECO_BENCH_DIR)/verilator/obj/bench
	$< +test=pinned_head $(SIM_PERIOD) +port_trace > $(ECO_BENCH_DIR)/verilator/pinned_head_trace.log 2>&1
	$(PYTHON) scripts/result_beats.py $(ECO_BENCH_DIR)/verilator/pinned_head_trace.log --results $(ECO_PINNED_END_RESULTS)

# port traces of every run against the base commit
# The pinned-head run holds three sectors more than the base one. It is compared up to the cycle
# at which they start, and their transfers are counted apart, since only the bench checks them.
$(ECO_BENCH_DIR)/base/commit: FORCE
	@mkdir -p $(dir $@)
	@git rev-parse --verify '$(ECO_TRACE_BASE)^{commit}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BENCH_DIR)/base/obj/bench: $(ECO_BENCH_DIR)/base/commit
	rm -rf $(ECO_BENCH_DIR)/base/src $(ECO_BENCH_DIR)/base/obj
	mkdir -p $(ECO_BENCH_DIR)/base/src
	git archive $$(cat $<) design.json rtl tb model | tar -x -C $(ECO_BENCH_DIR)/base/src
	$(call trace_bench,$(ECO_BENCH_DIR)/base)

ECO_TRACE_BENCHES := $(ECO_BENCH_DIR)/base/obj/bench $(ECO_BENCH_DIR)/verilator/obj/bench
eco_port_traces_command = $(PYTHON) scripts/port_traces.py --base-bench $(word 1,$(ECO_TRACE_BENCHES)) \
  --bench $(word 2,$(ECO_TRACE_BENCHES)) --design $(ECO_BENCH_DIR)/verilator/src/design.json --jobs $(TRACE_THREADS) \
  --allow-cycles --appended-mark '$(ECO_APPENDED_MARK)'

eco_port_traces: $(ECO_TRACE_BENCHES)
	$(eco_port_traces_command) --out $(ECO_BENCH_DIR)/traces

# the same, with one output beat of the pinned-head run altered before its appended sectors
eco_port_traces_bad: $(ECO_TRACE_BENCHES)
	status=0; \
	$(eco_port_traces_command) --out $(ECO_BENCH_DIR)/traces_bad --corrupt-new-trace test=pinned_head \
	  > $(ECO_BENCH_DIR)/traces_bad.txt || status=$$?; \
	cat $(ECO_BENCH_DIR)/traces_bad.txt; \
	test $$status -eq 1 && grep -q '^test=pinned_head .*different transfers' $(ECO_BENCH_DIR)/traces_bad.txt

# probes outside the judged bench: the patched bench with one sector changed or added by a patch
# from tests/cases, every run on the simulator
# eco_probe: the pinned-end sector of long and one-position spans ending one row short of the
# sector end. eco_probe_four_half: four-position spans in the first half and a span at P-1.
ECO_PROBE := $(ECO_DIR)/probe
ECO_PROBE_PATCH := tests/cases/probe_short_tail.patch
ECO_PROBE_FOUR_HALF := $(ECO_DIR)/probe_four_half
ECO_PROBE_FOUR_HALF_PATCH := tests/cases/probe_four_half.patch

# $(1): folder, $(2): patch, $(3): lines of the pinned-head log to show
define eco_probe_run
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(ECO_SRC)/. $(1)/src
	patch -d $(1)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(2)
	status=0; \
	$(MAKE) --no-print-directory eco_bench ECO_BENCH_SRC=$(1)/src ECO_BENCH_DIR=$(1)/bench || status=$$?; \
	grep -h '$(3)' $(1)/bench/sim/test=pinned_head.log || status=1; \
	exit $$status
endef

ECO_PROBE_TAIL := $(ECO_DIR)/probe_tail_unpinned
ECO_PROBE_TAIL_PATCH := tests/cases/probe_tail_unpinned.patch
ECO_PROBE_TAIL_BAD := $(ECO_DIR)/probe_tail_unpinned_bad
ECO_PROBE_TAIL_BAD_PATCH := tests/cases/look_ahead_no_restart.patch

.PHONY: eco_probe eco_probe_four_half eco_probe_tail_unpinned eco_probe_tail_unpinned_bad

eco_probe: $(ECO_DIR)/design.json
	$(call eco_probe_run,$(ECO_PROBE),$(ECO_PROBE_PATCH),pinned_end_mixed_rerun_cycles\|rerun of result 27:)

eco_probe_four_half: $(ECO_DIR)/design.json
	$(call eco_probe_run,$(ECO_PROBE_FOUR_HALF),$(ECO_PROBE_FOUR_HALF_PATCH),four_half_rerun\|rerun of result 29:\|^ERROR)

eco_probe_tail_unpinned: $(ECO_DIR)/design.json
	$(call eco_probe_run,$(ECO_PROBE_TAIL),$(ECO_PROBE_TAIL_PATCH),tail_unpinned probe\|rerun of result 29:\|rerun of result 30:\|^ERROR)

# the same probe on a copy whose look-ahead keeps the tail's first row from the rerun before: the
# pinned-head run must fail on the probe's third result (other runs may fail too)
eco_probe_tail_unpinned_bad: $(ECO_DIR)/design.json
	rm -rf $(ECO_PROBE_TAIL_BAD)/src
	mkdir -p $(ECO_PROBE_TAIL_BAD)/src
	cp -r $(ECO_SRC)/. $(ECO_PROBE_TAIL_BAD)/src
	patch -d $(ECO_PROBE_TAIL_BAD)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PROBE_TAIL_PATCH)
	patch -d $(ECO_PROBE_TAIL_BAD)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PROBE_TAIL_BAD_PATCH)
	status=0; \
	$(MAKE) --no-print-directory eco_bench ECO_BENCH_SRC=$(ECO_PROBE_TAIL_BAD)/src ECO_BENCH_DIR=$(ECO_PROBE_TAIL_BAD)/bench \
	  > $(ECO_PROBE_TAIL_BAD)/bench.txt || status=$$?; \
	cat $(ECO_PROBE_TAIL_BAD)/bench.txt; \
	test $$status -ne 0 && grep -q '^test=pinned_head  *FAIL' $(ECO_PROBE_TAIL_BAD)/bench.txt && \
	  grep '^ERROR .*result 30 beat' $(ECO_PROBE_TAIL_BAD)/bench/sim/test=pinned_head.log

# release 1.2's RTL with the bench patch alone: the figures before, and the check that the
# patched bench fails it on both pinned-end sectors (results 25 and 27 of the pinned-head run),
# while every other run passes
ECO_BEFORE := $(ECO_DIR)/before

.PHONY: eco_bench_before

eco_bench_before: $(ECO_DIR)/design.json
	rm -rf $(ECO_BEFORE)/src
	mkdir -p $(ECO_BEFORE)/src
	cp -r design.json rtl tb model $(ECO_BEFORE)/src
	patch -d $(ECO_BEFORE)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	status=0; \
	$(MAKE) --no-print-directory eco_bench ECO_BENCH_SRC=$(ECO_BEFORE)/src ECO_BENCH_DIR=$(ECO_BEFORE)/bench \
	  > $(ECO_BEFORE)/bench.txt || status=$$?; \
	cat $(ECO_BEFORE)/bench.txt; \
	grep -h 'rerun of result 2[57]' $(ECO_BEFORE)/bench/sim/test=pinned_head.log; \
	test $$status -ne 0 && test "$$(grep -c ' FAIL ' $(ECO_BEFORE)/bench.txt)" = 1 && \
	  grep -q '^test=pinned_head .* FAIL ' $(ECO_BEFORE)/bench.txt && \
	  grep -q 'ERROR.*rerun of result 25 .*above the corrected limit' $(ECO_BEFORE)/bench/sim/test=pinned_head.log && \
	  grep -q 'ERROR.*rerun of result 27 .*above the model limit' $(ECO_BEFORE)/bench/sim/test=pinned_head.log
