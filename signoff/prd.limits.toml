kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 4.0

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream from the primary detector
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# output stream to the LDPC decoder
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# tester interface in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# retry throughput: 10,000 cycles with three lanes, scaling inversely with the lane count
[[goal]]
figure = "rerun_lane_cycles"
value = "bench_rerun_cycles * bench_lanes"
max = 30000

# limiting cases of the same requirement, each span after exactly four pinned positions
# 4,608 spans of four positions
[[goal]]
figure = "rerun_worst_lane_cycles"
value = "bench_four_span_rerun_cycles * bench_lanes"
max = 30000

# 4,580 spans of one position, 27 of 512 and one of 28
[[goal]]
figure = "rerun_mixed_lane_cycles"
value = "bench_mixed_span_rerun_cycles * bench_lanes"
max = 30000

# outline fixed at RTL freeze: die 87.48 x 599.94 um, 7:1, 53% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 52500
