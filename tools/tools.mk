SYNTH := gatesyn
EQUIV := eqcheck
PNR := laypnr
OPENROAD := openroad
KLAYOUT := klayout
PYTHON := python3

# timing settings of the router for the hand-off models
PNR_VIEW_SETTINGS := tools/views.tcl

SYNTH_THREADS ?= 4
SYNTH_VT ?= RVT LVT
SYNTH_SDC := constraints/func.sdc
SYNTH_SCRATCH := build/syn

# synthesis
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) /opt/signoff/sdc.tcl tools/synth.tcl tools/unit_cells.py
SYNTH_SETTINGS := $(TOP) LANES=$(LANES) $(SYNTH_VT) $(shell $(SYNTH) --version 2>/dev/null)
synth_run = SYNTH_TOP=$(TOP) SYNTH_LANES=$(1) SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC=$(SYNTH_SDC) \
  SYNTH_VT='$(SYNTH_VT)' SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(2) SYNTH_BY_UNIT=$(3) \
  $(SYNTH) tools/synth.tcl > $(2)/$(if $(filter 1,$(3)),units,synth).log 2>&1

$(RESULTS_DIR)/synth.hash: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(RESULTS_DIR)/synth.v: $(RESULTS_DIR)/synth.hash
	@mkdir -p $(SYNTH_SCRATCH)/units
	rm -rf $(RESULTS_DIR)/stages
	$(call synth_run,$(LANES),$(RESULTS_DIR),0)
	@grep -E 'FLOW-04[0-6]|SDC-00|ERROR' $(RESULTS_DIR)/synth.log || true
	$(call synth_run,$(LANES),$(SYNTH_SCRATCH)/units,1)
	$(PYTHON) tools/unit_cells.py $(SYNTH_SCRATCH)/units/cells_by_module.txt \
	  $(RESULTS_DIR)/synth_cells.txt > $(RESULTS_DIR)/synth_units.txt
	@cat $(RESULTS_DIR)/synth_units.txt

# cell count for each lane count, to choose LANES
.PHONY: synth_lanes
synth_lanes:
	@mkdir -p $(RESULTS_DIR)
	@printf '%-6s %8s %10s %10s\n' lanes cells registers area > $(RESULTS_DIR)/lane_cells.txt
	@for lanes in 2 3 4; do \
	  out=$(SYNTH_SCRATCH)/lanes$$lanes; \
	  mkdir -p $$out/units || exit 1; \
	  $(call synth_run,$$lanes,$$out,0) || exit 1; \
	  $(call synth_run,$$lanes,$$out/units,1) || exit 1; \
	  $(PYTHON) tools/unit_cells.py $$out/units/cells_by_module.txt $$out/synth_cells.txt \
	    > $$out/synth_units.txt || exit 1; \
	  awk -v lanes=$$lanes '{ value[$$1] = $$2 } \
	    END { printf "%-6s %8s %10s %10s\n", lanes, value["cells"], value["registers"], value["area"] }' \
	    $$out/synth_results.txt >> $(RESULTS_DIR)/lane_cells.txt; \
	done
	@cat $(RESULTS_DIR)/lane_cells.txt

# layout stage netlists that the flow does not write itself
$(RESULTS_DIR)/%.v: $(RESULTS_DIR)/%.odb
	echo 'write_verilog $@' | $(PNR) -exit -no_init -db $< /dev/stdin

# equivalence of the last netlist with the RTL
EQUIV_NETLIST ?= $(lastword $(wildcard $(RESULTS_DIR)/synth.v $(RESULTS_DIR)/3_place.v \
  $(RESULTS_DIR)/4_cts.v $(RESULTS_DIR)/5_route.v $(RESULTS_DIR)/6_final.v))
EQUIV_BUDGET_S ?= 1800

equivalence: $(EQUIV_NETLIST) $(RESULTS_DIR)/synth.v
	EQUIV=$(EQUIV) SYNTH=$(SYNTH) PYTHON=$(PYTHON) TOP=$(TOP) LANES=$(LANES) RTL_FILES='$(RTL_FILES)' \
	  EQCHECK_BUDGET_S=$(EQUIV_BUDGET_S) EQCHECK_THREADS=$(SYNTH_THREADS) \
	  tools/eqcheck.sh $(EQUIV_NETLIST) $(RESULTS_DIR)/stages $(RESULTS_DIR)/eqcheck
