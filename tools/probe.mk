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
