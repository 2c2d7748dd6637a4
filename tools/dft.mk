DFT_NETLIST ?= $(RESULTS_DIR)/7_eco.v
DFT_DIR := build/dft
DFT_THREADS := 4
DFT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
DFT_RTL_MODELS := tb/models/fakeram7_2048x39.sv tb/models/ICGx1_ASAP7_75t_R.sv

# The netlist runs from X on the kit's cell models without their timing, clock gates included.
# Those models hold RVT cells only, so cell_twins.py writes each LVT and SLVT cell of the
# netlist as a shell around its RVT twin.
DFT_SIM = poppy sim --timescale 1ns/1ps --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)
DFT_GATES = -nospecify $(addprefix -v ,$(DFT_CELL_MODELS)) -v tb/models/fakeram7_2048x39.sv

SIGNOFF_CHECKS += scan_shift four_state

.PHONY: scan_shift scan_shift_bad four_state four_state_bad

# $(call dft_verdict,NAME,LOG,LAST LINE) right after a run; fails unless the run ended with LAST LINE
define dft_verdict
rc=$$?; \
last=$$(grep -v '^poppy: ' $(2) | tail -n 1); \
grep -m 10 '^ERROR' $(2); \
if [ $$rc -eq 0 ] && [ "$$last" = "$(3)" ]; then result=PASS; else result=FAIL; fi; \
printf '%-16s %s %6.1f s  %s\n' $(1) $$result $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") $(2); \
[ $$result = PASS ]
endef

# $(call dft_scan_shift,NETLIST,DIR)
define dft_scan_shift
test -n "$(DFT_CELL_MODELS)" || { echo "scan_shift: no cell models under $(FLOW_HOME)"; exit 1; }; \
mkdir -p $(2) && rm -f $(2)/chains.txt $(2)/sim.log && \
start=$$(date +%s.%N) && \
{ $(PYTHON) scripts/scan_chains.py $(1) $(2)/scan_chains.svh > $(2)/chains.txt; rc=$$?; cat $(2)/chains.txt; [ $$rc -eq 0 ]; } && \
$(PYTHON) scripts/cell_twins.py $(1) $(2)/cell_twins.v $(DFT_CELL_MODELS) && \
{ $(DFT_SIM) $(DFT_GATES) -v $(2)/cell_twins.v +incdir+$(2) $(1) tb/scan_shift_tb.sv --top scan_shift_tb \
    > $(2)/sim.log 2>&1; \
  $(call dft_verdict,scan_shift,$(2)/sim.log,SCAN SHIFT PASS); }
endef

# $(call dft_four_state,NAME,DIR,SOURCES,OPTIONS)
define dft_four_state
mkdir -p $(2) && rm -f $(2)/sim.log && \
start=$$(date +%s.%N) && \
{ $(DFT_SIM) $(4) $(3) tb/four_state_tb.sv --top four_state_tb > $(2)/sim.log 2>&1; \
  $(call dft_verdict,$(1),$(2)/sim.log,FOUR STATE PASS); }
endef

# every chain shifted on the routed netlist
scan_shift: $(DFT_NETLIST)
	@$(call dft_scan_shift,$(DFT_NETLIST),$(DFT_DIR)/scan)

# one chain cut at a scan input, and one flop that never leaves capture
scan_shift_bad: $(DFT_NETLIST)
	@mkdir -p $(DFT_DIR)/bad
	$(PYTHON) tests/cases/scan_break.py $(DFT_NETLIST) $(DFT_DIR)/bad/scan_si.v SI
	@! ( $(call dft_scan_shift,$(DFT_DIR)/bad/scan_si.v,$(DFT_DIR)/bad/si) )
	@grep -q 'breaks' $(DFT_DIR)/bad/si/chains.txt
	$(PYTHON) tests/cases/scan_break.py $(DFT_NETLIST) $(DFT_DIR)/bad/scan_se.v SE
	@! ( $(call dft_scan_shift,$(DFT_DIR)/bad/scan_se.v,$(DFT_DIR)/bad/se) )
	@grep -q '^SCAN SHIFT FAIL' $(DFT_DIR)/bad/se/sim.log

# control outputs known after reset, on the RTL and the routed netlist
four_state: $(DFT_NETLIST)
	@test -n "$(DFT_CELL_MODELS)" || { echo "four_state: no cell models under $(FLOW_HOME)"; exit 1; }
	@status=0; \
	( $(call dft_four_state,four_state_rtl,$(DFT_DIR)/four_state/rtl,$(DFT_RTL_MODELS) $(RTL_FILES),-G LANES=$(LANES)) ) || status=1; \
	mkdir -p $(DFT_DIR)/four_state/netlist && \
	$(PYTHON) scripts/cell_twins.py $(DFT_NETLIST) $(DFT_DIR)/four_state/netlist/cell_twins.v $(DFT_CELL_MODELS) || status=1; \
	( $(call dft_four_state,four_state_gate,$(DFT_DIR)/four_state/netlist,$(DFT_GATES) \
	    -v $(DFT_DIR)/four_state/netlist/cell_twins.v $(DFT_NETLIST),+define+NETLIST) ) || status=1; \
	exit $$status

# a top whose output sidebands are never reset
four_state_bad:
	@! ( $(call dft_four_state,four_state_bad,$(DFT_DIR)/bad/four_state,tests/cases/four_state_x.sv,) )
	@grep -q '^FOUR STATE FAIL' $(DFT_DIR)/bad/four_state/sim.log
