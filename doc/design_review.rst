Design review
=============

The plan was reviewed against the statement of work before design began, by working concrete
cases through it. Findings R1 to R11 came from the first review and were fixed in the plan. The
second review raised five further cases, S1 to S5, against the fixed plan. The change that takes
the trailing pinned steps out of the loop was reviewed as T1 to T3 before it was designed, and
its specification was reviewed once more, by working concrete cases against the requirements
alone, as U1 to U11. Release 1.0 missed the rerun bound on the mixed sector (T4). The change
that frees a span's place when the span leaves the loop was planned against T4 to T6, and its
specification was then reviewed by working concrete cases against the requirements alone, as
V1 to V8. The area recovery (the shared expected-sample table, a tail without survivors and the
tail's errors a level ahead) was reviewed in the same way, against the requirements and the
specification alone, as W1 to W12. The functional ECO of release 1.3 (the pinned tail
look-ahead and the corrected model) was planned against E1 to E5, and its specification was then
reviewed by working concrete cases against the requirements alone, as E6 onwards. Runs are named
as in the testbench.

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

   * - T4
     - The four-position sector is not the worst case for the overhead of a span. 4,580
       one-position spans, 27 of 512 and one of 28, each after four pinned positions, leave
       about 3.5 lane cycles for each short span with two lanes. Release 1.0 starts a span about
       every 5.3 cycles and takes 18,072 cycles against 15,000 and the model's 14,736.
     - high
     - The mixed sector is the limiting case of the specification. A place is freed when its
       span leaves the loop, and the fetch reads ahead by rows.
     - ``four_spans`` (the mixed sector shares the run), at two, three and four lanes
   * - T5
     - With places freed at the last step, the last span of a sector (36,855 to 36,863, alone
       in row 2,047) has no place, no tail and no combiner entry until its direct write, so the
       merger could read row 2,047 early. The same window opens behind a long pinned head.
     - high
     - Each lane keeps an in-order span list until a span's writes are done, and the merger is
       bounded by the list heads and the settled row. A lane's gate stays open while its list
       is not empty.
     - ``pinned_head`` (last span alone in the last row, output always ready)
   * - T6
     - A sector can end with a disputed position at 36,862 and a pinned one at 36,863. With
       taps (4, 8, 4, 0, 0) and a sample of 16, stepping 36,863 changes the decision at 36,862
       from 0 to 1, so the span cannot be closed at its last disputed position.
     - medium
     - A sector-end span is stepped to P-1 through its short pinned run before the best-state
       tree closes it.
     - ``pinned_head`` (sectors ending with one, two and three pinned positions)
   * - V1
     - A one-position span whose piece closes a shared row leaves its list in that cycle, so
       neither its list nor an open entry covers the row until the write is granted. If the
       scheduler wins the mask port in the next cycle, the merger reads the accumulate pass's
       word for that row.
     - high
     - A span stays in its list until its last write, direct or closing a shared row, is
       granted by the mask arbiter. The combiner's open rows add nothing to the bound and are
       not a term of it.
     - ``four_spans``, ``shared_rows``, ``pinned_head``, and the combiner's assertions
   * - V2
     - Fetching ahead by rows, a lane that requested row 100 last in one rerun would take the
       same row's old samples and pins for a span in row 100 of the next read.
     - high
     - The fetch forgets the row requested last and its sample rows at the start of every
       rerun, and the bound registers are cleared there too.
     - ``pinned_head`` (one span inside row 20 in reads 2 and 3 of a sector, with other
       samples), ``random``, ``workload``
   * - V3
     - The specification no longer gave the places, the list, the row tasks, the sample rows
       or the combiner entries, so the assertion and the size could not be checked.
     - medium
     - Each is given with its derivation and the measured occupancy.
     - the run record of the change, the floorplan check
   * - V4
     - A lane gate enabled only by a list that is not empty suppresses the edge of the hand-off
       to an empty lane, and the span is lost.
     - low
     - The gate is open in the cycle of a hand-off and while the list is not empty.
     - every sector run
   * - V5
     - A sector-end span with two trailing pinned positions would ask for row 2,048, which
       wraps to row 0 with 256 units.
     - low
     - A sector-end span has no trailing positions and reads no row above the sector's last.
     - ``pinned_head``
   * - V6
     - The combiner proof said that only the first span not yet handed can share a row with a
       handed one. Several one-position spans can.
     - low
     - The proof counts the one row that all of them share.
     - ``four_spans``
   * - V7
     - The place-time figures of release 1.0 add up to 25.2 cycles, not 26.3, and the short
       spans have 3.2 cycles each within the model's 14,736 rather than 3.5.
     - low
     - The specification gives both, and the list is sized for one start about every 3.1
       cycles.
     - the run record of the change
   * - V8
     - With one lane's list full and the other's free, the lane choice could be read as waiting.
     - low
     - The scheduler chooses among the lanes that have both a free place and a free list entry.
     - ``four_spans``, ``random``
   * - W1
     - The survivor argument covers stored bits 4 to 47 only. A one-position span that is the
       first of a lane after reset takes position S from bit 0 of a bank state that was never
       written, unless bits 0 to 3 of every survivor always equal the state's number.
     - medium
     - The bank stores bits 4 to 47, and bits 0 to 3 are wired to the state's number. The
       specification states it and how the fourth step of a span fills bit 4.
     - ``four_spans`` (one-position spans), ``resets`` (first rerun after each reset),
       ``random``, the four-state simulation
   * - W2
     - "The oldest bit of each state" for the best-state trees would take bit 47 and decide
       L-47, L-46 and L-45 in place of L-46, L-45 and L-44.
     - medium
     - Level k takes bit 47-k of the bank state that its route names.
     - ``tail_spans`` (spans of 45 to 60, whose decisions of the tail fall inside the span),
       ``workload``
   * - W3
     - "Compare the two sums directly" in the tail reads as a magnitude compare, which picks the
       wrong predecessor when the metrics wrap (5 against 1,020).
     - medium
     - The tail forms both sums and applies the loop's modulo compare to them.
     - ``workload``, ``long_spans``, ``tail_spans`` (metrics wrap within long spans)
   * - W4
     - The flush's bit alignment for the two kinds of span was not given, and "like any other"
       hid that they differ.
     - medium
     - A table gives the bank bits of every flush bit for both kinds.
     - every sector run, ``pinned_head`` (sectors ending with one, two and three pinned
       positions)
   * - W5
     - The route sizes read backwards (3, 2 and 1 bits for levels 1, 2 and 3).
     - low
     - A level-k state keeps k choices, and its own number supplies the other 4-k bits.
     - the register table of the specification, the synthesis record
   * - W6
     - The frozen-step wording said a stored bit "belongs" to a position during the first steps,
       and spoke of "the next span's fourth step" where several one-position spans can follow.
     - low
     - The bits are read as those positions. No fourth step of any later span comes before
       cycle 4.
     - ``four_spans`` (runs of one-position spans)
   * - W7
     - The two-cycle pause after a sector-end step was still explained by the survivors, which
       the survivor gate now keeps.
     - low
     - The pause is kept, and its history and cost are stated.
     - ``pinned_head``
   * - W8
     - The shared table fans out from ``prd_target`` to both lanes, and its 576 removed
       registers saved only 108 um2 of area, so logic was added that the specification did not
       explain.
     - low
     - The specification gives the added cells and the placed timing of the table's paths. The
       lanes' own copies of R11 are withdrawn.
     - the sign-off timing of the table paths, the synthesis record
   * - W9
     - The register table did not add up to the measured difference (2,068 against 2,058).
     - low
     - The tail entry held 124 registers, not 128, and the branch stage adds the gate's flag.
     - the synthesis record
   * - W10
     - The margin to the utilization ceiling is about 100 um2, and half of one change's saving
       lies within the spread of synthesis.
     - low
     - The margin is stated. Synthesis of one text repeats exactly, so it moves only with the
       RTL.
     - the floorplan check
   * - W11
     - The sentence on the lane's clock gates lost its punctuation.
     - low
     - Reworded.
     - the synthesis gate count
   * - W12
     - "A read is at least 36 beats long" rests on the read ending with the sector's last beat.
     - low
     - The specification gives the shortest sector, one unit of 144 positions in 36 beats.
     - ``framing``, ``config``
   * - E1
     - 13 spans of 512 at positions 7 + 540k, one-position spans in columns 4 and 9 of rows 390
       to 539, then pinned to the end, two lanes: one lane steps seven long spans (3,584
       cycles), the last from row 360, so beats 405 to 2,303 leave after its last step. At
       least 5,483 cycles against the stepped-position limit of 5,036, for any design that
       sends in order.
     - high
     - The specification adds a serial term for the output behind each span, derived from the
       sector's shape, holds every sector of the testbench to the corrected model and shows what
       the term adds on each judged sector. The requirement's 30,000 / N is unchanged.
     - ``pinned_head`` (the sector of spans of 512, held to its corrected limit), every sector
       of every run against the corrected model
   * - E2
     - 40 repetitions of a span of 150 and 60 one-position spans, then pinned from row 1,009:
       when the lanes drain, the tail still needs a scan read and a merger read for each row,
       about 7,450 cycles against 7,190 whatever the turn order. A scan that keeps running
       holds one pending span and passes the last span only about ten cycles before the lanes
       drain.
     - high
     - Each wholly pinned row behind the last span costs one mask access: the scheduler reads
       downward from the last row in otherwise idle port cycles and ends its scan at the pinned
       tail. The look-ahead takes no turn from anyone else, so a sector without spans keeps
       2R + 32.
     - ``pinned_head`` (the sector of long and one-position spans, held to 7,190), the sectors
       without spans, a span alone in row 2,047 behind a pinned head, the short sectors
   * - E3
     - A change that reaches registers only through a clock gate's enable leaves their D cones
       equal, so an ECO that copies only the cones of differing registers changes nothing
       there, and the final equivalence fails. Copied cells also take generated names from the
       same series as the base's.
     - high
     - The enable of every clock gate is a compare point of its own; its cone is replaced and
       the gate cell kept. Copied cells and nets take the prefix ``eco_``. Added or removed
       gates and flops and moved sinks are listed exceptions of the frozen check.
     - the ECO's changed-point list, the equivalence of the ECO netlist with the patched RTL,
       the frozen check
   * - E4
     - The look-ahead adds flops that synthesis leaves as plain flops, so they join no chain,
       while equivalence holds scan_en at 0 and the shift simulation shifts only the old
       chains. A removed flop would cut a chain.
     - medium
     - Added flops are swapped to scan flops and stitched by location into the nearest chains,
       keeping the chains of a clock within one flop of each other; a chain is rejoined around
       a removed flop. Shift simulation and shift-mode timing run on the ECO netlist.
     - the scan shift simulation of the ECO netlist, the shift mode of the ECO's sign-off
   * - E5
     - Two more runs would exceed the bench's twelve, which sign-off refuses.
     - low
     - The two sectors close an existing run after its other sectors, so those draw the same
       values, and each prints its own figure.
     - the ECO configuration's design check, the port-trace comparison of every judged run
       with release 1.2
   * - E6
     - Two reads of one sector, the second unpinning a position inside the first read's pinned tail:
       if the look-ahead kept its tail row, the scan would end before the new span, which would go
       out with its hard decision. A change of sector length has the same effect.
     - high
     - Every rerun start restarts the look-ahead at row R-1 of the sampled length with the tail's
       first row at R; a core reset clears it with its return flags. Stated in the specification
       (Scheduler); the RTL restarts them on the start pulse.
     - a probe outside the judged bench, ``make probe-tail-unpinned``: three reads of one
       sector, the third unpinning position 5 of row 1,500 inside the tail that the second
       rerun skipped; every beat bit-exact, 5,815 cycles against the corrected 6,118 (simulator,
       commit b207771). On a copy whose start does not reset the tail's first row (``make
       probe-tail-unpinned-bad``) the pinned-head run fails from its second result on (beat 56),
       ahead of the probe's third, and the judged ``random`` run fails too
   * - E7
     - When the scan ends at the tail, up to five rows it asked for are still on their way or in its
       row store; if they survived into the next rerun, its rows 0 to 4 would be decoded from the
       old tail.
     - high
     - Every rerun start empties the scan's row store and its read count (stated). A sector with
       spans in rows 0 to 4 follows the two pinned-end sectors in the pinned-head run.
     - ``pinned_head`` (the sector after the pinned-end sectors)
   * - E8
     - The scan may end while its last span, closed in the tail's first row, still waits for a lane;
       read as written, the settled row would jump past that span and the merger could read its rows
       first.
     - medium
     - The settled row stays at the first row of a pending span until it is handed, exactly as at
       the sector end (stated; the settled row already takes the pending span first).
     - ``pinned_head`` (the pinned-end sector of long and one-position spans reaches this state),
       bit-exact against the model
   * - E9
     - Look-ahead reads still on their way after the first row with a disputed position could lower
       the tail past that row.
     - medium
     - Returns after the first disputed row are ignored, so the tail only holds an unbroken run of
       pinned rows up to row R-1 (stated).
     - ``pinned_head`` (a span alone in row 2,047; sector-end spans), every run against the model
   * - E10
     - The new sectors' bounds were stated three ways, and the corrected model alone lets release
       1.2 pass both.
     - medium
     - The sector of long and one-position spans is held to its stepped-position limit (7,190) and
       to the corrected one, the sector of spans of 512 to the corrected one only; each prints its
       own figure. The bench of release 1.3 on release 1.2's RTL fails both: 7,017 cycles against
       the corrected 6,399, and 7,896 against 7,190 (``make eco_bench_before`` at 7f42c40).
     - ``pinned_head`` on both RTLs
   * - E11
     - One disputed position in the last row ends the look-ahead at its first return, so a sector
       with a pinned stretch that stops one row short of the end runs as in release 1.2; a sector of
       2,304 four-position spans in its first half and a span at P-1 meets its corrected limit only
       if the lanes beat the model.
     - medium
     - The specification states that only a pinned run that reaches row R-1 is skipped. Both
       cases run as probes outside the bench: the first takes 7,842 cycles against the
       stepped-position 7,191 and the corrected 8,357; the second 6,690 against the
       stepped-position 7,317 and the corrected 8,466 (serial term 8,066), so the lanes beat the
       model there (simulator, commit b207771).
     - ``make probe-short-tail`` and ``make probe-four-half``, not in the judged bench
   * - E12
     - Figures of the draft: R_w of the mixed pinned-end sector is 1,010, its corrected limit 8,357
       (integer division), and the release 1.2 figures named no run.
     - low
     - Corrected; the figures before are the bench's on release 1.2's RTL.
     - ``pinned_head``
   * - E13
     - The corrected model's wording: "adds cycles only where spans end before row R-1" misled, "at
       the latest" is an assumption of the model, and the 400 cycles cover the rows of span i.
     - low
     - Reworded.
     - none needed
   * - E14
     - The mask port's accounting did not mention the fourth requester: turns, borrowed turns and
       the budget of 6,144 accesses.
     - low
     - A look-ahead grant changes neither the turn nor the borrow count, and uses only cycles that
       none of the three others asks for, so it adds nothing to the budget (stated).
     - the sector without spans (2R + 32), every run against the model
   * - E15
     - The ECO section left out how new flops are clocked, the repair of the new logic, the area
       against the utilization ceiling, which rule wins in stitching, the make targets and the runs
       on the ECO netlist.
     - medium
     - The runs record of the ECO gives them; the section names the configuration and its checks.
     - the ECO sign-off and its run record
   * - E16
     - Scan shift in mid-rerun leaves the functional state undefined; the specification does not say
       that a core reset follows shift. The change adds only a read requester, so shift cannot make
       it write.
     - low
     - Not changed by this ECO; listed.
     - the scan shift simulation

The add-compare-select estimate was also found to use a plain flop's clock-to-output. With a scan
flop's 100 ps the loop is about 600 ps, which still closes, and the specification uses that
figure.

A probe of the place release with the storage gates found a case that the model of the
specification does not cover. On a sector whose busy start is followed by a pinned stretch to
its end, the scheduler's scan stops while both lanes are full and the merger waits at its
bound, so the mask port idles and the rerun exceeds the stepped-position model by up to 723
cycles with two lanes, far under 15,000. Release 1.2 left it open. Release 1.3 mends it as a
functional ECO (E1 to E5 above, and the specification, sections "Throughput" and "Functional
ECO").
