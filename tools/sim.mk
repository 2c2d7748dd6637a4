SIM_DIR := build/tb
SIM_MODELS := tb/models/fakeram7_2048x39.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_PERIOD := +period_ns=1.0
SIM_THREADS := 4

# the bench copy's design.json gives the sources, the bench top and its runs (one line each: name,
# seed, plusargs)
SIM_DESIGN ?= $(BENCH_DESIGN)
SIM_JSON = python3 -c 'import json, sys; d = json.load(open("$(SIM_DESIGN)")); exec(sys.argv[1])'
BENCH_TOP = $(shell $(SIM_JSON) 'print(d["bench"]["top"])')
BENCH_RUNS = $(SIM_JSON) 'import re; [print(",".join(a.replace("+", "").split()), (re.findall(r"\+seed=(\d+)", a) or ["1"])[0], a) for a in d["bench"]["plusargs"]]'

.PHONY: bench bench-verilator bench-lanes tput-mixed sim-files

sim-files: $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)
	@$(SIM_JSON) 'print("\n".join(d["files"] + d["bench"]["files"]))' > $(SIM_DIR)/design.f
	@(for f in $(SIM_MODELS); do echo $$f; done; cat $(SIM_DIR)/design.f) > $(SIM_DIR)/bench.f

# every run on the simulator
bench: sim-files
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	$(BENCH_RUNS) > $(SIM_DIR)/runs.txt; \
	while read -r name seed args; do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --seed $$seed --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    $$args $(SIM_PERIOD) > $(SIM_DIR)/poppy/$$name.log 2>&1; rc=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^poppy: ' $(SIM_DIR)/poppy/$$name.log | tail -n 1); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; else result=PASS; fi; \
	  printf '%-28s %s %6.2f s  %s\n' $$name $$result $$(awk "BEGIN { print $$end - $$start }") "$$(grep -h '^FIGURE' $(SIM_DIR)/poppy/$$name.log | tr '\n' ' ')"; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# the same runs under Verilator, as the sign-off check builds them
bench-verilator: sim-files
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	  --top-module $(BENCH_TOP) -f $(SIM_DIR)/bench.f --Mdir $(SIM_DIR)/verilator/obj -o $(BENCH_TOP) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -n 20 $(SIM_DIR)/verilator/build.log; exit 1)
	@status=0; \
	$(BENCH_RUNS) > $(SIM_DIR)/runs.txt; \
	while read -r name seed args; do \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/obj/$(BENCH_TOP) $$args $(SIM_PERIOD) > $(SIM_DIR)/verilator/$$name.log 2>&1; rc=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/verilator/$$name.log | tail -n 1); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; else result=PASS; fi; \
	  printf '%-28s %s %6.2f s  %s\n' $$name $$result $$(awk "BEGIN { print $$end - $$start }") "$$(grep -h '^FIGURE' $(SIM_DIR)/verilator/$$name.log | tr '\n' ' ')"; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# every run at two, three and four lanes; the lane count is forced on the dut at elaboration
bench-lanes: sim-files
	@status=0; \
	$(BENCH_RUNS) > $(SIM_DIR)/runs.txt; \
	for lanes in 2 3 4; do \
	  mkdir -p $(SIM_DIR)/lanes$$lanes; \
	  printf 'module prd_tb_lanes;\n  defparam %s.dut.LANES = %s;\nendmodule\n' $(BENCH_TOP) $$lanes > $(SIM_DIR)/lanes$$lanes/lanes.sv; \
	  while read -r name seed args; do \
	    poppy sim -f $(SIM_DIR)/bench.f $(SIM_DIR)/lanes$$lanes/lanes.sv --top $(BENCH_TOP) --top prd_tb_lanes --seed $$seed \
	      --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$args $(SIM_PERIOD) > $(SIM_DIR)/lanes$$lanes/$$name.log 2>&1; rc=$$?; \
	    last=$$(grep -v '^poppy: ' $(SIM_DIR)/lanes$$lanes/$$name.log | tail -n 1); \
	    if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; else result=PASS; fi; \
	    printf 'lanes %s  %-28s %s  %s\n' $$lanes $$name $$result "$$(grep -h '^FIGURE' $(SIM_DIR)/lanes$$lanes/$$name.log | tr '\n' ' ')"; \
	  done < $(SIM_DIR)/runs.txt; \
	done; \
	exit $$status

# one-position spans mixed with spans of 512; fails above the model limit or 30,000 lane cycles
tput-mixed: sim-files
	@mkdir -p $(SIM_DIR)/poppy
	@poppy sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  +test=mixed_spans $(SIM_PERIOD) > $(SIM_DIR)/poppy/mixed_spans.log 2>&1; rc=$$?; \
	grep -h '^FIGURE\|^ERROR\|model limit\|^BENCH' $(SIM_DIR)/poppy/mixed_spans.log; \
	last=$$(grep -v '^poppy: ' $(SIM_DIR)/poppy/mixed_spans.log | tail -n 1); \
	[ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ]

