Closure in the frozen outline
=============================

The netlist of the rerun change (commit ab27b39, 50,418 cells) was laid out in the outline
frozen at RTL freeze, die 87.48 by 599.94 um. The floorplan takes the outline as fixed figures,
and the floorplan check reports a starting utilization of 54.6% (cells 7,516 um2, macros
20,322 um2, core 51,003 um2), 57.1% after placement. Global routing ended with no overflow
(13.2% of the routing resources used) and detailed routing with no violation. The layout runs
are made by ``make layout`` at eight threads, and the sign-off figures are from
``signoff run signoff/prd.toml --only slack,clocks,electrical,drc,routing,ir`` on that layout.

Parasitics that did not reach timing
------------------------------------

The first layout of the change reported +26.3 ps of setup slack and -43.5 ps of hold slack at
the start of the ECO round, and the log said that timing saw no wires. In this flow an
extraction reaches static timing only through a parasitics file, so the finish stage, the ECO
round, the loop-slack check and the port-skew check had timed the routed layout without wires,
in this run and in the first release. From commit 312d80a each extraction is written out and
read back for both corners.

.. list-table::
   :header-rows: 1

   * - flow's view of the routed layout
     - setup (ps)
     - hold (ps)
   * - finish, without wires
     - +26.3
     - -43.5
   * - finish, extracted wires
     - -6.3
     - -1.3
   * - after the ECO round, extracted wires
     - -6.3
     - +1.6
   * - sign-off, its own extraction
     - +16.4
     - +12.2

The first release's loop slack of +193.7 ps was therefore measured without wires. On extracted
wires the loop slack of this layout is +81.6 ps and the tail's +34.0 ps.

The reset path to the output stream
-----------------------------------

The flow's worst path after the ECO round is ``rst_n`` through the gate that holds
``m_axis_tvalid`` low in reset, -6.3 ps at the slow corner. It runs from a west-edge pin to an
east-edge pin, about 87 um, and has 150 ps of the period between the 400 ps input budget and
the 450 ps output budget, less 30 ps of uncertainty and 51 ps of latency derating at the two
reference points. Sign-off times the same path at +45.3 ps for setup and +30.3 ps for hold
at the fast corner, because it takes the port budgets from the mean arrival of the port
registers. A scratch layout with ``rst_n`` on the east edge, next to the output stream,
shortened the path to -1.7 ps of setup in the flow's view but left -6.4 ps of hold, since the
path must stay longer than the clock skew at the fast corner, so the pin stays on the west edge.

Figures by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - result
     - where
   * - setup, SS with 5% OCV
     - +16.4 ps
     - ``input_tail_value[2]`` to ``branch_error3[3]`` in lane 0, the tail's branch inputs
   * - hold, FF
     - +12.2 ps
     - ``pwdata[5]`` to ``u_apb.req_wdata[5]``
   * - hold, SS and TT
     - +31.7 ps and +19.6 ps
     - scan shift paths in the scheduler and fetch
   * - slew, capacitance, fanout
     - 13 of 13 items pass
     - electrical check
   * - port budgets
     - stream outputs +45.3 ps (SS), port hold +30.3 ps (FF)
     - ``rst_n`` to ``m_axis_tvalid``
   * - port-register skew
     - 13.7 ps from the mean (SS), limit 50
     - ``u_in_assembler.state[1]``
   * - clock slew
     - 58.0 ps, limit 60
     - ``u_sample0.ce_pin``
   * - clock latency and skew
     - 341 ps mean at SS and 193 ps at FF, 60 ps of skew
     - ``clk``
   * - DRC
     - 0 judged markers, router 0
     - the deck ran on 108 of the 540 windows
   * - IR drop
     - 0.84% (estimate)
     - 5.9 mV
   * - loop and tail slack
     - +81.6 ps and +34.0 ps
     - the loop-slack check on extracted wires

Report lines (sign-off, slack and clocks)::

   slack setup/func/SS | 0.016448 ns (at least 0), u_rerun.g_lane[0].u_lane.input_tail_value[2]$_DFF_P_/QN to u_rerun.g_lane[0].u_lane.branch_error3[3]$_DFF_P_/D
   slack output_setup/func/SS | 0.045349 ns (at least 0), rst_n to m_axis_tvalid
   slack hold/func/FF | 0.012216 ns (at least 0), pwdata[5] to u_apb.req_wdata[5]$_DFFE_PP_/D
   clocks slew/func/TT | 58.025 ps (at most 60), u_sample0.ce_pin$_DFF_P_/CLK; 0 of 11672 pins over
   clocks port_skew/func/SS/clk | 0.01371 ns (at most 0.05), u_in_assembler.state[1]$_DFFE_PP_/CLK at 0.3545, mean 0.3408; 0 of 429 port registers over

No class needed a fix after the ECO round, which repaired the flow's hold misses (1,138
buffers and resizes at the ECO round of this layout). The clock slew leaves 2 ps and the setup
slack 16 ps, so a later netlist change should be judged at placement against both.

Not checked
-----------

The DRC deck ran on 108 of the die's 540 windows, as the command draws them. Paths through
the SRAMs, the power and the IR drop rest on the typical-only SRAM view and are estimates.
