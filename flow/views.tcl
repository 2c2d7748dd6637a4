set view_corner $::env(VIEW_CORNER)
set timing_view 1
source [file join [file dirname [info script]] setup.tcl]

load_stage 7_eco 1
set view_dir $results_dir/views
file mkdir $view_dir

# parasitics and timing model of this corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design_top}_$view_corner.spef
write_timing_model -corner $view_corner -library_name ${design_top}_$view_corner \
  $view_dir/${design_top}_$view_corner.lib

# abstract, once
if {$view_corner eq "slow"} {
  write_abstract_lef $view_dir/$design_top.lef
  write_verilog $view_dir/$design_top.v -remove_cells [concat $filler_masters \
    [lmap vt $vt_tags { string cat TAPCELL_ASAP7_75t_ $vt }]]
}
