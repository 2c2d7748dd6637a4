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
.PHONY: clock_arrivals stage_area floorplan_check floorplan_check_bad slvt_check slvt_check_bad acs_slack acs_slack_bad acs_slack_final port_skew port_skew_bad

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

floorplan_check: $(RESULTS_DIR)/3_place.def $(NETLIST)
	CHECK_DEF=$(RESULTS_DIR)/3_place.def CHECK_NETLIST=$(NETLIST) $(call check_run,floorplan_check,floorplan_check)

# the heavy netlist is the real one with a seventh SRAM
floorplan_check_bad: $(RESULTS_DIR)/3_place.def $(NETLIST) tests/cases/extra_macro.v
	! CHECK_DEF=tests/cases/floorplan_bad.def CHECK_NETLIST=$(NETLIST) $(call check_run,floorplan_check_bad,floorplan_check)
	grep -q 'FAIL die is' $(SCRATCH_DIR)/floorplan_check_bad.log
	cat $(NETLIST) tests/cases/extra_macro.v > $(SCRATCH_DIR)/floorplan_heavy.v
	! CHECK_DEF=$(RESULTS_DIR)/3_place.def CHECK_NETLIST=$(SCRATCH_DIR)/floorplan_heavy.v \
	  $(call check_run,floorplan_check_heavy,floorplan_check)
	grep -q 'FAIL starting utilization .* is above the ceiling' $(SCRATCH_DIR)/floorplan_check_heavy.log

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

# clock arrivals at every register for the integration notes
clock_arrivals: $(RESULTS_DIR)/7_eco.odb
	$(call check_run,clock_arrivals,clock_arrivals)

# standard-cell area and utilization at every saved stage
LAYOUT_STAGES := 2_floorplan 3_place 4_cts 5_route 6_final 7_eco

stage_area: $(RESULTS_DIR)/7_eco.odb
	@for stage in $(LAYOUT_STAGES); do \
	  AREA_STAGE=$$stage $(call check_run,stage_area_$$stage,stage_area) > /dev/null || exit 1; \
	  grep '^stage area:' $(SCRATCH_DIR)/stage_area_$$stage.log || exit 1; \
	done

port_skew_bad: $(RESULTS_DIR)/4_cts.odb
	BAD_DIR=$(SCRATCH_DIR)/skew_bad $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) -log $(SCRATCH_DIR)/skew_move.log tests/cases/skew_move.tcl
	! RESULTS_DIR=$(SCRATCH_DIR)/skew_bad SKEW_STAGE=4_cts $(call check_run,port_skew_bad,port_skew)

# hand-off views
# Every view comes from the signed-off ECO database. Each corner's model and parasitics are
# written in a session with that corner alone, one session at a time.
VIEW_DIR := $(RESULTS_DIR)/views
VIEW_SDC := $(VIEW_DIR)/$(TOP)_model.sdc
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v _func.sdc _shift.sdc _slow.lib _slow.spef _fast.lib _fast.spef)

view_run = @mkdir -p $(SCRATCH_DIR); VIEW_CORNER=$(1) VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC) \
  VIEW_SETTINGS=$(PNR_VIEW_SETTINGS) $(call layout_run,views_$(1),views)

views: $(VIEW_SDC) $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc \
  $(VIEW_DIR)/$(TOP).lef .WAIT $(VIEW_DIR)/$(TOP)_slow.lib .WAIT $(VIEW_DIR)/$(TOP)_fast.lib

