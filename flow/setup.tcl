set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set scratch_dir $::env(SCRATCH_DIR)
set design_top prd_top
file mkdir $results_dir $scratch_dir

# runs repeat exactly only at a fixed thread count
set_thread_count 8

# libraries
set lib_dir $platform_dir/lib/NLDM
set vt_tags {R L SL}
set macro_master fakeram7_2048x39

proc corner_libraries {process_corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach pattern [list AO_${vt}_${process_corner}_nldm_211120.lib.gz \
                          INVBUF_${vt}_${process_corner}_nldm_220122.lib.gz \
                          OA_${vt}_${process_corner}_nldm_211120.lib.gz \
                          SIMPLE_${vt}_${process_corner}_nldm_211120.lib.gz \
                          SEQ_${vt}_${process_corner}_nldm_220123.lib] {
      lappend files $::lib_dir/asap7sc7p5t_$pattern
    }
  }
  # the SRAM has one view, used at both corners with the derate of the constraints
  lappend files $::lib_dir/$::macro_master.lib
  return $files
}

# A timing view is written with its own corner alone loaded, since with both loaded the fast
# view took the slow clock-to-output.
if {[info exists view_corner]} {
  define_corners $view_corner
  foreach file [corner_libraries [dict get {slow SS fast FF} $view_corner]] {
    read_liberty -corner $view_corner $file
  }
} else {
  define_corners slow fast
  foreach file [corner_libraries SS] {
    read_liberty -corner slow $file
  }
  foreach file [corner_libraries FF] {
    read_liberty -corner fast $file
  }
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/$macro_master.lef]

# constraints
set netlist_file $::env(NETLIST)
set prd_sdc_file $::env(FLOW_SDC)
set scan_enable_free 1

proc read_constraints {} {
  read_sdc $::prd_sdc_file
}

# cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICGx*DC*}
set tap_master TAPCELL_ASAP7_75t_R
set filler_masters {}
foreach vt $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}

# wire and via parasitics
proc set_parasitic_models {} {
  source $::platform_dir/setRC.tcl
  # the platform gives M8 and M9 no resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # clock wires go on M5, about 19 ohm/um against the platform's 51
  set_wire_rc -clock -layer M5
}

# floorplan
set core_utilization 0.53
set core_aspect 7.0
set die_margin 1.08
set macro_halo_x 2.16
set macro_halo_y 1.08
set tap_distance 25
set pin_band_height 40.0

# placement
set place_density 0.62
set cell_padding 1
set max_fanout 32

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
set sram_leaf_buffer BUFx16f_ASAP7_75t_R

# repair
set setup_margin 0
set hold_margin 10

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

proc load_stage {name {clocked 0}} {
  read_db $::results_dir/$name.odb
  if {$clocked} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$clocked} {
    set_propagated_clock [all_clocks]
  }
  set_parasitic_models
  set_dont_use $::dont_use_cells
}

# Extracted parasitics reach timing here only through a parasitics file, so each extraction is
# written out and read back for every loaded corner.
proc extract_wires {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef [file join $::scratch_dir extracted_[pid].spef]
  write_spef $spef
  if {[info exists ::view_corner]} {
    read_spef $spef
  } else {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
  file delete $spef
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
}
