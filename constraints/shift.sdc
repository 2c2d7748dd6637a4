# clocks
# Both clocks come from the tester at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan_en is high for the whole shift
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# tester budget on the core clock
# Chains 0 to 15 shift on clk and chain 16 on pclk, so each port is timed against the clock
# of the registers behind it.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chain_in scan_in[$chain]
  lappend core_chain_out scan_out[$chain]
}
set core_edge [at_mean_arrival clk]
set core_in [get_ports [concat {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready scan_en} $core_chain_in]]
set core_out [get_ports [concat {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser} $core_chain_out]]
set_input_delay {*}$core_edge -max 2000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 2000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# tester budget on the bus clock
set bus_edge [at_mean_arrival pclk]
set bus_in [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[16]}]
set bus_out [get_ports {prdata[*] pready pslverr scan_out[16]}]
set_input_delay {*}$bus_edge -max 2000 $bus_in
set_input_delay {*}$bus_edge -min 0 $bus_in
set_output_delay {*}$bus_edge -max 2000 $bus_out
set_output_delay {*}$bus_edge -min 0 $bus_out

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
