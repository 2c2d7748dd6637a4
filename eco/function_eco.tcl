set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source [file join $flow_dir scan.tcl]
source [file join $eco_dir scan_eco.tcl]

set stage 8_eco
set prefix eco_

# base layout
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_models
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}
set chains [scan_eco_chains $block]
set lengths_before [scan_eco_lengths $chains]
puts "eco: chains before $lengths_before"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# nets whose pins change, for rerouting
set touched {}
proc eco_touch {net} {
  dict set ::touched [$net getName] 1
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
  return $old
}

# Brackets in a cell or net name are escaped, as in the base layout, where only ports have bits.
proc eco_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_mean {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / $count}]
}

# A net of the plan: a new net, a pin of a base cell, or a port. Input ports are taken behind
# their port buffer, where the base loads are.
proc eco_net {reference} {
  lassign $reference kind name pin
  set block $::block
  switch $kind {
    new {
      set net [$block findNet [eco_name $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name $name]]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the base layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::prefix[$inst getId]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name in the base layout"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [scan_eco_passes [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
  }
  if {$kind ne "new"} {
    dict set ::leaf_nets [$net getName] 1
  }
  return $net
}

proc eco_sweepable {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] eq "CORE" &&
        ![regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Base cells that drive nothing after the edits go, and so on back through their inputs.
proc eco_sweep {names} {
  set block $::block
  set swept {}
  while {[llength $names] > 0} {
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] < [llength [$net getITerms]]} {
      continue
    }
    if {[llength $drivers] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    if {![eco_sweepable $inst]} {
      continue
    }
    set inputs {}
    set outputs {}
    set busy 0
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach other [$pin_net getITerms] {
          set busy [expr {$busy || [$other isInputSignal]}]
        }
        set busy [expr {$busy || [llength [$pin_net getBTerms]] > 0}]
        lappend outputs [$pin_net getName]
      } else {
        lappend inputs [$pin_net getName]
        eco_touch $pin_net
      }
    }
    if {$busy} {
      continue
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      set dead [$block findNet $output]
      if {$dead ne "NULL"} {
        odb::dbNet_destroy $dead
      }
    }
    lappend names {*}$inputs
  }
  return $swept
}

# Leaves of a buffer tree, as {net sinks x y}: the tree runs from a clock gate's output or a
# port through buffers and inverter pairs, and a leaf is a net of the root's own sense that
# reaches the given pin of registers.
proc eco_tree_leaves {source pin} {
  lassign $source kind name
  set block $::block
  if {$kind eq "gate"} {
    set net [[[$block findInst $name] findITerm GCLK] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  set leaves {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq $pin} {
        lappend sinks [eco_center $inst]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]]
      }
    }
    if {[llength $sinks] > 0 && !$inverted} {
      lappend leaves [list $net [llength $sinks] {*}[eco_mean $sinks]]
    }
  }
  return $leaves
}

