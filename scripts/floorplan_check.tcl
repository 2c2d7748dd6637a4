set platform_dir $::env(PLATFORM_DIR)
set layout_def $::env(CHECK_DEF)
set netlist_file $::env(CHECK_NETLIST)
set setup_file [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_def $layout_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# outline, fixed at RTL freeze
set die_box {0 0 87.48 599.94}
set core_box {1.08 1.08 86.40 598.86}
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box expected} [list die $die $die_box core $core $core_box] {
  set actual [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
  foreach value $actual reference $expected {
    if {abs($value - $reference) > 0.0005} {
      fail [format "%s is (%s), not the fixed (%s)" $name [join [lmap v $actual { format %.3f $v }] " "] \
        [join [lmap v $expected { format %.3f $v }] " "]]
      break
    }
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2)" [um [$die dx]] [um [$die dy]] \
  $core_width $core_height [expr {$core_width * $core_height}]]

# starting utilization, from the netlist that the floorplan reads
set start_cells 0.0
set start_macros 0.0
set start_instances 0
set unknown_masters {}
set source [open $netlist_file]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} {
    continue
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    lappend unknown_masters $master_name
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set start_macros [expr {$start_macros + $area}]
  } else {
    set start_cells [expr {$start_cells + $area}]
  }
  incr start_instances
}
close $source
if {$start_instances == 0} {
  fail "no instances read from $netlist_file"
}
if {[llength $unknown_masters] > 0} {
  fail "[llength $unknown_masters] netlist instances have no LEF master, such as [lindex $unknown_masters 0]"
}
set start_utilization [expr {($start_cells + $start_macros) / ($core_width * $core_height)}]
puts [format "starting utilization %.2f%%: %d instances, cells %.0f um2, macros %.0f um2 of %s" \
  [expr {100 * $start_utilization}] $start_instances $start_cells $start_macros [file tail $netlist_file]]

# starting utilization of the frozen outline
if {$start_utilization > 0.530} {
  fail [format "starting utilization %.2f%% is above the ceiling of 53.0%%" [expr {100 * $start_utilization}]]
}

# placed utilization
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "placed utilization %.1f%%: cells %.0f um2, macros %.0f um2" \
  [expr {100 * $utilization}] $cell_area $macro_area]
# taps, the tree and repair add up to ten points to the starting 53%
if {$utilization < 0.50 || $utilization > 0.65} {
  fail [format "utilization %.1f%% is outside 50%% to 65%%" [expr {100 * $utilization}]]
}

# macros
set halo_x 2.16
set halo_y 1.08
if {[llength $srams] != 6} {
  fail "[llength $srams] SRAMs, not six"
}
foreach inst $srams {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set west [expr {[$box xMin] == [$core xMin]}]
  set east [expr {[$box xMax] == [$core xMax]}]
  set north_half [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] > $core_middle + 1.0}]
  if {$west} {
    set expected [expr {$north_half ? "R180" : "MY"}]
  } elseif {$east} {
    set expected [expr {$north_half ? "MX" : "R0"}]
  } else {
    fail "[$inst getName] is not flush with the west or east core edge"
    continue
  }
  if {$orient ne $expected} {
    fail "[$inst getName] is $orient, expected $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  puts "macro [$inst getName] [expr {$west ? "west" : "east"}] $orient"
}

# keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - round($halo_x * $dbu) && [$box xMin] < [$keep xMax] + round($halo_x * $dbu) &&
        [$box yMax] > [$keep yMin] - round($halo_y * $dbu) && [$box yMin] < [$keep yMax] + round($halo_y * $dbu)} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of [$sram getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie in SRAM keep-outs"
}

# pin sides
set band 20.0
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
set pin_rules {
  {clk rst_n s_axis_*} west {M6} 1
  {m_axis_*} east {M6} 1
  {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*} north {M5 M7} 0
}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule_found 0
  foreach {patterns side layers middle} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule_found 1
        break
      }
    }
    if {!$rule_found} {
      continue
    }
    incr checked
    set actual [pin_side $bterm]
    if {$actual ne $side} {
      fail "pin $name is on the $actual side, expected $side"
    }
    if {[pin_layer $bterm] ni $layers} {
      fail "pin $name is on [pin_layer $bterm], expected $layers"
    }
    if {$middle} {
      set y [um [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]]
      if {abs($y - $core_middle) > $band} {
        fail [format "pin %s at y %.1f is more than %.0f um from mid-height" $name $y $band]
      }
    }
    break
  }
  if {!$rule_found} {
    fail "pin $name has no side rule"
  }
}
puts "pins: $checked checked"

# scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
# the next flop or the scan output behind a net, through buffers and inverters that repair added,
# clock inverters among them
proc chain_step {net out_net} {
  if {$net eq $out_net} {
    return [list out ""]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [chain_step [$output getNet] $out_net]
          if {[lindex $found 0] ne "none"} {
            return $found
          }
        }
      }
    }
  }
  return [list none ""]
}

set stitched [expr {[llength $scan_flops] > 0 && [[[lindex $scan_flops 0] findITerm SI] getNet] ne "NULL"}]
if {[llength $scan_flops] == 0} {
  fail "no scan flops"
} elseif {$stitched} {
  # both ends of a chain lie in the north sixth of the strip, with the scan ports
  set end_reach [expr {$core_height / 6.0}]
  set top [um [$core yMax]]
  set lengths {}
  set on_chain 0
  for {set i 0} {$i <= 16} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$i\]"] getNet]
    set length 0
    set first ""
    set last ""
    while {$net ne "NULL" && $net ne $out_net} {
      lassign [chain_step $net $out_net] kind next
      if {$kind eq "out"} {
        set net $out_net
        break
      }
      if {$kind ne "flop"} {
        break
      }
      if {$first eq ""} {
        set first $next
      }
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$net ne $out_net} {
      fail "chain $i does not reach scan_out\[$i\]"
      continue
    }
    incr on_chain $length
    foreach end [list $first $last] {
      set y [um [[$end getBBox] yMax]]
      if {$top - $y > $end_reach} {
        fail [format "chain %d ends at %s, %.0f um from the north edge" $i [$end getName] [expr {$top - $y}]]
      }
    }
    if {[regexp {(^|\.)stage(\$|_reg|\[|$)} [$last getName]]} {
      fail "chain $i ends on synchronizer input [$last getName]"
    }
    if {$i < 16} {
      lappend lengths $length
    }
  }
  if {[llength $lengths] == 0} {
    set lengths 0
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  puts "scan: clk chains [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $on_chain of [llength $scan_flops] on chains"
  if {$spread > 1} {
    fail "clk chains differ by $spread flops"
  }
  if {$on_chain != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - $on_chain}] scan flops are on no chain"
  }
} else {
  puts "scan: [llength $scan_flops] flops, not stitched yet"
}

# routing layers
set source [open $setup_file]
set settings [read $source]
close $source
if {![regexp {set signal_layers M[1-7]-M7\s} $settings] || ![regexp {set clock_layers M[1-7]-M7\s} $settings]} {
  fail "the flow does not route signals and clocks up to M7 exactly"
}
set source [open $layout_def]
set in_nets 0
set high_signal 0
while {[gets $source line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (M8|M9|Pad) } $line]} {
    incr high_signal
  }
}
close $source
if {$high_signal > 0} {
  fail "$high_signal signal wires use M8 or above"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
