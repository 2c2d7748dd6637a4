set scan_core_chains 16
set scan_bus_chain 16

proc scan_replace_flops {block} {
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$inst getName]"
    }

    # the scan flop has two more pins, so it is a new instance under the old name
    set name [$inst getName]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    $inst setLocation {*}$location
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr count
  }
  global_connect
  puts "scan: $count flops replaced"
}

# first stage of a two-flop synchronizer, which no chain may end on
proc scan_is_sync_input {inst} {
  regexp {(^|\.)stage(\$|_reg|\[|$)} [lindex [split [$inst getName] "/"] end]
}

proc scan_flops_of_clock {block clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_position {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# Each chain runs south down the west half of its slice and north again up the east half, so
# that both ends lie near the scan ports on the north edge.
proc scan_order_slice {placed} {
  set by_x [lsort -integer -index 0 $placed]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $by_x $half end]]
  set order [lmap entry [concat $down $up] { lindex $entry 2 }]
  if {[llength $order] > 1 && [scan_is_sync_input [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_connect_chain {block index order} {
  set net [scan_port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
      $output connect $net
    }
  }

  # the scan output was tied off in the netlist: drop the tie and drive it from the chain
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
}

proc scan_stitch_chains {block} {
  set core_flops [scan_flops_of_clock $block clk]
  set bus_flops [scan_flops_of_clock $block pclk]
  set chains $::scan_core_chains
  set total [llength $core_flops]

  # chain ends
  # Most core flops sit well south of the scan ports, so each chain takes two of the
  # northernmost flops as its first and last, and its slice of the strip in between.
  set by_y [lsort -integer -decreasing -index 1 [lmap inst $core_flops { scan_position $inst }]]
  set ends {}
  set rest {}
  foreach entry $by_y {
    if {[llength $ends] < 2 * $chains && ![scan_is_sync_input [lindex $entry 2]]} {
      lappend ends $entry
    } else {
      lappend rest $entry
    }
  }
  set ends [lsort -integer -index 0 $ends]

  # equal slices by x, so chain lengths differ by one flop at most
  set by_x [lsort -integer -index 0 $rest]
  set inner [llength $by_x]
  set start 0
  for {set i 0} {$i < $chains} {incr i} {
    set end [expr {($i + 1) * $inner / $chains}]
    set first [lindex $ends [expr {2 * $i}] 2]
    set last [lindex $ends [expr {2 * $i + 1}] 2]
    set order [concat [list $first] [scan_order_slice [lrange $by_x $start [expr {$end - 1}]]] [list $last]]
    scan_connect_chain $block $i $order
    puts "scan: chain $i on clk, [llength $order] flops"
    set start $end
  }

  set order [scan_order_slice [lmap inst $bus_flops { scan_position $inst }]]
  scan_connect_chain $block $::scan_bus_chain $order
  puts "scan: chain $::scan_bus_chain on pclk, [llength $order] flops"

  set unchained [expr {[llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] SDFH*]] - $total - [llength $bus_flops]}]
  if {$unchained != 0} {
    error "scan: $unchained scan flops are on no chain"
  }
}
