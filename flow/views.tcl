if {$::env(VIEW_CORNER) ne "abstract"} {
  set view_corner $::env(VIEW_CORNER)
}
source [file join [file dirname [info script]] setup.tcl]

# The model is of the func mode as signed off, so scan_en is held low, and its constraints have
# no driving cell, which the model would otherwise fold into every arc.
set scan_enable_free 0
set prd_sdc_file $::env(VIEW_SDC)

load_stage 7_eco 1
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

if {![info exists view_corner]} {
  # abstract and netlist
  write_abstract_lef $view_dir/$design_top.lef
  write_verilog $view_dir/$design_top.v -remove_cells [concat $filler_masters \
    [lmap vt $vt_tags { string cat TAPCELL_ASAP7_75t_ $vt }]]
} else {
  # parasitics and timing model of this corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/${design_top}_$view_corner.spef
  read_spef $view_dir/${design_top}_$view_corner.spef

  # The router times the inputs of a gate that share one net as switching together, unlike
  # sign-off, so its settings in VIEW_SETTINGS have the model time each input alone.
  if {[info exists ::env(VIEW_SETTINGS)] && $::env(VIEW_SETTINGS) ne ""} {
    source $::env(VIEW_SETTINGS)
  }
  write_timing_model -corner $view_corner -library_name ${design_top}_$view_corner \
    $view_dir/${design_top}_$view_corner.lib
}
