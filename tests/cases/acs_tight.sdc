# A 450 ps core clock, shorter than the add-compare-select loop, so the loop check must fail.
source constraints/func.sdc
create_clock -name clk -period 450 [get_ports clk]
