source flow/setup.tcl

load_stage 7_eco 1
extract_wires

# arrival midway between early and late, in ps
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
    puts "clock arrivals: no $clock arrival read at [get_full_name $pin] at $corner"
    exit 1
  }
  return [expr {($early + $late) / 2}]
}

set port_groups {
  clk {s_axis_* m_axis_* rst_n}
  pclk {presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
}

# register clock pins of each clock, and those that face a port
foreach {clock patterns} $port_groups {
  set pins [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"]
  if {[llength $pins] == 0} {
    puts "clock arrivals: no registers on $clock"
    exit 1
  }
  set facing {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      foreach end [get_fanout -from $port -endpoints_only -flat] {
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
          dict set facing [get_full_name $pin] 1
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property -quiet $pin is_register_clock] == 1} {
          dict set facing [get_full_name $pin] 1
        }
      }
    }
  }

  foreach scene [sta::scenes] {
    set corner [$scene name]
    set values {}
    set facing_values {}
    foreach pin $pins {
      set time [arrival $pin $clock $corner]
      lappend values $time
      if {[dict exists $facing [get_full_name $pin]]} {
        lappend facing_values $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set facing_gap [tcl::mathfunc::max {*}[lmap time $facing_values { expr {abs($time - $mean)} }]]
    # the port's driving cell, which the constraints add, ends where the port's net begins
    set at_pin ""
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] {
      set time [arrival $load $clock $corner]
      if {$at_pin eq "" || $time < $at_pin} {
        set at_pin $time
      }
    }
    if {$at_pin eq ""} {
      puts "clock arrivals: nothing loads the $clock port"
      exit 1
    }
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts [format "clock arrivals %-5s %-5s %5d registers  earliest %6.1f  mean %6.1f  latest %6.1f  skew %5.1f  port registers %5.1f from the mean (%d)  mean from the pin %6.1f ps" \
      $clock $corner [llength $values] $earliest $mean $latest [expr {$latest - $earliest}] $facing_gap \
      [llength $facing_values] [expr {$mean - $at_pin}]]
  }
}