# New sinks join the nearest leaf within reach. A leaf takes one new sink for every eight it
# had, and at least one, so that its driver, which stays as it is, sees little more load.
# Sinks that find no such leaf get a copy of the nearest leaf's driver, fed from the same net,
# which takes as many sinks as the fullest leaf of that driver. A new gate has no leaves yet:
# its sinks get copies of the leaf drivers of the base gate that it copies, fed from its output.
set leaf_reach 20
set copy_count 0
proc eco_tree_connect {source pin insts} {
  set block $::block
  set reach [expr {$::leaf_reach * [$block getDbUnitsPerMicron]}]
  set leaves [eco_tree_leaves $source $pin]
  set models $leaves
  set feed ""
  if {[llength $leaves] == 0 && [dict exists $::gate_models [lindex $source 1]]} {
    set models [eco_tree_leaves [list gate [dict get $::gate_models [lindex $source 1]]] $pin]
    set feed [[[$block findInst [lindex $source 1]] findITerm GCLK] getNet]
  }
  if {[llength $models] == 0} {
    error "eco: the tree of $source reaches no register $pin"
  }
  set fullest {}
  foreach leaf $models {
    lassign $leaf net count
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {![dict exists $fullest [$master getName]] || [dict get $fullest [$master getName]] < $count} {
      dict set fullest [$master getName] [expr {min($count, $::max_fanout)}]
    }
  }
  set taken {}
  set copies {}
  foreach inst $insts {
    set point [eco_center $inst]
    set best {}
    foreach leaf $leaves {
      lassign $leaf net count x y
      set distance [scan_eco_distance [list $x $y] $point]
      set added [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
      if {$distance <= $reach && $added < max(1, $count / 8) && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $net]
      }
    }
    foreach copy $copies {
      lassign $copy net limit
      set distance [scan_eco_distance [eco_center [[$net getFirstOutput] getInst]] $point]
      if {$distance <= $reach && [dict get $taken [$net getName]] < $limit && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $net]
      }
    }
    if {$best eq ""} {
      set nearest [lindex [lsort -integer -index 0 [lmap leaf $models {
        list [scan_eco_distance [lrange $leaf 2 3] $point] [lindex $leaf 0]
      }]] 0 1]
      set driver [[$nearest getFirstOutput] getInst]
      set kind [string tolower $pin]
      set copy [odb::dbInst_create $block [$driver getMaster] "$::prefix${kind}_buffer_[incr ::copy_count]"]
      set net [odb::dbNet_create $block "$::prefix${kind}_leaf_$::copy_count"]
      $net setSigType [$nearest getSigType]
      foreach iterm [$driver getITerms] {
        set copy_pin [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
          eco_connect $copy_pin [expr {$feed eq "" ? [$iterm getNet] : $feed}]
        } elseif {[$iterm isOutputSignal]} {
          eco_connect $copy_pin $net
        }
      }
      $copy setOrient R0
      $copy setLocation {*}$point
      $copy setPlacementStatus PLACED
      lappend copies [list $net [dict get $fullest [[$driver getMaster] getName]]]
      puts "eco: [$copy getName] copies [$driver getName] for new $pin sinks"
      set best [list 0 $net]
    }
    set net [lindex $best 1]
    eco_connect [$inst findITerm $pin] $net
    dict incr taken [$net getName]
  }

  # each copy stands among its sinks
  foreach copy $copies {
    set net [lindex $copy 0]
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [eco_center [$iterm getInst]] : [continue]} }]
    [[$net getFirstOutput] getInst] setLocation {*}[eco_mean $sinks]
  }
}

proc eco_moved {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  return $moved
}

proc eco_state {inst} {
  list [$inst getLocation] [[$inst getMaster] getName] [lmap iterm [$inst getITerms] { $iterm getNet }]
}

# Base cells are held while the new ones are legalized, and every net whose pins changed is
# routed again: nets of new cells that were placed, sized or wired anew since the last round,
# and the nets that edits left.
set settled {}
proc eco_place_and_reroute {} {
  set block $::block
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] ||
        ([dict exists $::settled $name] && [dict get $::settled $name] eq [eco_state $inst])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        eco_touch [$iterm getNet]
      }
    }
    dict set ::settled $name [eco_state $inst]
  }
  set rewired 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
  set ::touched {}
  global_route -end_incremental
  return $rewired
}

proc eco_report_slack {when} {
  foreach corner {slow fast} {
    puts [format "eco: %s, worst slack at %s: setup %.2f, hold %.2f" $when $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  if {[llength $::endpoint_pins] == 0} {
    return
  }
  set setup inf
  set hold inf
  foreach pin [get_pins $::endpoint_pins] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "eco: %s, worst slack of the changed endpoints: setup %.2f, hold %.2f" $when $setup $hold]
}

# netlist edits
set leaf_nets {}
set plan {}
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend plan $line
  }
}
close $file

