source [file join [file dirname [info script]] setup.tcl]

load_stage 5_route 1

# fill
filler_placement $filler_masters
global_connect
check_placement

# timing on extracted wires
extract_wires
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 6_final
write_def $results_dir/6_final.def
set physical_only [concat $filler_masters [lmap vt $vt_tags { string cat TAPCELL_ASAP7_75t_ $vt }]]
write_verilog -remove_cells $physical_only $results_dir/6_final.v
