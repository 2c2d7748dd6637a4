# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only, so it gets twice the margin at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# drivers and loads
# The hand-off timing views leave the driver out, because a timing model would fold the clock
# port's driver into every arc and the integrating level sets its own.
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# scan enable
# The layout sets scan_enable_free to 1 before it reads this file, so that scan_en and the
# chains keep their hold checks and get hold repair. Their setup belongs to the shift mode.
set scan_free [expr {[info exists scan_enable_free] && $scan_enable_free}]
if {!$scan_free} {
  # scan_en is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# core clock ports
set core_edge [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_edge -max 400 $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_edge -max 450 $stream_out
set_output_delay {*}$core_edge -min 0 $stream_out
set_input_delay {*}$core_edge -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]

# rst_n is asserted and released on clk, so it takes the input stream's budget
set_input_delay {*}$core_edge -max 400 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# apb clock ports
set bus_edge [at_mean_arrival pclk]
set bus_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set bus_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$bus_edge -max 2500 $bus_in
set_input_delay {*}$bus_edge -min 0 $bus_in
set_output_delay {*}$bus_edge -max 2500 $bus_out
set_output_delay {*}$bus_edge -min 0 $bus_out

# presetn is asserted and released on pclk and takes the bus budget. It reaches only the first
# flop of its synchronizer.
set_input_delay {*}$bus_edge -max 2500 [get_ports presetn]
set_input_delay {*}$bus_edge -min 0 [get_ports presetn]

# scan chain ports
# Chains 0 to 15 shift on clk and chain 16 on pclk.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chain_in scan_in[$chain]
  lappend core_chain_out scan_out[$chain]
}
set_input_delay {*}$core_edge 0 [get_ports $core_chain_in]
set_output_delay {*}$core_edge 0 [get_ports $core_chain_out]
set_input_delay {*}$bus_edge 0 [get_ports scan_in[16]]
set_output_delay {*}$bus_edge 0 [get_ports scan_out[16]]

if {$scan_free} {
  set_input_delay {*}$core_edge 0 [get_ports scan_en]
  # layout only: setup of the scan enable and chain inputs is judged in shift mode at 10 ns
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
  # layout only: as above, for the chain outputs
  set_false_path -setup -to [get_ports {scan_out[*]}]
} else {
  # the chain inputs carry no functional data, and shift mode times them
  set_false_path -from [get_ports {scan_in[*]}]
  # the chain outputs, likewise
  set_false_path -to [get_ports {scan_out[*]}]
}

# apb to core crossings
# Every crossing between clk and pclk goes through the request and acknowledge handshake or the
# core reset synchronizer. Each path is bounded to one core clock period, whatever the tree
# latencies, so the held fields have settled before the synchronized bit that qualifies them.
# The hold checks have no meaning across unrelated clocks.

# apb request into its synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_apb.req$*}] -to [get_cells {u_regs.u_req_sync.stage$*}]
# as above, hold
set_false_path -hold -from [get_cells {u_apb.req$*}] -to [get_cells {u_regs.u_req_sync.stage$*}]

# address, direction and write data, held while the request is high
set request_fields [get_cells {u_apb.req_write$* u_apb.req_addr* u_apb.req_wdata*}]
set_max_delay -ignore_clock_latency 1000 -from $request_fields -to [get_clocks clk]
# as above, hold
set_false_path -hold -from $request_fields -to [get_clocks clk]

# core to apb crossings

# acknowledge into its synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_regs.ack$*}] -to [get_cells {u_apb.u_ack_sync.stage$*}]
# as above, hold
set_false_path -hold -from [get_cells {u_regs.ack$*}] -to [get_cells {u_apb.u_ack_sync.stage$*}]

# read data and error, held while the acknowledge is high
set response_fields [get_cells {u_regs.ack_error$* u_regs.ack_rdata*}]
set_max_delay -ignore_clock_latency 1000 -from $response_fields -to [get_clocks pclk]
# as above, hold
set_false_path -hold -from $response_fields -to [get_clocks pclk]

# core reset state into its synchronizer, which makes the bridge answer with an error
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_regs.unit_rst$*}] -to [get_cells {u_apb.u_core_reset_sync.stage$*}]
# as above, hold
set_false_path -hold -from [get_cells {u_regs.unit_rst$*}] -to [get_cells {u_apb.u_core_reset_sync.stage$*}]
