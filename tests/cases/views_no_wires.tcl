# a model written before the parasitics are read back, so its timer sees no wires
set view_corner slow
source flow/setup.tcl
set scan_enable_free 0
set prd_sdc_file $::env(VIEW_SDC)
load_stage 7_eco 1
write_timing_model -corner slow -library_name ${design_top}_slow $::env(VIEW_DIR)/${design_top}_slow.lib
