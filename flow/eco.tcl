source [file join [file dirname [info script]] setup.tcl]

load_stage 6_final 1
set block [ord::get_db_block]

# parasitics of the routed layout, from sign-off where it has run
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/slow.spef] && [file exists $spef_dir/fast.spef]} {
  read_spef -corner slow $spef_dir/slow.spef
  read_spef -corner fast $spef_dir/fast.spef
} else {
  extract_wires
}
report_worst_slack -max
report_worst_slack -min

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells may move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# rewire nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rewired"
global_route -end_incremental

detailed_route -output_drc $scratch_dir/7_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

filler_placement $filler_masters
global_connect
check_placement

extract_wires
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 7_eco
write_def $results_dir/7_eco.def
set physical_only [concat $filler_masters [lmap vt $vt_tags { string cat TAPCELL_ASAP7_75t_ $vt }]]
write_verilog -remove_cells $physical_only $results_dir/7_eco.v
