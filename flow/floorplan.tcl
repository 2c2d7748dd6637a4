source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist_file
link_design $design_top
read_constraints
set_parasitic_models
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline was fixed at RTL freeze, so a later netlist only changes the utilization.
set die_box {0 0 87.48 599.94}
set core_box {1.08 1.08 86.40 598.86}

set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $macro_master} {
      lappend srams $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# sram columns
# Sample memories stand on the west edge and the count and mask memories on the east edge, each
# column listed north to south. The mask sits mid-height, beside the output stream.
proc sram_named {unit} {
  foreach inst $::srams {
    if {[string match "${unit}.*" [$inst getName]] || [string match "${unit}/*" [$inst getName]]} {
      return $inst
    }
  }
  error "no $::macro_master under $unit"
}

set west_column [lmap unit {u_sample0 u_sample1 u_sample2} { sram_named $unit }]
set east_column [lmap unit {u_count0 u_mask u_count1} { sram_named $unit }]
if {[llength $srams] != 6} {
  error "expected six $macro_master instances, found [llength $srams]"
}

set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set column_gap [expr {($core_top - $core_bottom - 3 * $sram_height) / 4}]

# The pins sit on the macro's west edge, address and control at its top and read data in its
# lower part. Each macro turns its address toward mid-height, where the accumulator and the
# port arbiters drive it, so its read data faces the lane at its own end of the strip.
foreach column [list $west_column $east_column] side {west east} {
  set top $core_top
  foreach inst $column {
    set y [expr {$top - $column_gap - $sram_height}]
    set north_half [expr {$y + $sram_height / 2 > $core_middle + 1.0}]
    if {$side eq "west"} {
      set x $core_left
      set orient [expr {$north_half ? "R180" : "MY"}]
    } else {
      set x [expr {$core_right - $sram_width}]
      set orient [expr {$north_half ? "MX" : "R0"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set top $y
  }
}

# taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

set halo_x [expr {int(round($macro_halo_x * $dbu))}]
set halo_y [expr {int(round($macro_halo_y * $dbu))}]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set band_low [expr {$core_middle - $pin_band_height / 2}]
set band_high [expr {$core_middle + $pin_band_height / 2}]
set west_pins [port_names {clk rst_n s_axis_*}]
set east_pins [port_names {m_axis_*}]
set north_pins [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}]

set_io_pin_constraint -region left:$band_low-$band_high -pin_names $west_pins
set_io_pin_constraint -region right:$band_low-$band_high -pin_names $east_pins
set_io_pin_constraint -region top:* -pin_names $north_pins
place_pins -hor_layers M6 -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 0.128

source $flow_dir/pdn.tcl

scan_replace_flops $block

save_stage 2_floorplan
