source flow/setup.tcl

set stage [expr {[info exists ::env(SKEW_STAGE)] ? $::env(SKEW_STAGE) : "4_cts"}]
load_stage $stage 1
if {$stage in {4_cts}} {
  estimate_parasitics -placement
} else {
  extract_wires
}

set port_groups {
  clk {s_axis_* m_axis_* rst_n}
  pclk {presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
}

# clock pins of the registers behind each clock's ports
proc port_register_clock_pins {patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
      set pins {}
      foreach pin $ends {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
        lappend pins {*}$clock_pin
      }
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property -quiet $pin is_register_clock] == 1} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $found]
}

set failures 0
foreach {clock patterns} $port_groups {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min(0.05 * $period, 30.0)}]
  set pins [port_register_clock_pins $patterns]
  if {[llength $pins] == 0} {
    puts "port skew: no registers behind the $clock ports"
    exit 1
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set arrivals {}
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}] [get_full_name $pin]
      } else {
        puts "port skew: no $clock arrival read at [get_full_name $pin] at $corner"
        exit 1
      }
    }
    if {[llength $arrivals] == 0} {
      puts "port skew: no arrivals at the $clock port registers at $corner"
      exit 1
    }
    set values [lmap {time name} $arrivals { set time }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst_gap 0.0
    set worst_pin ""
    foreach {time name} $arrivals {
      if {abs($time - $mean) > $worst_gap} {
        set worst_gap [expr {abs($time - $mean)}]
        set worst_pin $name
      }
    }
    puts [format "port skew %-5s %-5s %4d registers  insertion mean %6.1f  min %6.1f  max %6.1f ps  worst %5.1f ps from the mean (limit %.0f) at %s" \
      $clock $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst_gap $limit $worst_pin]
    if {$worst_gap > $limit} {
      incr failures
    }
  }
}
if {$failures > 0} {
  exit 1
}