set added_flops {}
set gate_models {}
set new_cells {}
set replaced {}
set removed_flops {}
set clock_moves {}
set endpoint_pins {}
foreach step $plan {
  switch [lindex $step 0] {
    flop {
      lassign $step - name master source root
      if {$root ni {clk pclk}} {
        error "eco: added flop $name is clocked from '$root', which has no scan chain"
      }
      if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
        error "eco: added flop $name is a $master, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] [eco_name $name]]
      if {$inst eq "NULL"} {
        error "eco: added flop $name is already in the base layout"
      }
      lappend added_flops [list $inst $source $root]
    }
    gate {
      # a new clock gate copies the cell, clock and scan enable of a base gate
      lassign $step - name model
      set model_inst [$block findInst $model]
      set inst [odb::dbInst_create $block [$model_inst getMaster] [eco_name $name]]
      if {$inst eq "NULL"} {
        error "eco: clock gate $name is already in the base layout"
      }
      foreach pin {CLK SE} {
        eco_connect [$inst findITerm $pin] [[$model_inst findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "$::prefix[$inst getId]_GCLK"]
      $output setSigType CLOCK
      eco_connect [$inst findITerm GCLK] $output
      dict set gate_models $name $model
      lappend new_cells $inst
    }
    cell {
      lassign $step - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
      if {$inst eq "NULL"} {
        error "eco: cell $name is already in the base layout"
      }
      lappend new_cells $inst
    }
    pin {
      lassign $step - name pin reference
      eco_connect [[$block findInst $name] findITerm $pin] [eco_net $reference]
    }
    endpoint {
      lassign $step - target reference
      lassign $target kind name pin
      set net [eco_net $reference]
      if {$kind eq "pin"} {
        set iterm [[$block findInst $name] findITerm $pin]
      } else {
        # an output keeps its port buffer, which takes the new logic
        set port_net [[$block findBTerm $name] getNet]
        set buffer [lmap item [$port_net getITerms] { expr {[$item isOutputSignal] ? [$item getInst] : [continue]} }]
        if {[llength $buffer] != 1 || ![scan_eco_passes $buffer]} {
          error "eco: output $name has no port buffer"
        }
        set iterm [$buffer findITerm A]
      }
      lappend endpoint_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set old [eco_connect $iterm $net]
      if {$old ne "NULL"} {
        lappend replaced [$old getName]
      }
    }
    clock {
      lappend clock_moves [lrange $step 1 2]
    }
    remove {
      lappend removed_flops [lindex $step 1]
    }
  }
}
set copied [llength $new_cells]

# A base net that takes many new loads hands them to a buffer of their own, so that its driver
# sees one load more and the repair can buffer the new branch without touching the base loads.
set isolation_loads 4
set isolation_master [$db findMaster BUFx4_ASAP7_75t_R]
set isolated 0
foreach name [dict keys $leaf_nets] {
  set net [$block findNet $name]
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
  if {[llength $loads] <= $isolation_loads} {
    continue
  }
  incr isolated
  set buffer [odb::dbInst_create $block $isolation_master "${prefix}fanout_buffer_$isolated"]
  set branch [odb::dbNet_create $block "${prefix}fanout_$isolated"]
  eco_connect [$buffer findITerm A] $net
  eco_connect [$buffer findITerm Y] $branch
  foreach iterm $loads {
    eco_connect $iterm $branch
  }
  lappend new_cells $buffer
}

global_connect
set swept [eco_sweep $replaced]
puts "eco: $copied cells copied, [llength $added_flops] flops added, [llength $swept] cells swept"
puts "eco: $isolated base nets hand their new loads to a buffer"

# Removed flops leave their chains first, and must leave nothing that reads them. Removed
# gates go once their sinks have moved, and must then clock nothing.
set removed_gates [lmap name $removed_flops {
  expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}
}]
set removed_flops [lmap name $removed_flops { expr {$name in $removed_gates ? [continue] : $name} }]
set released {}
set outputs {}
foreach name $removed_flops {
  set inst [$block findInst $name]
  set chains [scan_eco_unlink $chains $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend released [$net getName]
      if {[$iterm isOutputSignal]} {
        lappend outputs [list $name [$net getName]]
      }
    }
  }
  odb::dbInst_destroy $inst
}
set swept [concat $swept [eco_sweep $released]]
foreach output $outputs {
  lassign $output name net_name
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    error "eco: removed flop $name is still read by [lmap iterm [$net getITerms] { [$iterm getInst] getName }]"
  }
}
puts "eco: [llength $removed_flops] flops removed, [llength $swept] cells swept in all"

# new cells start at the middle of the pins they connect to
set new_insts [concat [lmap entry $added_flops { lindex $entry 0 }] $new_cells]
set places {}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set centers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst} {
          continue
        } elseif {[dict exists $before $other_name]} {
          lappend points [eco_center $other_inst]
        } elseif {[dict exists $places $other_name]} {
          lappend points [dict get $places $other_name]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {[llength $points] > 0} {
        lappend centers [eco_mean $points]
      }
    }
    if {[llength $centers] > 0} {
      dict set places [$inst getName] [eco_mean $centers]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setOrient R0
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# clock and scan enable of added flops, and clocks of moved sinks, from their trees
set sinks_by_tree {}
foreach entry $added_flops {
  lassign $entry inst source
  dict lappend sinks_by_tree [list $source CLK] $inst
  dict lappend sinks_by_tree [list {port scan_en} SE] $inst
  lappend endpoint_pins "[$inst getName]/D"
}
foreach move $clock_moves {
  lassign $move name source
  set inst [$block findInst $name]
  set old [[$inst findITerm CLK] getNet]
  lappend replaced [$old getName]
  eco_touch $old
  [$inst findITerm CLK] disconnect
  dict lappend sinks_by_tree [list $source CLK] $inst
}
dict for {tree insts} $sinks_by_tree {
  eco_tree_connect {*}$tree $insts
}
set swept [concat $swept [eco_sweep $replaced]]
foreach name $removed_gates {
  set inst [$block findInst $name]
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    set swept [concat $swept [eco_sweep [list [$output getName]]]]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
    if {[llength $loads] > 0} {
      error "eco: removed clock gate $name still clocks $loads"
    }
    odb::dbNet_destroy $output
  }
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}
  }]
  odb::dbInst_destroy $inst
  set swept [concat $swept [eco_sweep $inputs]]
}

