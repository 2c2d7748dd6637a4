source flow/setup.tcl

set stage [expr {[info exists ::env(ACS_STAGE)] ? $::env(ACS_STAGE) : "3_place"}]
set routed [expr {$stage ni {2_floorplan 3_place 4_cts}}]
load_stage $stage [expr {$stage ni {2_floorplan 3_place}}]
if {$routed} {
  extract_wires
} else {
  estimate_parasitics -placement
}

# path-metric and validity registers of each lane
set lanes {}
foreach cell [get_cells -quiet {*u_lane.metric[* *u_lane.state_valid[*}] {
  if {[regexp {^(.*u_lane)\.(metric|state_valid)\[} [get_full_name $cell] -> lane]} {
    dict lappend lanes $lane $cell
  }
}
if {[dict size $lanes] == 0} {
  puts "acs: no path-metric registers found"
  exit 1
}

# tail registers of each lane: its entry, its levels and the flush register they end in
set tails {}
foreach cell [get_cells -quiet {*u_lane.u_tail.entry* *u_lane.u_tail.level* *u_lane.flush_bits[*}] {
  if {[regexp {^(.*u_lane)\.(u_tail\.entry|u_tail\.level|flush_bits\[)} [get_full_name $cell] -> lane]} {
    dict lappend tails $lane $cell
  }
}
if {[dict size $tails] != [dict size $lanes]} {
  puts "acs: [dict size $tails] tails found for [dict size $lanes] lanes"
  exit 1
}

set worst inf
dict for {lane cells} $lanes {
  set path [lindex [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "acs: $lane has no timed loop path"
    exit 1
  }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "acs %-40s %4d registers  slack %7.1f ps  %s -> %s" $lane [llength $cells] $slack $from $to]
  set worst [expr {min($worst, $slack)}]
}

dict for {lane cells} $tails {
  set path [lindex [find_timing_paths -to $cells -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "acs: $lane has no timed tail path"
    exit 1
  }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "tail %-39s %4d registers  slack %7.1f ps  %s -> %s" $lane [llength $cells] $slack $from $to]
  set worst [expr {min($worst, $slack)}]
}
puts [format "acs worst slack %.1f ps, loop and tail" $worst]
if {$worst < 0} {
  exit 1
}
