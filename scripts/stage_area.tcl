source flow/setup.tcl

# standard-cell area of one saved stage, fillers and decaps left out, and its share of the core
set stage $::env(AREA_STAGE)
read_db $results_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
if {$count == 0} {
  puts "stage area: $stage holds no standard cells"
  exit 1
}
puts [format "stage area: %-12s %6d cells %8.1f um2  utilization %.2f%%" $stage $count $cells \
  [expr {100 * ($cells + $macros) / $core_area}]]