# the simulator on a file list of another source folder, such as a patched copy
# $(call sim_run,FILE_LIST,TOPS,SEED,PLUSARGS,LOG)
sim_run = poppy sim -f $(1) $(addprefix --top ,$(2)) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  $(4) $(SIM_PERIOD) > $(5) 2>&1

# last line of a run's log, without the simulator's own notes
sim_last_line = grep -v '^poppy: ' $(1) | tail -n 1

# mixed sector span orders
MIXED_LANES := 2 3 4
MIXED_ORDERS := long_first long_last random,seed=1 random,seed=2 random,seed=3 random,seed=4 random,seed=5 random,seed=6
MIXED_DIR := $(SIM_DIR)/mixed_orders

.PHONY: bench-mixed-orders

bench-mixed-orders: sim-files
	@mkdir -p $(MIXED_DIR)
	@status=0; \
	for lanes in $(MIXED_LANES); do \
	  printf 'module prd_tb_lanes;\n  defparam %s.dut.LANES = %s;\nendmodule\n' $(BENCH_TOP) $$lanes > $(MIXED_DIR)/lanes$$lanes.sv; \
	  for order in $(MIXED_ORDERS); do \
	    case $$order in \
	      random,seed=*) seed=$${order#random,seed=}; args="+seed=$$seed" ;; \
	      *) seed=1; args="+mixed_order=$$order" ;; \
	    esac; \
	    log=$(MIXED_DIR)/lanes$$lanes,$$order.log; \
	    $(call sim_run,$(SIM_DIR)/bench.f $(MIXED_DIR)/lanes$$lanes.sv,$(BENCH_TOP) prd_tb_lanes,$$seed,+test=mixed_spans $$args,$$log); rc=$$?; \
	    last=$$($(call sim_last_line,$$log)); \
	    if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; else result=PASS; fi; \
	    printf 'lanes %s  %-14s %s  %s\n' $$lanes $$order $$result "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  done; \
	done; \
	exit $$status

# mixed sector with its spans of 512 in clusters
# Every order runs at each lane count, the named ones first and then CLUSTER_SEEDS random clustered
# orders, 6,039 runs in about 11 minutes. poppy keeps an output thread busy beside its one
# simulation thread, so a run takes about two cores and only six run at once. Each run leaves its
# exit status beside its log, and the results are read back in list order once all are done.
CLUSTER_ORDERS := A B C D E F long_first long_last even,3 even,6 even,7 even,8 even,9
CLUSTER_SEEDS ?= 2000
CLUSTER_JOBS := 6
CLUSTER_DIR := $(SIM_DIR)/mixed_clusters

.PHONY: bench-mixed-clusters

bench-mixed-clusters: SIM_THREADS = 1
bench-mixed-clusters: sim-files
	@rm -rf $(CLUSTER_DIR)
	@mkdir -p $(CLUSTER_DIR)
	@for lanes in $(MIXED_LANES); do \
	  printf 'module prd_tb_lanes;\n  defparam %s.dut.LANES = %s;\nendmodule\n' $(BENCH_TOP) $$lanes > $(CLUSTER_DIR)/lanes$$lanes.sv; \
	  for order in $(CLUSTER_ORDERS) $$(seq -f 'clusters,seed=%g' 1 $(CLUSTER_SEEDS)); do echo $$lanes $$order; done; \
	done > $(CLUSTER_DIR)/runs.txt
	@start=$$(date +%s); \
	xargs -P $(CLUSTER_JOBS) -L 1 sh -c 'lanes=$$1; order=$$2; \
	  case $$order in \
	    clusters,seed=*) seed=$${order#clusters,seed=}; args="+mixed_order=clusters +seed=$$seed" ;; \
	    *) seed=1; args="+mixed_order=$$order" ;; \
	  esac; \
	  log=$(CLUSTER_DIR)/lanes$$lanes,$$order.log; \
	  $(call sim_run,$(SIM_DIR)/bench.f $(CLUSTER_DIR)/lanes$$lanes.sv,$(BENCH_TOP) prd_tb_lanes,$$seed,+test=mixed_spans $$args,$$log); \
	  echo $$? > $$log.rc' cluster < $(CLUSTER_DIR)/runs.txt; \
	status=0; runs=0; failed=0; \
	while read -r lanes order; do \
	  log=$(CLUSTER_DIR)/lanes$$lanes,$$order.log; \
	  rc=$$(cat $$log.rc 2>/dev/null || echo none); \
	  last=$$($(call sim_last_line,$$log)); \
	  if [ "$$rc" != 0 ] || [ "$$last" != "BENCH PASS" ]; then result=FAIL; status=1; failed=$$((failed + 1)); else result=PASS; fi; \
	  runs=$$((runs + 1)); \
	  printf 'lanes %s  %-18s %s  %s %s\n' $$lanes $$order $$result "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')" \
	    "$$(sed -n 's/^mixed_span_rerun_cycles: \(model limit [0-9]*\).*, \([0-9]*\) lane cycles.*/\1, \2 lane cycles/p' $$log)"; \
	done < $(CLUSTER_DIR)/runs.txt; \
	echo "$$runs runs, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	exit $$status
