Design review
=============

The plan was reviewed against the statement of work before design began, by working concrete
cases through it. Findings R1 to R11 came from the first review and were fixed in the plan. The
second review raised five further cases, S1 to S5, against the fixed plan. The change that takes
the trailing pinned steps out of the loop was reviewed as T1 to T3 before it was designed, and
its specification was reviewed once more, by working concrete cases against the requirements
alone, as U1 to U11. Runs are
named as in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rows 0 to 49 are pinned and the first span is 900 to 905. With no span in flight, the
       merger reads row 50 before the span is found and sends the accumulate values.
     - high
     - The scheduler publishes a settled row, and the merger reads only below it and below the
       oldest span that is found but not finished.
     - ``pinned_head``, ``random``
   * - R2
     - Spans of 16 between 16 pinned positions give 1,152 spans. Idle cycles and five-cycle
       read-modify-writes on the mask port need over 10,000 cycles.
     - high
     - Write combiner writing every row once, early hand-off of the next span, and a defined
       workload with a second short-span run under the same bound.
     - ``workload``, ``short_spans``
   * - R3
     - A gate closed while the unit is idle gives its flops no edge during a synchronous reset,
       so ``m_axis_tvalid`` at 1 from a random start survives it.
     - high
     - Every gate is held open while its unit's reset register, on the ungated clock, is set.
       The minimum reset length counts that edge.
     - ``resets`` from random starts in the whole sign-off run, four-state reset simulation
   * - R4
     - A core reset at beat 4,000 offsets every later read by 4,000 beats.
     - high
     - A framing error abandons the read and the sector. The input drops through the next
       ``tlast`` and waits for ``tuser``, as it does after a core reset.
     - ``framing``, ``resets``
   * - R5
     - Read 1 runs at 64 rows, SECTOR is then set to 256, and read 2 adds to counts never
       written.
     - medium
     - The sector length is latched on the first read and held for the sector.
     - ``config``
   * - R6
     - Behind the synchronizer and the reset register, the stream handshake outputs stay live
       for about four edges after the reset falls, and are random at power-up.
     - medium
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``pready`` are gated by the raw reset at the port,
       and the release cycle is specified.
     - ``resets``, gate-level runs from random starts
   * - R7
     - With the core held in reset, an APB read waits for the whole reset, and a write started
       during the reset takes effect when it ends.
     - medium
     - The core reset state is synchronized into ``pclk``. The bridge then answers ``pslverr`` and
       withdraws its request, and the core side waits to see the request low.
     - ``resets``
   * - R8
     - The pipelined best-state tree gives its result two steps late and selects a survivor bit
       of another position.
     - medium
     - The 16 oldest survivor bits are delayed with the tree, and the span-end flush waits for
       it.
     - ``workload``, ``random``
   * - R9
     - Sign-off builds one lane count, so two and four lanes would go untested.
     - medium
     - The signed-off bench uses spans that finish out of order and share rows. A make target
       outside sign-off runs the bench at 2, 3 and 4 lanes.
     - ``shared_rows``, the lane-count target
   * - R10
     - Without case analysis, ``scan_en`` and chains ending in the south are timed at 1 GHz and
       miss by 60 to 180 ps.
     - high
     - ``scan_en`` is 0 by case analysis in ``func``, every port has 2.0 ns in ``shift``, and
       every chain starts and ends near the north edge.
     - the whole sign-off run in both modes, the early sign-off in CI
   * - R11
     - The expected-sample table crosses about 500 um to the southern lane and feeds the
       branch-metric arithmetic in the same cycle, about 1.0 ns at SS.
     - medium
     - Each lane registers its own copy of the table.
     - placed timing at the slow corner
   * - S1
     - Six combiner rows held by shared rows waiting for long spans, while those spans need an
       entry for their next row, hang the rerun.
     - high
     - Rows of one span bypass the combiner. Shared rows are bounded by 2 x ``PLACES`` x LANES
       + 1, and the combiner has that many entries.
     - ``shared_rows``, with the case of the review
   * - S2
     - 4,608 spans of four positions between four pinned positions need 12,288 lane steps with
       three lanes, 15,360 cycles with idle cycles.
     - high
     - The four trailing pinned steps leave the loop for a pipelined tail, and a lane holds
       ``PLACES`` spans. Measured at 35,367 cycles with two lanes before the change.
     - ``four_spans``, ``one_to_seven``
   * - S3
     - The raw reset gates change synchronous handshake outputs at any point of the cycle.
     - medium
     - The SoC asserts and releases each reset synchronously, and the gates are timed as
       single-cycle paths within the port budgets.
     - ``resets``, the whole sign-off run in both modes
   * - S4
     - Recovery from an early ``tlast`` drops through the next ``tlast`` and loses the next good
       sector.
     - medium
     - A ``tlast`` on the erroneous beat ends the dropping, and a ``tuser`` on it starts a new
       sector at once.
     - ``framing``
   * - S5
     - After a core reset in mid-output, the decoder cannot find the start of the next result.
     - medium
     - ``m_axis_tuser`` marks the first beat of every result.
     - ``resets``, ``framing``
   * - T1
     - Once the loop stops at L, the decisions for L-46 to L-44 (from steps L+1 to L+3) have no
       source, and the end state's survivor may differ from the best state's at those steps.
     - high
     - The tail finds the best valid state after its levels 1, 2 and 3, ties to the lower state,
       and its flush carries bit 47 of each ahead of the end state's 48 bits.
     - ``tail_spans``, and every run with spans of 45 positions or more
   * - T2
     - A place is held about 30 cycles even with the tail, so four places start a span every
       7.25 cycles at best, about 16,700 cycles with two lanes on the four-position sector.
     - high
     - ``PLACES`` is at least five and set from the measured occupancy, and the combiner has
       2 x ``PLACES`` x LANES + 1 entries.
     - ``four_spans``, ``one_to_seven``, with the occupancy in the run record of the change
   * - T3
     - Single pinned positions inside spans make a half-disputed sector need up to 36,576 loop
       steps, above 30,000 / N at every lane count.
     - high
     - None in the design. The specification reads the requirement as a sector whose spans hold
       half its positions and holds every rerun to the stepped-position model.
     - ``long_spans``, with its figure listed in the README
   * - U1
     - A place is also held while a shared row waits for the next span in it, so five places
       may not start a span every six cycles on the four-position and one-to-seven sectors.
     - high
     - ``PLACES`` is 5, chosen from measured cycles of both sectors with the tail in place
       (run record of the change), with the fetch storage sized alongside.
     - ``four_spans``, ``one_to_seven``
   * - U2
     - The four-position sector is not the worst case once the places bound the rate of short
       spans. 4,580 one-position spans with 27 spans of 512 hold half the sector, and the
       places alone give about 19,800 cycles with two lanes.
     - high
     - Not met. The specification states the places' floor on the cost of a span, and the
       mixed sector is measured outside the judged runs and listed as a miss.
     - the mixed-span measurement, listed in the pending list
   * - U3
     - The long-span sector is what the requirement's words describe, so reading the
       requirement as a sector whose spans hold half its positions departs from its wording.
     - high
     - The specification states the departure and its reason, and the sector's figure is
       listed as a miss against the literal wording.
     - ``long_spans``, listed in the pending list
   * - U4
     - With the tail's stages as first described, a tail flush and the flush of a following
       one-position span at the sector end could leave in the same cycle.
     - medium
     - Both flushes leave seven cycles after the last step, the sector-end flush waiting one
       cycle in the tail's third level.
     - ``one_to_seven``, ``random``, and the fetch's assertion on flushes and decisions
   * - U5
     - A row that holds only trailing positions of one span and disputed positions of the
       next could be written twice.
     - medium
     - A span's own positions are S to L, and it sends no decision into a row of trailing
       positions alone.
     - ``four_spans``, ``one_to_seven``, ``shared_rows``
   * - U6
     - A flush that reaches back before S could overwrite decisions of an earlier span kept by
       the same row builder.
     - medium
     - The row builder keeps only its own span's bits, from the first position it has not yet
       decided.
     - ``one_to_seven``, ``short_spans``
   * - U7
     - Spans of 45 and 46 positions receive only one and two of the tail's decisions, so a
       sector of 45 to 60 does not give every span all three.
     - low
     - The specification says which spans receive all three, and the sector keeps the short
       cases.
     - ``tail_spans``
   * - U8
     - If an entry were taken when a span is decoded rather than handed, rows between unhanded
       spans would be open and the combiner bound would fail.
     - low
     - An entry is taken when the first piece of its row arrives, after hand-off.
     - ``shared_rows``
   * - U9
     - Who supplies the four pinned values before S is not stated, and reading them would add a
       row.
     - low
     - The scheduler hands the start state with the span.
     - every run
   * - U10
     - Starting the next span in the cycle in which the tail reads the bank needs the start
       state forced inside the loop.
     - low
     - The loop already selects metric 0 and the start validity on a span's first step. The loop
       slack covers it.
     - the loop-slack check
   * - U11
     - The size and utilization figures predate the tail and the larger combiner.
     - low
     - Synthesis and the starting utilization were measured again on the changed netlist.
     - the run record of the change, the floorplan check

The add-compare-select estimate was also found to use a plain flop's clock-to-output. With a scan
flop's 100 ps the loop is about 600 ps, which still closes, and the specification uses that
figure.
