set view_corner $::env(VIEW_CORNER)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set_thread_count 1

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design $design_top
puts "netlist nets [llength [get_nets *]]"

puts "spef read begin"
read_spef $::env(VIEW_SPEF)
puts "spef read end"

# a driver without loads has no wire, so it has no parasitics either
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set loads {}
  if {$pin ne "NULL"} {
    foreach net [get_nets -quiet -of_objects $pin] {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
  }
  if {$pin ne "NULL" && [llength $loads] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
puts "drivers without loads $unloaded"
puts "loaded drivers without parasitics [llength $loaded] [lrange $loaded 0 9]"
