source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Take their clock pins off the net now and hang them on the register tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# register tree
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# sram clock pins onto the nearest leaf of their own clock
# Each SRAM takes a leaf of its own. Two SRAMs whose clock pins face each other across the
# column gap once took the same leaf, and its edges reached 78 ps at the typical corner.
set sram_leaves {}
foreach entry $sram_clock_pins {
  lassign $entry pin root_net
  set pin_box [$pin getBBox]
  set best_net NULL
  set best_distance inf
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] eq [$root_net getName] ||
        [lsearch -exact $sram_leaves [$net getName]] >= 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {![regexp [format {^clknet_.*_%s$} [$root_net getName]] [$net getName]]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    error "no clock leaf for [[$pin getInst] getName]"
  }
  $pin connect $best_net
  lappend sram_leaves [$best_net getName]

  # An SRAM clock pin loads about 25 fF, as much as the rest of a leaf, and slowed the edges
  # of that leaf's flops past 60 ps at the typical corner, so the leaf driver is upsized.
  [[$best_net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $sram_leaf_buffer]
  puts "cts: [[$pin getInst] getName] clocked from [$best_net getName]"
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair, slow and fast corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_cts
