ECO_SYNTH ?= $(ECO_DIR)/synth.v
ECO_POINTS ?= $(ECO_DIR)/points.txt
ECO_LAYOUT_SCRATCH ?= build/pnr-eco
ECO_LAYOUT_SCRIPTS := eco/function_eco.tcl eco/scan_eco.tcl eco/eco_cones.py eco/frozen_figures.py \
  flow/scan.tcl $(FLOW_SCRIPTS)

# cell views for the netlist change: pin directions from LEF, functions from Liberty
ECO_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
ECO_LIBERTY := $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_RVT_SS_nldm_211120.lib.gz \
  OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz)

.PHONY: eco_layout eco_layout_bad

eco_layout: $(ECO_DIR)/8_eco.gds

# $(call eco_layout_run,POINTS,PATCHED,SCRATCH,RESULTS)
eco_layout_run = mkdir -p $(3) $(4) && \
  $(PYTHON) eco/eco_cones.py --base $(ECO_BASE)/synth.v --patched $(2) --points $(1) \
    --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --plan $(3)/8_eco_plan.txt && \
  RESULTS_DIR=$(4) SCRATCH_DIR=$(3) NETLIST=$(2) ECO_BASE_DB=$(ECO_BASE)/7_eco.odb ECO_PLAN=$(3)/8_eco_plan.txt \
    $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) -log $(3)/8_eco.log eco/function_eco.tcl

# Release 1.2's files are hashed, never prerequisites, so that no rule of the base can run from here.
$(ECO_DIR)/8_eco.hash: FORCE $(ECO_SYNTH) $(ECO_POINTS)
	$(call content_stamp,$@,$(ECO_BASE)/7_eco.odb $(ECO_BASE)/7_eco.def $(ECO_BASE)/synth.v $(ECO_SYNTH) \
	  $(ECO_POINTS) $(ECO_LAYOUT_SCRIPTS),$(LAYOUT_THREADS))

$(ECO_DIR)/8_eco.odb $(ECO_DIR)/8_eco.def $(ECO_DIR)/8_eco.v $(ECO_DIR)/8_eco.except &: $(ECO_DIR)/8_eco.hash
	$(call eco_layout_run,$(ECO_POINTS),$(ECO_SYNTH),$(ECO_LAYOUT_SCRATCH),$(ECO_DIR))
	$(PYTHON) eco/frozen_figures.py $(ECO_BASE)/7_eco.def $(ECO_DIR)/8_eco.def --except-file $(ECO_DIR)/8_eco.except

$(ECO_LAYOUT_SCRATCH)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(abspath $(ECO_DIR)) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_LEF)

$(ECO_DIR)/8_eco.gds: $(ECO_DIR)/8_eco.def $(ECO_LAYOUT_SCRATCH)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=$(TOP) \
	  -rd in_def=$(abspath $<) \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd config_file= -rd seal_file= -rd layer_map= \
	  -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(ECO_LAYOUT_SCRATCH)/klayout.lyt) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT_SCRATCH)/8_eco_gds.log 2>&1

# A patch that drops a register whose readers it leaves alone must stop the stage: here the
# patched netlist loses u_ctrl.busy, which no changed point covers.
ECO_LAYOUT_BAD := $(ECO_LAYOUT_SCRATCH)/bad
ECO_BAD_REGISTER := u_ctrl.busy$$_DFF_P_

eco_layout_bad: $(ECO_SYNTH) $(ECO_POINTS)
	@mkdir -p $(ECO_LAYOUT_BAD)
	$(PYTHON) eco/drop_register.py $(ECO_SYNTH) '$(ECO_BAD_REGISTER)' $(ECO_LAYOUT_BAD)/synth.v
	{ cat $(ECO_POINTS); echo 'removed $(ECO_BAD_REGISTER)'; } > $(ECO_LAYOUT_BAD)/points.txt
	! ( $(call eco_layout_run,$(ECO_LAYOUT_BAD)/points.txt,$(ECO_LAYOUT_BAD)/synth.v,$(ECO_LAYOUT_BAD),$(ECO_LAYOUT_BAD)) )
	grep -q 'removed flop .* is still read by' $(ECO_LAYOUT_BAD)/8_eco.log

# picture of the ECO layout, as the flow draws release 1.2's
.PHONY: eco_layout_picture

eco_layout_picture: $(ECO_DIR)/8_eco.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< LAYOUT_PICTURE=doc/layout-eco.png \
	  $(OPENROAD) -no_init -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl
