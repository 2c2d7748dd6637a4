set view_corner $::env(VIEW_CORNER)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set_thread_count 1

# the model as the integrating level's timer reads it
puts "liberty read begin"
read_liberty $::env(VIEW_LIB)
puts "liberty read end"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

set out [open $::env(VIEW_TIMING_OUT) w]
puts $out [join {port check transition ps point} \t]

# input checks against the clock port
# A model's setup is the data path, plus the register's setup, less the clock's insertion
# delay to it, and its hold the other way round, each the worst over the registers that the
# port reaches. Uncertainty and reconvergence are left to the integrating level.
set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
foreach port $inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                     -endpoint_path_count 1 -group_path_count 10000] {
        set path [$end path]
        set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        if {$check eq "setup"} {
          set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set point [get_full_name [$path pin]]
        }
      }
      if {$worst eq ""} {
        puts $out [join [list $name $check $transition none -] \t]
      } else {
        puts $out [join [list $name $check $transition [ps $worst] $point] \t]
      }
    }
  }
}

# output arcs
# The clock arcs are the arrivals at the port from the registers. A path from an input port is
# a combinational arc, measured from that port alone.
set outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
foreach port $outputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set through_inputs {}
    foreach {check side} {clock_max max clock_min min} {
      set found 0
      foreach end [find_timing_paths -${transition}_to $port -path_delay $side \
                     -endpoint_path_count 50 -group_path_count 50] {
        set start [[[$end path] start_path] pin]
        if {[$start is_top_level_port]} {
          lappend through_inputs [get_full_name $start]
          continue
        }
        if {!$found} {
          puts $out [join [list $name $check $transition [ps [$end data_arrival_time]] [get_full_name $start]] \t]
          set found 1
        }
      }
      if {!$found} {
        puts $out [join [list $name $check $transition none -] \t]
      }
    }
    foreach from [lsort -unique $through_inputs] {
      foreach {check side} {combinational_max max combinational_min min} {
        set ends [find_timing_paths -from [get_ports $from] -${transition}_to $port -path_delay $side]
        if {[llength $ends] == 0} {
          puts $out [join [list $name $check/$from $transition none -] \t]
          continue
        }
        set end [lindex $ends 0]
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        puts $out [join [list $name $check/$from $transition [ps $delay] $from] \t]
      }
    }
  }
}
close $out
puts "port timing written"