# the models go without the input driver, which a timing model can fold into every arc
$(VIEW_SDC): constraints/func.sdc
	@mkdir -p $(VIEW_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	! grep -n '^[^#]*set_driving_cell' $@.new
	mv $@.new $@

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v &: $(RESULTS_DIR)/7_eco.odb $(VIEW_SDC) flow/views.tcl $(FLOW_SCRIPTS)
	$(call view_run,abstract)

$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.spef: $(RESULTS_DIR)/7_eco.odb $(VIEW_SDC) flow/views.tcl \
  $(PNR_VIEW_SETTINGS) $(FLOW_SCRIPTS)
	$(call view_run,$*)

$(VIEW_DIR)/$(TOP).gds: $(RESULTS_DIR)/7_eco.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# integrator checks of the views
# Each check writes a section with its verdict and figures, and the report gathers them, so a
# check that stops early leaves no verdict and fails there. The sessions run on one thread each.
VIEW_CHECK_DIR := $(RESULTS_DIR)/views_check
VIEW_DEF := $(RESULTS_DIR)/7_eco.def
SIGNOFF_REPORT ?= build/signoff/$(LEVEL)/report.json
VIEW_ARC_LIMIT ?= 3

.SECONDARY: $(VIEW_FILES) $(VIEW_SDC) $(VIEW_CHECK_DIR)/timing_slow.tsv $(VIEW_CHECK_DIR)/timing_fast.tsv
VIEW_SECTIONS := $(addprefix $(VIEW_CHECK_DIR)/,abstract.txt liberty_slow.txt liberty_fast.txt \
  parasitics_slow.txt parasitics_fast.txt lvs.txt constraints.txt)
view_check = $(PYTHON) scripts/views_check.py
view_session = @mkdir -p $(SCRATCH_DIR); $(2) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/$(1).tcl

.PHONY: views_check views_check_bad views_lef_bad views_liberty_bad views_spef_bad views_lvs_bad views_constraints_bad

views_check: views .WAIT $(VIEW_SECTIONS)
	$(view_check) report --top $(TOP) --views $(VIEW_DIR) --out $(VIEW_CHECK_DIR)/report.txt $(VIEW_SECTIONS)

$(VIEW_CHECK_DIR)/abstract.txt: $(VIEW_DIR)/$(TOP).lef $(VIEW_DEF) scripts/views_check.py
	@mkdir -p $(@D); rm -f $@
	-$(view_check) lef --lef $< --def $(VIEW_DEF) --out $@

$(VIEW_CHECK_DIR)/timing_%.tsv: $(VIEW_DEF) $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_SDC) \
  scripts/views_timing.tcl $(FLOW_SCRIPTS)
	@mkdir -p $(@D); rm -f $@
	-$(call view_session,views_timing,VIEW_CORNER=$* VIEW_DEF=$(VIEW_DEF) VIEW_LIB=$(VIEW_DIR)/$(TOP)_$*.lib \
	  VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$*.spef VIEW_SDC=$(VIEW_SDC) VIEW_TIMING_OUT=$@.new) \
	  > $(SCRATCH_DIR)/views_timing_$*.log 2>&1 && mv $@.new $@

$(VIEW_CHECK_DIR)/liberty_%.txt: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_CHECK_DIR)/timing_%.tsv scripts/views_check.py
	@rm -f $@
	-$(view_check) liberty --corner $* --lib $< --sta $(VIEW_CHECK_DIR)/timing_$*.tsv --sdc $(VIEW_SDC) \
	  --spef $(VIEW_DIR)/$(TOP)_$*.spef --log $(SCRATCH_DIR)/views_timing_$*.log --tolerance $(VIEW_ARC_LIMIT) --out $@

$(VIEW_CHECK_DIR)/parasitics_%.txt: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_DIR)/$(TOP).v scripts/views_spef.tcl scripts/views_check.py
	@mkdir -p $(@D); rm -f $@
	-$(call view_session,views_spef,VIEW_CORNER=$* VIEW_NETLIST=$(VIEW_DIR)/$(TOP).v VIEW_SPEF=$<) \
	  > $(SCRATCH_DIR)/views_spef_$*.log 2>&1
	-$(view_check) spef --corner $* --log $(SCRATCH_DIR)/views_spef_$*.log --spef $< \
	  --netlist $(VIEW_DIR)/$(TOP).v --out $@

$(VIEW_CHECK_DIR)/lvs.txt: $(wildcard $(SIGNOFF_REPORT)) $(SIGNOFF_CONFIG) $(VIEW_DIR)/$(TOP).gds $(VIEW_DEF) $(VIEW_DIR)/$(TOP).v scripts/views_check.py
	@mkdir -p $(@D); rm -f $@
	-$(view_check) lvs --report $(SIGNOFF_REPORT) --config $(SIGNOFF_CONFIG) --top $(TOP) \
	  --gds $(VIEW_DIR)/$(TOP).gds --def $(VIEW_DEF) --netlist $(VIEW_DIR)/$(TOP).v --out $@

$(VIEW_CHECK_DIR)/constraints.txt: $(wildcard $(SIGNOFF_REPORT)) $(SIGNOFF_CONFIG) $(VIEW_SDC) \
  $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc scripts/views_check.py
	@mkdir -p $(@D); rm -f $@
	-$(view_check) constraints --report $(SIGNOFF_REPORT) --config $(SIGNOFF_CONFIG) --model $(VIEW_SDC) \
	  --mode func=$(VIEW_DIR)/$(TOP)_func.sdc --mode shift=$(VIEW_DIR)/$(TOP)_shift.sdc --out $@

# each check fails once on a bad input, for the reason it is there
VIEW_BAD_DIR := $(VIEW_CHECK_DIR)/bad

views_check_bad: views_lef_bad views_liberty_bad views_spef_bad views_lvs_bad views_constraints_bad