# added flops join the chains of their clock
set core_indices {}
for {set index 0} {$index < $scan_core_chains} {incr index} {
  lappend core_indices $index
}
foreach root {clk pclk} indices [list $core_indices [list $scan_bus_chain]] {
  set flops [lmap entry $added_flops { expr {[lindex $entry 2] eq $root ? [lindex $entry 0] : [continue]} }]
  if {[llength $flops] > 0} {
    set chains [scan_eco_stitch $block $chains $indices $flops]
  }
}
set expected [expr {[tcl::mathop::+ {*}$lengths_before] - [llength $removed_flops] + [llength $added_flops]}]
if {[tcl::mathop::+ {*}[scan_eco_lengths $chains]] != $expected} {
  error "eco: the chains hold [tcl::mathop::+ {*}[scan_eco_lengths $chains]] flops, not $expected"
}
puts "eco: chains after [scan_eco_lengths $chains]"

# place and route the edit
puts "eco: [eco_place_and_reroute] nets rewired"
estimate_parasitics -global_routing
eco_report_slack "global route"

# Timing repair may change only what the edit added: base cells are held in place and left as
# they are, so a base path that misses stays as it was.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [dict keys $new_names]]
unset_dont_touch [get_nets ${prefix}*]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves

# An added flop whose chain link had no buffer takes its scan input straight from a base net,
# so hold repair may put a buffer in front of that pin alone.
foreach entry $added_flops {
  set link [[[lindex $entry 0] findITerm SI] getNet]
  if {[dict exists $base_nets [$link getName]]} {
    unset_dont_touch [get_nets [$link getName]]
  }
}
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# cells and nets that the repair added take the prefix too
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [dict exists $new_names $name]} {
    continue
  }
  $inst rename $prefix$name
  incr repair_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ![dict exists $base_nets [$net getName]] &&
        ![string match ${prefix}* [$net getName]] && [$block findNet $prefix[$net getName]] eq "NULL"} {
      $net rename $prefix[$net getName]
    }
  }
}
puts "eco: repair added $repair_cells cells"
puts "eco: [eco_place_and_reroute] nets rewired after repair"
estimate_parasitics -global_routing
eco_report_slack "after repair"

detailed_route -output_drc $scratch_dir/${stage}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

set report [open $scratch_dir/${stage}_drc.rpt]
set text [string trim [read $report]]
close $report
set violations [expr {$text eq "" ? 0 : max(1, [regexp -all -nocase -line {^\s*violation} $text])}]
puts "eco: router DRC violations $violations"
if {$violations > 0} {
  error "eco: the route ends with $violations violations, see $scratch_dir/${stage}_drc.rpt"
}

set moved [eco_moved]
if {[llength $moved] > 0} {
  error "eco: [llength $moved] base cells moved, such as [lindex $moved 0]"
}

filler_placement $filler_masters
global_connect
check_placement

extract_wires
eco_report_slack "extracted"
report_tns
report_check_types -max_slew -max_capacitance -violators > $scratch_dir/${stage}_limits.rpt
set report [open $scratch_dir/${stage}_limits.rpt]
set violations [regexp -all {VIOLATED} [read $report]]
close $report
puts "eco: slew and capacitance violations $violations"
if {$violations > 0} {
  error "eco: $violations pins break a slew or capacitance limit, see $scratch_dir/${stage}_limits.rpt"
}

save_stage $stage
write_def $results_dir/$stage.def
set physical_only [concat $filler_masters [lmap vt $vt_tags { string cat TAPCELL_ASAP7_75t_ $vt }]]
write_verilog -remove_cells $physical_only $results_dir/$stage.v
