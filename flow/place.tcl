source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_stage 2_floorplan
set block [ord::get_db_block]

# first pass, for the scan order
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding
scan_stitch_chains $block

# timing-driven placement
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# electrical repair
# the fanout limit also gives scan_en its own buffer tree
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
buffer_ports
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# legalize
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $scratch_dir/3_place_setup.rpt

save_stage 3_place
write_def $results_dir/3_place.def