views_lef_bad: $(VIEW_DIR)/$(TOP).lef $(VIEW_DEF)
	@mkdir -p $(VIEW_BAD_DIR)
	sed -f tests/cases/lef_bad.sed $< > $(VIEW_BAD_DIR)/$(TOP).lef
	! $(view_check) lef --lef $(VIEW_BAD_DIR)/$(TOP).lef --def $(VIEW_DEF) --out $(VIEW_BAD_DIR)/abstract.txt
	grep -q 'FAIL SIZE' $(VIEW_BAD_DIR)/abstract.txt
	grep -q 'FAIL pin .* is on M4' $(VIEW_BAD_DIR)/abstract.txt

views_liberty_bad: $(RESULTS_DIR)/7_eco.odb $(VIEW_SDC) $(VIEW_CHECK_DIR)/timing_slow.tsv
	@mkdir -p $(VIEW_BAD_DIR) $(SCRATCH_DIR)
	VIEW_DIR=$(VIEW_BAD_DIR) VIEW_SDC=$(VIEW_SDC) $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) \
	  -log $(SCRATCH_DIR)/views_no_wires.log tests/cases/views_no_wires.tcl
	! $(view_check) liberty --corner slow --lib $(VIEW_BAD_DIR)/$(TOP)_slow.lib --sta $(VIEW_CHECK_DIR)/timing_slow.tsv \
	  --sdc $(VIEW_SDC) --spef $(VIEW_DIR)/$(TOP)_slow.spef --log $(SCRATCH_DIR)/views_timing_slow.log \
	  --tolerance $(VIEW_ARC_LIMIT) --out $(VIEW_BAD_DIR)/liberty_slow.txt
	grep -q 'FAIL m_axis_tdata.* clock_max .*(optimistic' $(VIEW_BAD_DIR)/liberty_slow.txt

views_spef_bad: $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_DIR)/$(TOP).v
	@mkdir -p $(VIEW_BAD_DIR) $(SCRATCH_DIR)
	sed -f tests/cases/spef_bad.sed $< > $(VIEW_BAD_DIR)/$(TOP)_slow.spef
	$(call view_session,views_spef,VIEW_CORNER=slow VIEW_NETLIST=$(VIEW_DIR)/$(TOP).v \
	  VIEW_SPEF=$(VIEW_BAD_DIR)/$(TOP)_slow.spef) > $(SCRATCH_DIR)/views_spef_bad.log 2>&1
	! $(view_check) spef --corner slow --log $(SCRATCH_DIR)/views_spef_bad.log \
	  --spef $(VIEW_BAD_DIR)/$(TOP)_slow.spef --netlist $(VIEW_DIR)/$(TOP).v --out $(VIEW_BAD_DIR)/parasitics_slow.txt
	grep -q 'FAIL while reading' $(VIEW_BAD_DIR)/parasitics_slow.txt
	grep -q 'FAIL [1-9][0-9]* loaded drivers have no parasitics' $(VIEW_BAD_DIR)/parasitics_slow.txt

views_lvs_bad: $(SIGNOFF_REPORT) $(VIEW_DIR)/$(TOP).gds $(VIEW_DEF) $(VIEW_DIR)/$(TOP).v
	@mkdir -p $(VIEW_BAD_DIR)
	! $(view_check) lvs --report tests/cases/signoff_lvs_fail.json --config $(SIGNOFF_CONFIG) --top $(TOP) \
	  --gds $(VIEW_DIR)/$(TOP).gds --def $(VIEW_DEF) --netlist $(VIEW_DIR)/$(TOP).v --out $(VIEW_BAD_DIR)/lvs_report.txt
	grep -q "FAIL sign-off's lvs check is fail" $(VIEW_BAD_DIR)/lvs_report.txt
	$(PYTHON) tests/cases/netlist_swap.py $(VIEW_DIR)/$(TOP).v $(VIEW_BAD_DIR)/$(TOP).v
	! $(view_check) lvs --report $(SIGNOFF_REPORT) --config $(SIGNOFF_CONFIG) --top $(TOP) \
	  --gds $(VIEW_DIR)/$(TOP).gds --def $(VIEW_DEF) --netlist $(VIEW_BAD_DIR)/$(TOP).v --out $(VIEW_BAD_DIR)/lvs_netlist.txt
	grep -q 'FAIL a netlist net joins' $(VIEW_BAD_DIR)/lvs_netlist.txt

views_constraints_bad: $(SIGNOFF_REPORT) $(VIEW_SDC) $(VIEW_DIR)/$(TOP)_shift.sdc
	@mkdir -p $(VIEW_BAD_DIR)
	! $(view_check) constraints --report $(SIGNOFF_REPORT) --config $(SIGNOFF_CONFIG) --model $(VIEW_SDC) \
	  --mode func=tests/cases/acs_tight.sdc --mode shift=$(VIEW_DIR)/$(TOP)_shift.sdc --out $(VIEW_BAD_DIR)/constraints.txt
	grep -q 'FAIL tests/cases/acs_tight.sdc is not' $(VIEW_BAD_DIR)/constraints.txt
