PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESULTS_DIR ?= build/prd
SCRATCH_DIR ?= build/pnr
NETLIST ?= $(RESULTS_DIR)/synth.v
FLOW_SDC ?= constraints/func.sdc
LAYOUT_THREADS := 8

$(if $(PNR),,$(error PNR names no place-and-route tool: include tools/tools.mk))

export PLATFORM_DIR RESULTS_DIR SCRATCH_DIR NETLIST FLOW_SDC

layout_run = $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) -log $(SCRATCH_DIR)/$(1).log flow/$(2).tcl

# Each stage hangs on a stamp of its inputs' content (the netlist, the scripts, the previous
# stage's stamp), so a stage reruns only when something it reads has changed.
FLOW_SCRIPTS := flow/setup.tcl
GDS_EMPTY_CELLS := fakeram.*

.PHONY: floorplan place cts route finish layout eco layout_picture views
.PHONY: floorplan_check floorplan_check_bad slvt_check slvt_check_bad acs_slack acs_slack_bad acs_slack_final port_skew port_skew_bad

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
finish: $(RESULTS_DIR)/6_final.odb
# the routed database after its ECO round is the hand-off
layout: $(RESULTS_DIR)/7_eco.gds

$(RESULTS_DIR)/2_floorplan.hash: FORCE $(NETLIST)
	$(call content_stamp,$@,$(NETLIST) $(FLOW_SDC) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_SCRIPTS),$(LAYOUT_THREADS))

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.hash
	@mkdir -p $(SCRATCH_DIR)
	$(call layout_run,2_floorplan,floorplan)

$(RESULTS_DIR)/3_place.hash: FORCE $(RESULTS_DIR)/2_floorplan.odb
	$(call content_stamp,$@,$(RESULTS_DIR)/2_floorplan.hash flow/place.tcl flow/scan.tcl $(FLOW_SCRIPTS),$(LAYOUT_THREADS))

$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def: $(RESULTS_DIR)/3_place.hash
	$(call layout_run,3_place,place)

$(RESULTS_DIR)/4_cts.hash: FORCE $(RESULTS_DIR)/3_place.odb
	$(call content_stamp,$@,$(RESULTS_DIR)/3_place.hash flow/cts.tcl $(FLOW_SCRIPTS),$(LAYOUT_THREADS))

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.hash
	$(call layout_run,4_cts,cts)

$(RESULTS_DIR)/5_route.hash: FORCE $(RESULTS_DIR)/4_cts.odb
	$(call content_stamp,$@,$(RESULTS_DIR)/4_cts.hash flow/route.tcl $(FLOW_SCRIPTS),$(LAYOUT_THREADS))

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.hash
	$(call layout_run,5_route,route)

$(RESULTS_DIR)/6_final.hash: FORCE $(RESULTS_DIR)/5_route.odb
	$(call content_stamp,$@,$(RESULTS_DIR)/5_route.hash flow/finish.tcl $(FLOW_SCRIPTS),$(LAYOUT_THREADS))

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v: $(RESULTS_DIR)/6_final.hash
	$(call layout_run,6_final,finish)

$(SCRATCH_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(abspath $(RESULTS_DIR)) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef

# the SRAM abstracts have no GDS, so their cells stay empty in the stream
$(RESULTS_DIR)/%.gds: $(RESULTS_DIR)/%.def $(SCRATCH_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=prd_top \
	  -rd in_def=$(abspath $<) \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd config_file= -rd seal_file= -rd layer_map= \
	  -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(SCRATCH_DIR)/klayout.lyt) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SCRATCH_DIR)/$*_gds.log 2>&1

eco: $(RESULTS_DIR)/7_eco.gds

$(RESULTS_DIR)/7_eco.hash: FORCE $(RESULTS_DIR)/6_final.odb
	$(call content_stamp,$@,$(RESULTS_DIR)/6_final.hash flow/eco.tcl $(FLOW_SCRIPTS),$(LAYOUT_THREADS))

$(RESULTS_DIR)/7_eco.odb $(RESULTS_DIR)/7_eco.def $(RESULTS_DIR)/7_eco.v: $(RESULTS_DIR)/7_eco.hash
	$(call layout_run,7_eco,eco)

layout_picture: $(RESULTS_DIR)/7_eco.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(RESULTS_DIR)/7_eco.def LAYOUT_PICTURE=doc/layout.png $(OPENROAD) -no_init -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl

check_run = $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) -log $(SCRATCH_DIR)/$(1).log scripts/$(2).tcl

floorplan_check: $(RESULTS_DIR)/3_place.def
	CHECK_DEF=$(RESULTS_DIR)/3_place.def $(call check_run,floorplan_check,floorplan_check)

floorplan_check_bad:
	! CHECK_DEF=tests/cases/floorplan_bad.def $(call check_run,floorplan_check_bad,floorplan_check)

slvt_check: $(RESULTS_DIR)/7_eco.v
	$(PYTHON) scripts/slvt_share.py $<

slvt_check_bad:
	! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.v

acs_slack: $(RESULTS_DIR)/3_place.odb
	ACS_STAGE=3_place $(call check_run,acs_slack,acs_slack)

acs_slack_bad: $(RESULTS_DIR)/3_place.odb
	! FLOW_SDC=tests/cases/acs_tight.sdc ACS_STAGE=3_place $(call check_run,acs_slack_bad,acs_slack)

acs_slack_final: $(RESULTS_DIR)/7_eco.odb
	ACS_STAGE=7_eco $(call check_run,acs_slack_final,acs_slack)

# project checks that the whole sign-off adds
SIGNOFF_CHECKS += floorplan_check slvt_check acs_slack_final port_skew

port_skew: $(RESULTS_DIR)/7_eco.odb
	SKEW_STAGE=7_eco $(call check_run,port_skew,port_skew)

port_skew_bad: $(RESULTS_DIR)/4_cts.odb
	BAD_DIR=$(SCRATCH_DIR)/skew_bad $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) -log $(SCRATCH_DIR)/skew_move.log tests/cases/skew_move.tcl
	! RESULTS_DIR=$(SCRATCH_DIR)/skew_bad SKEW_STAGE=4_cts $(call check_run,port_skew_bad,port_skew)

# hand-off views of the block: abstract, netlist, timing models and parasitics of both corners
VIEW_DIR := $(RESULTS_DIR)/views
views: $(VIEW_DIR)/prd_top_slow.lib $(VIEW_DIR)/prd_top_fast.lib $(VIEW_DIR)/prd_top.sdc $(RESULTS_DIR)/7_eco.gds

$(VIEW_DIR)/prd_top_%.lib: $(RESULTS_DIR)/7_eco.odb flow/views.tcl constraints/func.sdc
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* $(call layout_run,views_$*,views)

$(VIEW_DIR)/prd_top.sdc: constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEW_DIR)
	cp constraints/func.sdc $(VIEW_DIR)/prd_top_func.sdc
	cp constraints/shift.sdc $(VIEW_DIR)/prd_top_shift.sdc
	cp constraints/func.sdc $@
