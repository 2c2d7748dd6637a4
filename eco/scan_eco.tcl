proc scan_eco_passes {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_eco_next {block net end} {
  set reached {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end} {
        lappend reached [list "" $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list $inst $iterm]
      } elseif {[scan_eco_passes $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# The scan output's own buffer is the entry of the chain's end, so that it stays on the port.
proc scan_eco_end_entry {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[scan_eco_passes $driver] && [llength [$net getITerms]] == 1} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            return $input
          }
        }
      }
    }
  }
  return $bterm
}

# A chain is a list of elements {flop entry}, where entry is the pin by which the chain reaches
# the flop (its SI), and it ends with {"" entry} for the input of the scan output's buffer.
# Buffers and inverters between two elements belong to the link and stay where they are.
proc scan_eco_trace {block index} {
  set start "scan_in\[$index\]"
  set end "scan_out\[$index\]"
  set net [[$block findBTerm $start] getNet]
  set chain {}
  while {1} {
    set reached [scan_eco_next $block $net $end]
    if {[llength $reached] != 1} {
      error "scan: chain $index breaks after [llength $chain] flops ([llength $reached] ways on)"
    }
    lassign [lindex $reached 0] inst entry
    if {$inst eq ""} {
      lappend chain [list "" [scan_eco_end_entry $entry]]
      return $chain
    }
    lappend chain [list $inst $entry]
    set net [[$inst findITerm QN] getNet]
  }
}

proc scan_eco_chains {block} {
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lappend chains [scan_eco_trace $block $index]
  }
  return $chains
}

proc scan_eco_lengths {chains} {
  lmap chain $chains { expr {[llength $chain] - 1} }
}

proc scan_eco_connect {entry net} {
  set old [eco_connect $entry $net]
  if {$old ne "NULL"} {
    lappend ::released [$old getName]
  }
}

proc scan_eco_point {block element port} {
  lassign $element inst entry
  if {$inst ne ""} {
    return [lrange [scan_position $inst] 0 1]
  }
  set box [[$block findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# cheapest place in a chain for a flop at point, as {cost position}
proc scan_eco_best_place {block chain index point sync_input} {
  set best {}
  set previous [scan_eco_point $block {"" ""} "scan_in\[$index\]"]
  set last [expr {[llength $chain] - 1}]
  for {set position 0} {$position <= $last} {incr position} {
    set element [lindex $chain $position]
    set next [scan_eco_point $block $element "scan_out\[$index\]"]
    # no chain may end on a synchronizer's first stage
    if {!($sync_input && $position == $last)} {
      set cost [expr {[scan_eco_distance $previous $point] + [scan_eco_distance $point $next] - [scan_eco_distance $previous $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $position]
      }
    }
    set previous $next
  }
  return $best
}

# take a flop out of its chain; the link into it now runs on to the next element
proc scan_eco_unlink {chains inst} {
  set index 0
  foreach chain $chains {
    set position [lsearch -exact -index 0 $chain $inst]
    if {$position >= 0} {
      set into [[lindex $chain $position 1] getNet]
      scan_eco_connect [lindex $chain [expr {$position + 1}] 1] $into
      if {$position == [llength $chain] - 2 && [llength $chain] > 2 &&
          [scan_is_sync_input [lindex $chain end-2 0]]} {
        error "scan: chain $index would end on synchronizer input [[lindex $chain end-2 0] getName]"
      }
      return [lreplace $chains $index $index [lreplace $chain $position $position]]
    }
    incr index
  }
  error "scan: [$inst getName] is on no chain"
}

# put a flop into a chain ahead of the element at position
proc scan_eco_link {block chains index position inst} {
  set chain [lindex $chains $index]
  set entry [lindex $chain $position 1]
  set into [$entry getNet]
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_scan_[$inst getId]"]
    $output connect $net
  }
  scan_eco_connect $entry $net
  set si [$inst findITerm SI]
  eco_connect $si $into
  set chain [linsert $chain $position [list $inst $si]]
  lreplace $chains $index $index $chain
}

# Added flops go to the chains of their clock. The clk chains must stay within one flop of each
# other, so each chain is first given what it lacks of the shortest length, then the nearest
# chains take one more each until the flops are placed. Among those allowed, the flop and chain
# of least added wire go first.
proc scan_eco_stitch {block chains chain_indices flops} {
  set lengths {}
  foreach index $chain_indices {
    dict set lengths $index [expr {[llength [lindex $chains $index]] - 1}]
  }
  set total [expr {[tcl::mathop::+ {*}[dict values $lengths]] + [llength $flops]}]
  set floor [expr {$total / [llength $chain_indices]}]
  set above [expr {$total % [llength $chain_indices]}]
  foreach index $chain_indices {
    set length [dict get $lengths $index]
    if {$length > $floor + 1 || ($length == $floor + 1 && [incr above -1] < 0)} {
      error "scan: chain $index has $length flops, more than insertion alone can balance"
    }
  }

  set pending $flops
  while {[llength $pending] > 0} {
    set lacking 0
    foreach index $chain_indices {
      incr lacking [expr {max(0, $floor - [dict get $lengths $index])}]
    }
    set best {}
    foreach inst $pending {
      set point [lrange [scan_position $inst] 0 1]
      foreach index $chain_indices {
        set length [dict get $lengths $index]
        set open [expr {$length < $floor || ($length == $floor && $above > 0 && $lacking < [llength $pending])}]
        if {!$open} {
          continue
        }
        lassign [scan_eco_best_place $block [lindex $chains $index] $index $point [scan_is_sync_input $inst]] cost position
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $inst $index $position]
        }
      }
    }
    if {$best eq ""} {
      error "scan: no chain can take [llength $pending] added flops"
    }
    lassign $best cost inst index position
    if {[dict get $lengths $index] == $floor} {
      incr above -1
    }
    set chains [scan_eco_link $block $chains $index $position $inst]
    dict incr lengths $index
    set pending [lsearch -all -inline -not -exact $pending $inst]
    set microns [expr {double($cost) / [$block getDbUnitsPerMicron]}]
    puts "scan: [$inst getName] into chain $index at $position, [format %.1f $microns] um more wire"
  }
  return $chains
}
