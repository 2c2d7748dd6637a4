Lilacwood-PRD specification
===========================

Lilacwood-PRD is the pinned-bit retry detector of a hard-disk read channel. When the LDPC
decoder fails a sector, firmware rereads it up to eight times, and every read passes through
this block on its way from the primary detector to the decoder. The block counts the hard
decisions of each position over the reads of a sector, pins every position on which enough
reads agree to its majority value, and runs a 16-state Viterbi detector again over the disputed
spans only, with the samples of the latest read. The decoder receives a decision and a pinned
flag for every position.

The block is flat, in ASAP7, with about 50,000 standard cells and six ``fakeram7_2048x39``
SRAMs. The datapath runs on ``clk`` at 1.0 GHz and the APB slave on ``pclk`` at 200 MHz. The top
module is ``prd_top`` and the sign-off level is ``prd``. Ports, registers and everything that is
observable at the boundary are specified in the Lilacwood-PRD interface document.

Sector and memories
-------------------

A sector holds P positions, 36,864 by default and always a multiple of 144. It is stored as
P / 18 rows of 18 positions, so position p lies in row p / 18 and column p mod 18. Every SRAM
is addressed by row, and one address reaches the same 18 positions in all six memories. Bits
38 to 36 of every word are written as zero.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - SRAM
     - instance
     - word r
   * - count 0
     - ``u_count0``
     - count of ones of columns 0 to 8, column c at bits 4c+3 to 4c
   * - count 1
     - ``u_count1``
     - count of ones of columns 9 to 17, column c at bits 4(c-9)+3 to 4(c-9)
   * - mask
     - ``u_mask``
     - columns 0 to 17, flag of column c at bit 2c+1 and value at bit 2c
   * - sample k (k = 0, 1, 2)
     - ``u_sample0`` to ``u_sample2``
     - 6-bit samples of columns 6k to 6k+5, column 6k+j at bits 6j+5 to 6j

The counts persist over the reads of a sector. The samples are those of the latest read. The
mask holds, after the accumulate pass, the pinned flag and pinned value of each position, or
for a disputed position the latest hard decision. After the rerun it holds the decision of
every disputed position, so the mask is also the output store.

Each ``prd_sram`` registers the request (``ce``, ``we``, address, write data) beside the macro
pins and registers the read data beside the pins again. A request made in cycle c reaches
the pins in c+1, and its read data is valid in cycle c+3. Requests to one memory are served in
order, so a read issued after a write to the same row returns the new word.

Operation
---------

Every read of a sector is handled in two passes, the accumulate pass while the read streams
in and the rerun after its last beat. The thresholds, taps and sector length are sampled when
the first beat of a read is accepted. The sector length is taken only on the first read of a
sector and held until the sector ends, because later reads must add to the same rows.

Accumulate pass
~~~~~~~~~~~~~~~

``prd_in_assembler`` packs the input beats (four positions each) into rows, two rows for every
nine beats, and takes one beat in every cycle without stalling. For each row ``prd_vote`` reads
both count words, adds the new hard decisions, and writes the two count words, the mask word
and the three sample words. The first read of a sector writes the counts without reading them.
Two count accesses for every row leave each count port idle more than half of the time.

Let n be the number of reads voted in the sector, including the current one, and T(n) the
threshold programmed for n. With c1 the count of ones and c0 = n - c1, a position is pinned
to 1 when c1 >= T(n) and c1 > c0, pinned to 0 when c0 >= T(n) and c0 > c1, and disputed
otherwise. Ties are never pinned, and a threshold of 0 pins every position that is not a tie.
This rule is one combinational module, ``prd_pin_rule``, used by the accumulator and again
behind the count read path of the lanes.

The read count saturates at 15. A read that arrives when n is already 15 is not voted, so the
counts and n stay as they are and the OVERFLOW flag is set. Its samples are still written,
the mask is rewritten from the unchanged counts and its hard decisions, and the read is rerun
and sent like any other.

Spans
~~~~~

A span starts at the first disputed position that follows a run of at least four pinned
positions. The first span of a sector starts at position 0 unless positions 0 to 3 are all
pinned. A span ends at its last disputed position L before the next run of at least four
pinned positions, or at the sector end. Pinned runs shorter than four stay inside the span. The
lane's add-compare-select loop steps from the span's first position S to L. The four trailing
pinned positions L+1 to L+4 are resolved by the lane's tail, outside the loop. A span that is
followed by fewer than four pinned positions before the sector end is a sector-end span. The
loop steps it to P-1, through its short pinned run as through any pinned run inside a span, and
it has no tail. The scheduler hands each span with its start state, the four pinned values
before S, so no row before S is read for it.

A span's own positions are its disputed positions from S to L. Its trailing positions belong
to the pinned run after it, so a row that holds only trailing positions of a span receives no
decision from that span.

Scheduler
~~~~~~~~~

``prd_scheduler`` reads one mask word in each cycle that the mask port gives it, decodes 18 flags
at a time and skips pinned runs. It hands spans in sector order, one a cycle at most, to the lane
with the fewest spans in its places among the lanes that have both a free place and a free entry
in their span lists (below). A place freed in the same cycle counts as free. A lane takes its
next spans while the current one is still running and fetches ahead.

A lane steps its spans in order, so a span handed behind a long span (eight rows or more) waits
for all of its steps. A lane that holds a long span in a place therefore takes a short span only
once its fetch has asked for every row of the long span, which leaves at most six rows to step,
and lanes without a long span are chosen first. A long span goes to a lane without one. When
every lane holds a long span, it goes to a lane whose fetch has asked for every row of its own,
so that the lane fetches the new span's first rows while it steps the last six rows of the old
one, and the spans behind it wait with it until then. The fetch's flag for every row asked
falls only a cycle after a hand-off, so a lane handed a span in the cycle before is not taken as
done asking.

The scheduler keeps up to six mask rows that it has requested and not yet decoded. A row's slot
is held at least six cycles from its grant, so six rows let the scan read a row every cycle
inside a long span. A span is handed only once the scan has read its end, and a lane that has
no span waits for that.

The mask port serves the combiner's writes first, because every write frees pieces and list
entries in the lanes. The scheduler and the merger take turns in the other cycles. While a lane
holds a span, the scheduler may borrow up to 31 of the merger's turns, so that its scan is not
held up by reads that the output does not need yet, and the merger takes them back in cycles
that the scheduler leaves free. While some lane has no span and the scan has a span open, the
scan goes before the merger. A rerun without spans keeps strict turns.

Four lanes
   One span a cycle would bound four lanes on short spans. A lane steps a one-position span
   about every third cycle, so four lanes can take 1.3 spans a cycle, and the scan, the
   hand-off, the combiner and the count and sample port each took one. With LANES above three
   the scan therefore decodes the first two span ends of its row in one cycle into a queue of
   four found spans, and goes on while the queue holds two or fewer. The oldest found span is
   handed as above, and the next one in the same cycle, on a second span bus with a lane select,
   to the least loaded of the other lanes, when neither span is long and the combiner reserve
   holds both. Spans still leave in sector order, and a lane takes one a cycle at most. The
   count and sample arbiter reads the lowest row asked for once for every lane that asks for
   it, and the combiner takes the pieces of one row from every lane as one piece (below). On a
   run of short rows the mask port then sets the rate, since each row takes a scan read, a
   write and a merger read, so the merger keeps recent rows (below). Behind long spans the
   merger falls behind, and the rows that it must read back can wait for the idle port cycles
   of the next long spans. The scan therefore also takes the merger's turn whenever some lane
   without a long span has a free place. A merger more than 32 rows behind its bound goes ahead
   of the scan, unless the scan goes first (above), once its lag exceeds 13/8 of the rows that
   the scan has still to read, or from cycle 512 of a rerun in which no lane has held a long
   span. The output takes 9/8 cycles a row and four lanes step a row of one-position spans in
   about 2.7 cycles, so a larger lag would leave the merger sending well after the lanes' last
   steps. The queue, the second bus, the counter, the combiner's lane masks, the merger's rows
   and a fourth sample row in each lane add about 3,840 registers and 73 clock gates at four
   lanes, where synthesis gives 88,792 cells. Two and three lanes have none of this.

The scan holds one pending span, so it stops while no lane can take that span. On a sector whose
spans end well before the sector end, it then reaches the pinned rows behind the last span only
as the lanes drain, and every one of those rows would cost a scan read and a merger read after
the last step. The scheduler also looks ahead for the pinned tail, the wholly
pinned rows that reach row R-1:

- In cycles in which neither the combiner, the scan nor the merger asks for the mask port, the
  scheduler reads the mask downward from row R-1. The arbiter grants it only then, as a fourth
  and lowest requester, so no other request waits for it, and a look-ahead grant changes neither
  the scan's and merger's turn nor the count of borrowed turns. Its data returns in order, four
  cycles after the grant (the request reaches the memory in the cycle after the grant).
- Each returned row whose 18 flags are all set lowers the first row of the tail by one. The
  first row with a disputed position ends the look-ahead, and returns still on their way after
  it are ignored, so the tail only ever holds an unbroken run of pinned rows up to row R-1. The
  look-ahead also stops once its next row is one that the scan has asked for, and after row 0.
- The flags do not change during a rerun, because the combiner writes back the pin rule's flags
  with each decision, so a row seen wholly pinned stays so for the rest of the rerun.
- When the scan leaves a row, no span is open after it and the next row is in the tail, the
  scan ends there: its row and read counters jump to the sector end. A span whose last positions
  lie in the final columns of the row before the tail is closed by the end that the scan finds in
  the tail's first row, which it decodes before it ends. A closed span that still waits for a
  lane keeps the settled row at its first row until it is handed (below), exactly as at the
  sector end. Scan reads still on their way when the scan ends are left in its row store, which
  nothing reads any more.
- Every start of a rerun restarts the look-ahead at row R-1 of the sampled sector length, with
  the tail's first row at R, and empties the scan's row store and the return flags; a core reset
  clears them too.

A pinned stretch that does not reach row R-1 is not skipped: a single disputed position in the
last row ends the look-ahead at its first return, and the rerun then takes as long as in release
1.2 (see Throughput). The look-ahead holds 26 registers in the scheduler (the next row to read,
the tail's first row and two flags) and a four-stage return flag in the mask arbiter
(``prd_rerun_mask_arbiter``; ``prd_rerun`` wires the rerun units together).

The scheduler publishes a settled row. Every row below it has been read from the mask,
decoded, and had each of its spans handed to a lane. Because a lane steps only through
positions that the scheduler has already decoded, every row is read by the scheduler before a
decision is written into it.

Fetch and lanes
~~~~~~~~~~~~~~~

Each lane has its own ``prd_fetch``, which reads the count and sample words of the rows of its
spans ahead of the lane, derives flags and values from the counts with ``prd_pin_rule``, and
presents one step per cycle. The mask port is never used for this, because it is kept for
the scheduler, the decision writes and the merger. A span whose positions S to L+4 cover k
positions needs at most k / 18 + 2 rows, and consecutive spans of a lane that touch the same
row share one read of it (below).

The step of position L carries the samples and pinned values of L+1 to L+4 as well, taken from
the row of L and, when the trailing positions run into it, the next row. That row must
therefore have arrived before L is presented. Rows that hold only trailing positions are read
but not stepped. A sector-end span has no trailing positions, so its last row is the sector's
last row and no row above it is read.

A lane has ``PLACES`` places. A place holds one handed span from hand-off until its last loop
step, the step of L or of P-1, and is free in the next cycle. One place is running and the rest
are waiting, so the hand-off latency of the next spans overlaps the steps of earlier ones.
Everything that the later stages need leaves the place with the span. Each row task carries its
row's column range and whether it ends the span, the step of L carries the samples and pins of
the four trailing positions to the tail, and each decision and flush carries its position to
the row builder. A place therefore no longer marks a span as unfinished.

Each lane keeps its handed spans in hand-off order in a span list of ``SPANS`` entries, each the
first row of a span and whether its built rows are one row or more. A span enters the list at hand-off and leaves it once its last decision is
in a combiner entry or its last direct row write has been issued, which for a sector-end span
is after its closing. A write counts as issued when the mask arbiter grants it. When a span's
last piece closes a shared row, the span stays in its list until that row's write is granted. The head of the list is the lane's oldest unfinished span, and it bounds
the merger. The combiner's reserve is kept over the listed spans.

Release 1.0 held a place until the span's last row write, 26.3 cycles on average on the
four-position sector (9.7 from hand-off to the first step, 3.2 from the first step to the last,
7.0 from the last step to the flush and 5.3 from the flush to the last row write, with 1.1
cycles that the probe of that release did not assign). Five places then started a span
about every 5.3 cycles, and the mixed sector took 18,072 cycles with two lanes. With the place
freed after the steps, the 12.3 cycles of flush and write-back move to the list.

The fetch reads ahead by rows. The scheduler hands a span as soon as it is found and a lane has
room, and the fetch requests the rows of its places in hand-off order while the loop steps
earlier spans. One read of a row serves every span of the lane that needs it. When a span's
first row is the row that the fetch requested last, no new read is made, and the span's steps,
its tail and its row task take their samples and pins from the row already held. The
accumulate pass rewrites every count and sample word between reruns, so the fetch forgets the
row requested last, and every sample row it holds, at the start of each rerun. Short spans
share rows (a row of 18 holds about 3.6 spans of the mixed sector), so the count and sample
ports carry at most one read of a row for each lane, about 1,300 a lane on the short part of the
mixed sector.

The fetch storage follows from the read latency, the step rate and the row builder. A row
requested in cycle t is granted at t+2, its words and pins arrive at t+5, and its first step can
leave at t+6, so the read latency R is 6 cycles. A last step reaches the lane a cycle after it
leaves the stepper and its flush returns seven cycles later, so the flush latency F is 8 cycles.
The sizes below were set from the occupancy measured on the mixed and four-position sectors
with two lanes, each the smallest within about 1% of the best figure found (run record "Place
release").

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - storage
     - size
     - held
   * - places
     - 5
     - one span from hand-off to its last loop step
   * - span list
     - 10
     - one span's first row and its one or two built rows, from hand-off until its last write
       is granted or its last piece is in an open entry
   * - row tasks
     - 6
     - one row of one span, from its request until the stepper leaves it
   * - sample rows
     - 3, 4 with four lanes
     - the samples and pins of one read, until the stepper has left every task of that row
   * - pieces
     - 6
     - a row that the stepper has left, until the row builder has filled it and the combiner
       has taken it

Sample rows
   The stepper needs the row it is on, the next row requested R cycles ahead, and at L the row
   that the trailing positions run into. Tasks of one row share its sample row, and the newest
   sample row is kept until a later one is read, so that the next span's first task can still
   share it. Two sample rows put the short-span and pinned-head runs over their model limits.

Row tasks and pieces
   A task is freed as soon as the stepper leaves its row, and the row then waits in a piece for
   its decisions and for the combiner, with everything that the builder and the combiner need.
   In a long span the builder trails the stepper by about three rows (the 47-step decision
   delay and the pipeline). Five pieces cost the mixed sector about 400 cycles, and seven or
   eight gain nothing. A task holds no row. The stepper takes the span's first row for its
   first task and the row after the one it left last for each later task, because a span's
   tasks are consecutive rows and only a row of trailing positions alone is not stepped.

Places and lists
   With places freed after the steps, a place on the mixed sector is held 17 to 36 cycles on
   average (15 to 29 from hand-off to the first step), and a listed span a further 14 to 16
   cycles (7.0 from the last step to the flush, 7 to 9 from the flush to the last write). Four
   places and lists of eight cost about 650 cycles, and lists of 12 to 16 gain under 80.

Flush queue
   None. A last step leaves the stepper only if the row builder will have reached the last row
   of the flush before it when the new flush returns, counting each flush as one cycle and a
   cycle for each row of its span, so a flush never waits. A last step also needs a free piece.

Write combiner
~~~~~~~~~~~~~~

Decisions reach the mask through ``prd_combiner``, which writes every row at most once. It takes
one piece a cycle from the row builders in turn. With four lanes it takes the lowest row on offer
first, with the pieces of that row from every lane in one cycle, as one piece, because the short
spans of a row come from several lanes. The job then marks every lane whose span ends with it. The
mask word is always written whole. Pinned columns take their flag and value from the pin rule, and
disputed columns take the lane decision.

A row whose disputed positions all belong to one span is assembled by that lane's row builder
and written as soon as it is complete. It never takes a combiner entry. A row that holds
positions of two or more spans takes an entry and is written when the last of those spans is
done. An entry holds the row, its 18 values and the count of its disputed columns still to
come. The pieces of one row carry the same pinned flags and values, since they come from the
same count words, and own disjoint columns, so the piece that closes the row supplies the flags
and no flag or cover word is stored.

The combiner has ``ENTRIES`` = 10 x LANES + 1 entries, 21 with two lanes. An entry is open from
the first piece of its row until the piece that closes it. The closed row's write then waits in
the combiner's write queue of LANES jobs, in order with the direct writes, and a span leaves its
list when its last job leaves that queue.

Once places are freed at the last step they no longer bound the spans whose rows can be open,
so the scheduler holds a hand-off instead while the combiner could not take the rows that the
new span might open. It keeps a reserve of one entry for each listed span whose built rows
(the rows of S to L) are one row, and two for every other listed span, and hands a span only
while the reserve with the new span stays at most ``ENTRIES`` - 1. A span's share returns when
it leaves its list.

The combiner is then never full when a shared row needs an entry. A span can share only its
first and its last built row, since every row between them holds its positions alone, and a
tail that runs into the next row adds no built row. An open entry has taken a piece and waits
for a piece of a span that is not done. That span sends its pieces in row order and stays
listed until its last piece has left the write queue, so it is either listed or not yet
handed. Spans are handed in sector order, so the spans not yet handed that share a row with a
handed span all lie in one row. The open entries are therefore at most the reserve plus one,
which is at most ``ENTRIES``. The hold cannot deadlock, because a listed span finishes without
any later hand-off (its reads, steps, flush, pieces and writes depend only on itself and on
spans handed before it), so the reserve drains while a hand-off waits, and a span needs at most
two entries. A simulation assertion fires when a piece must open a row and every entry is
taken. With the reserve removed and two entries it fires 4,605 times on the ``four_spans``
run, and with the reserve it never fires in any run at two, three or four lanes.

Sizing the entries by the lists instead, as 2 x ``SPANS`` x LANES + 1, would take 41 entries.
On the mixed sector with two lanes the hand-off waited for the reserve in 52 of 13,415 cycles,
with a mean reserve of 11.3 entries, and 15 entries would cost about 850 cycles.

With the combiner, the mask port carries at most three accesses for every row in a rerun (the
scheduler read, one write and the merger read), which is 6,144 for a full sector whatever the
spans look like. The look-ahead reads more rows, some of them twice, but only in
cycles that none of the three asks for, so it adds nothing to that budget.

Output merger
~~~~~~~~~~~~~

``prd_merger`` reads mask words in row order and turns rows of 18 positions into beats of 16
positions, so eight rows give nine beats. It reads a row only when the row lies below the merger
bound, the lowest of the heads of the lanes' span lists and the settled row. The heads and the
settled row are registered in the cycle in which they change, and the bound is formed from one
snapshot of them and registered again, which only delays the merger. The settled row passes
through a register of its own, so that a span handed in the cycle in which the scheduler
settles its row is already in its list when the snapshot is taken. The bound registers are
cleared at the start of each rerun.

A span counts as finished once it leaves its list, when its last decision is in a combiner
entry that stays open or its last write, direct or closing a shared row, has been granted by
the mask arbiter. Every row that holds a decision still on its way to the mask therefore lies
at or above the first row of a listed span, and a row whose spans are not yet all handed lies
at or above the settled row. Because the port serves requests in order, the merger never reads
a row before its decisions are in it, and never reads a row whose spans have not yet been
found. A row with an open combiner entry is always at or above the head of a list, so the
bound needs no combiner term. As a second guard, the merger also holds a read while any open
combiner row lies at or below the row after the one it reads next. The place no longer bounds the merger, so the
last span of a sector alone in row 2,047, whose place is free from its last step until its
direct write is granted, holds the bound through its list entry. The next read is accepted
once the last beat of the result has been sent.

Once the scan has ended at a pinned tail, the settled row is the sector end and only the list
heads bound the merger, which reads each row of the tail once as soon as the last span has left
its list. To keep up with the output there, the merger buffers five rows. While
any row is still to be settled it holds at most four rows from grant to gearbox, so that it
takes no more turns from the scan. Once the bound has reached the
sector end it holds five, and a row that moves into the gearbox frees its slot for a read in the
same cycle. A slot is then held five cycles from its grant, so the merger can read a row every
cycle and the output sends a beat every cycle, nine beats for each eight rows. With four rows,
freed a cycle later, the merger read two rows in three cycles behind the last span. The fifth
row adds 36 registers and a clock gate, and the two slot pointers a bit each.

With four lanes the merger also keeps every row written within 64 rows of its next read, as
the write is granted, and takes it from there instead of from the mask port once no read of the
port is still on its way. Every row is written at most once in a rerun, so a kept row is final.

Trellis
-------

The reference model runs one trellis over the whole sector. The lanes must equal it bit for bit,
for every lane count and every arrangement of spans. The rules below define it.

State and branches
   The state s is the last four bits, with s[0] the newest. Branch j is five bits {p, s'}, where
   s' is the new state and j[k] is the bit k steps old, so j[0] is the new bit. The predecessor
   of s' through p is s = (p << 3) | (s' >> 1). The lower predecessor is the one with p = 0.

Expected samples
   e_j is the sum over k = 0 to 4 of h_k (2 j[k] - 1), with the five taps h_k read as 6-bit two's
   complement numbers. Nine signed bits hold every e_j. ``prd_target`` computes the table of 32
   once per read from the sampled taps, one entry a cycle in the 32 cycles after the read's
   first beat, and the lanes read it from there. No read starts while a rerun runs, and the
   shortest sector (one unit of 144 positions) takes 36 beats, whose last ends the read, so the
   table holds still while any lane steps.

Branch metric
   bm_j = min((x - e_j)^2, 63), where x is the 6-bit signed sample of the position.

Validity
   A branch is invalid when its position is pinned and j[0] differs from the pinned value.
   Invalid branches are excluded, not penalized.

Path metric and compare
   Path metrics are 10 bits modulo 1024 with a validity bit. The candidate through p has the
   metric pm[s] + bm_j modulo 1024 and is valid when s is valid and the branch is valid. A valid
   candidate beats an invalid one. Between two valid candidates, a beats b when (a - b) modulo
   1024, read as a 10-bit signed number, is negative. Equal metrics, and two invalid candidates,
   go to p = 0.

Survivors
   Survivors are kept by register exchange, 48 bits for each state, with bit 0 the newest. The
   survivor of s' is the survivor of its chosen predecessor shifted up by one, with s'[0] as the
   new bit 0.

Best state and decisions
   The best state is the valid state with the smallest metric under the same compare, ties to
   the lower state number. After step t, bit 47 of the best state's survivor is the decision for
   position t-47, so the decision delay is 47 steps.

Whole-sector reference
   Before position 0 all 16 states are valid with metric 0. Every position t = 0 to P-1 is one
   step. For 47 <= t < P-1 the step decides position t-47. After the last step the survivor of
   the best valid state gives positions P-48 to P-1, bit i for position P-1-i. A pinned
   position always decides to its pinned value.

Spans in a lane
   At S only the state formed by the four pinned positions before S is valid, with metric 0. A
   span at position 0 starts with all 16 states valid at metric 0. The loop steps S to L, and
   emits one decision at each step t, L included, for which t-47 >= S. The tail then takes the
   four trailing pinned steps (below), and decides positions L-46, L-45 and L-44 from the best
   valid state after L+1, L+2 and L+3, and positions L-43 to L+4 from the survivor of the end
   state after L+4. That state is the only valid state after four pinned steps. A span that
   ends at the sector end emits at each step t < P-1 with t-47 >= S, and takes positions P-48
   to P-1 from the survivor of the best valid state after P-1. Decisions for positions below S
   are ignored.

Tail
   At a trailing pinned position with value v, a branch is valid only when its new bit is v, so
   after k trailing steps only the 2^(4-k) states whose k newest bits are the trailing values
   can be valid. The tail therefore computes the four trailing steps as four levels of 8, 4, 2
   and 1 selects between the two predecessors of each such state, with the same branch metrics,
   modulo compare, validity rule and tie order as the loop. After levels 1, 2 and 3 it finds
   the best valid state among the 8, 4 and 2 states, ties to the lower state, and takes bit 47
   of that state's survivor. Because these are the only states that can be valid in the
   whole-sector trellis at that step, the best state and its survivor are the reference's.

Splitting the sector into spans changes no decision. Four pinned positions leave exactly one
valid state in the whole-sector trellis, because every valid path must carry the pinned bits
and the state is those four bits. Starting a span at that state with metric 0 only subtracts a
common offset from every later metric, and the modulo compare works on differences, so every
later comparison, tie and best state is the same. At the far end, every valid path at any later
step passes through the single valid state after the four trailing pinned steps, so the
reference's decisions up to that point are the bits of that state's survivor, which is what
the lane flushes. Ten bits are enough for the modulo compare because any valid state can be
reached from the best one in four steps over valid branches, so valid metrics never spread by
more than 4 x 63 = 252, and one more branch keeps the spread below 512.

Lane pipeline
-------------

A lane is ``prd_lane``. Its step input is registered, and the branch metrics and branch validity
of the next step are computed from the expected-sample table and registered one cycle ahead of
the add-compare-select. The sample and the pinned flag therefore
fan out to the 32 branches outside the loop, and the loop itself holds only the 10-bit add, the
modulo compare, the select with validity and the fan-out to the metric and survivor bits. The
metric bank is clocked only on real steps, and the survivors only on real steps after the third
of a span (see the tail below), which keeps a hold multiplexer out of the loop. A bubble leaves
the trellis as it was.

The best state is found by a comparison tree of four levels, split over two register stages
outside the loop. The 16 oldest survivor bits are delayed by the same two stages, and the
decision is selected from that delayed copy, so it belongs to the same step as the tree's
result. After a sector-end step the lane takes no step for two cycles. That pause was needed
while the end state's survivor was taken from the bank in cycle 3. The survivor gate now keeps
the survivors for the tail, and no span follows a sector-end span in a lane within its rerun, so
the pause costs nothing and is kept as it was.

The lane's bank stores bits 4 to 47 of each survivor. Bits 0 to 3 of a state's survivor are
the state's own number, so they are wired rather than stored, and the update of s' stores bits 3
to 46 of its chosen predecessor's survivor as its bits 4 to 47.

The lane's tail is ``prd_lane_tail``. Number the cycles from cycle 1, in which the bank holds
the result of step L. Level k runs in cycle k. The errors of its 30 branches (16, 8, 4 and 2
for its four levels) are computed in the cycle before their level, from that level's trailing
sample and the expected-sample table, and registered as a 4-bit code (a saturation flag and the
magnitude), which the level squares where it uses it. The trailing samples that later levels
need travel down the tail with the span. Level 1 reads the bank's metrics and validity bits and
registers its 8 metrics, validity bits and choices, so the loop can take the next span's first
step in cycle 1. Levels 2, 3 and 4 follow one a register stage, and the best-state trees of
levels 1, 2 and 3 are split over the same stages. The tail's selects form both 10-bit sums and
apply the loop's modulo compare, validity rule and tie order to them, without the loop's
carry-save form, since they are outside the loop. A tail can start in every cycle.

A level keeps no survivors. A level-k state keeps its route, the k choices p1 to pk made on its
way through levels 1 to k, and its survivor comes from the bank state {p1, ..., pk, s[3:k]},
where the state's own number supplies the low 4-k bits. The best-state tree of level k takes as
its decision bit 47-k of that bank state's survivor (bits 46, 45 and 44 for levels 1, 2 and 3).
In cycle 4 level 4 makes the last choice p4, and the flush takes bits 4 to 43 of the survivor of
the end route {p1, p2, p3, p4}. The bank is read through two selections by the routes of level
3, one for its even and one for its odd state, and the late choice of level 4 picks between
them.

The survivors stay in the bank for the tail because the first three steps of a span leave them
alone. A stored bit i (4 to 47) is read after step S+k as the bit of position S+k-i, so for k up
to 3 every stored bit stands for a position below S, which the span never decides and the row
builder drops. Those steps write the metrics and validity bits as usual but not the survivors,
which keep an older path's bits. After the fourth step S+3 the positions S to S+3 are a state's
wired bits 0 to 3, and what that step stores stands for positions below S. From step S+4 on,
stored bit 4 is position S, taken from the predecessor's wired bit 3, so every stored bit of a
position at or above S is written by the span itself. Every span that the lane takes after step L
starts in cycle 1 or later, so no span's fourth step can come before cycle 4, and it writes the
survivors at the end of that cycle, after level 4 has read them. The bank's survivors therefore
have a clock gate of their own, closed on the first three steps of every span.

The lane sends decisions in position order. Counted from the cycle in which the lane accepts a
step, its decision leaves six cycles later, and a span's flush leaves seven cycles after its
last step. The flush carries 51 bits, bit i for position F-i, where F is L+4, or P-1 at the
sector end. Bits 50 to 48 are the tail's three decisions, and bits 47 to 0 the end state's
survivor. At the sector end the best state after P-1 comes from the lane's best-state tree in
cycle 3 and waits a cycle in the tail's third level, which no tail occupies in that cycle. Its
flush reads that state's survivor from the bank in cycle 4, so both kinds leave with the same
latency. The two kinds take their bits from the bank as follows, where e is the end route
{p1, p2, p3, p4} and b the best state after P-1.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - flush bits
     - span with a tail (F = L+4)
     - sector-end span (F = P-1)
   * - 50, 49, 48
     - decisions of levels 1, 2 and 3 (bits 46, 45 and 44 of their routes' bank states)
     - 0 (positions the loop has already decided)
   * - 47 to 8
     - bits 43 to 4 of bank state e
     - bits 47 to 8 of bank state b
   * - 7 to 4
     - p1, p2, p3, p4
     - bits 7 to 4 of bank state b
   * - 3 to 0
     - the trailing values, L+1 at bit 3
     - b

The row
builder keeps only the bits of its own span from the first position that it has not yet
decided, so positions below S and any bits of earlier spans are dropped. With a fixed latency,
at most one flush leaves in a cycle, and never together with a decision, because the first
decision of the next span comes at least 47 steps later.

Throughput
----------

The rerun time is counted from the cycle after the last input beat of a read is accepted to
the cycle in which the last output beat is accepted. The testbench prints it as
``FIGURE rerun_cycles`` for the workload sector, as ``FIGURE four_span_rerun_cycles`` for the
four-position sector, as ``FIGURE mixed_span_rerun_cycles`` for the mixed sector, and the lane
count, read from the CONFIG register, as ``FIGURE lanes``.

The requirement bounds the rerun of a sector with half its positions disputed, in spans of up
to 512 positions, at 30,000 / LANES cycles. It is read here as a sector whose spans hold half
its positions, short pinned runs inside the spans counted with them. The loop takes one cycle
for each position of a span, pinned or not, so a sector whose spans hold more positions needs
more cycles at any lane count, and no design under the one-step rule can meet the bound on it.
This reading departs from the requirement's words for such a sector (the long-span sector
below), and that sector is listed as a miss against the words. The sectors of the table below
are held to rerun_cycles x LANES <= 30,000.

With N lanes, W stepped positions (the positions S to L of every span, and S to P-1 of a span
at the sector end) and S spans, a rerun takes at most about (W + 2S) / N cycles. Two cycles a
span bound the idle cycles of the loop between spans. The scan start, the lane imbalance at the
end of the sector and the merger's tail come on top. The mask port needs at most 6,144 cycles
of the budget, so it limits no lane count.

Every judged sector is held to this model as the block's performance requirement, at every lane
count, and every sector of the testbench's runs is held to its correction below as well.
Let R = P / 18 be the rows of the sector, M the steps of the longest span, and R_w the rows that
the spans touch, trailing positions included. The rerun time, less the cycles in which an
output beat waited for the decoder, must not exceed

``max((W + 2S) / N + M, 2R + R_w) + 400``

cycles. The first term is the lanes' work with two idle cycles a span, plus at most one span of
imbalance at the end. The second is the mask port with its scheduler read, its merger read and
one write for each row that a span touches. The 400 cycles cover the scan start, the decision
delay of 47 steps, the tail and flush of the last span and the merger's tail behind it. A
rerun without disputed positions uses no lane and must take at most 2R + 32 cycles.

The model takes the larger of the two terms, because the scan, the lanes and the merger
overlap. That holds only while output can leave during the steps. The merger sends rows in
position order, and no beat of a row at or after the first row of a listed span leaves before
that span has left its list. Behind the last span that a lane finishes, every row therefore
costs the output nine eighths of a cycle, since eight rows give nine beats and one beat leaves a
cycle. On a sector whose long spans end well before the sector end, this serial part exceeds
both terms, and no design that sends in order meets the stepped-position model there.

The specification adds a serial term. Take the spans in sector order, and for
span i let W_i be the stepped positions of spans 1 to i, M_i the longest of them and l_i the last
row that span i touches with its trailing positions. The model assumes that span i has been
stepped once the lanes have done the work of spans 1 to i with one span of imbalance, (W_i +
2i) / N + M_i cycles, and the rows after l_i leave after that at nine beats for eight rows. The
largest of these over the spans is the serial term

``T = max over i of ((W_i + 2i) / N + M_i + 9 (R - 1 - l_i) / 8)``

with integer divisions, and the corrected model bounds the rerun, less decoder waits, at

``max((W + 2S) / N + M, 2R + R_w, T) + 400``

cycles, the 400 covering the rows of span i up to l_i, the decision delay and the start. For the
last span the term is at least the lane term, and it exceeds the lane term wherever the rows
behind some span cost the output more than the lanes' work after it. The requirement's bound of
30,000 / N lane cycles is not touched by the correction. The bench holds every sector of every
run to the corrected model, and the judged sectors to the stepped-position model as well. On the
judged sectors the serial term adds little or nothing (two lanes, bench runs of release 1.3):

.. list-table::
   :header-rows: 1

   * - sector
     - stepped-position limit
     - serial term
     - corrected limit
   * - workload
     - 10,591
     - 10,191
     - 10,591
   * - short spans
     - 10,250
     - 9,850
     - 10,250
   * - four-position
     - 14,228
     - 13,828
     - 14,228
   * - one to seven
     - 14,231
     - 13,831
     - 14,231
   * - tail decisions
     - 10,023
     - 9,625
     - 10,025
   * - mixed
     - 14,736
     - 14,336
     - 14,736
   * - long spans
     - 19,268
     - 18,868
     - 19,268
   * - lane choice (shared-rows run)
     - 897
     - 698
     - 1,098

The lane-choice sector is short, six spans in its first rows of a 144-row sector, so the rows
behind its spans add 201 cycles. Elsewhere the term adds at most 16 cycles, on small sectors of
the short-span, tail, pinned-head and shared-rows runs.

Two sectors close the pinned-head run and show what the serial term is for (two lanes, 2,048
rows each). The bench of release 1.3 run on release 1.2's RTL gives the figures before.

Pinned end with long and one-position spans
   40 repetitions of a span of 150 and 60 one-position spans, each span after four pinned
   positions, then pinned to the end: W = 8,400, S = 2,440, M = 150, R_w = 1,010, rows 1,009
   to 2,047 wholly pinned (the last span's trailing positions lie in row 1,009). Stepped-position limit 7,190, serial term 7,957, corrected limit 8,357; the sector is
   held to both. Release 1.2 takes 7,896 cycles: its scan stops behind its pending span while
   the lanes are full, and when they drain the rows of the pinned tail still cost a scan read and
   a merger read each, in alternate turns. In release 1.3 the look-ahead reads the 1,039 rows of
   the tail during the steps, in cycles that nobody else asks for, the scan ends once it has
   decoded row 1,009, and after the last span the merger reads a row and the output sends a beat
   every cycle.
   Release 1.3 takes 6,997 cycles.

Pinned end with spans of 512
   13 spans of 512 at positions 7 + 540k (rows 0 to 389), one-position spans in columns 4 and
   9 of rows 390 to 539, then pinned to the end: W = 6,956, S = 313, M = 512, R_w = 540.
   Stepped-position limit 5,036, serial term 5,999, corrected limit 6,399. One lane steps
   seven long spans, 3,584 cycles, and the last of them starts in row 360, so beats 405 to
   2,303 leave after its last step at one a cycle: at least 3,584 + 1,899 = 5,483 cycles, above
   the stepped-position limit for any design that sends in order. The sector is held to the
   corrected model only. Release 1.2 takes 7,017 cycles and release 1.3 5,630.

A probe of release 1.2, outside the bench, had measured 7,446 and 5,759 cycles on sectors of
these two shapes. The bench's sectors are built from the shapes alone and take longer on release
1.2, since its scan reaches the last span later on them; release 1.3 is below both figures.

The corrected model bounds the testbench's sectors, but not every sector. A probe outside the
bench (``make probe-model-outside``) builds seven shapes, each a 256-unit sector whose mask is that
of the second of two reads (T(2) = 2), with random samples and the output always ready. The first
four exceed the model at some lane count, because it has no term for what binds them:

- Pinned head (positions 0 to 19,799 pinned, then spans of 100 after runs of six). While no lane
  holds a span, the scheduler and the merger keep strict turns, so the head costs two port
  cycles a row before any lane starts.
- Pinned stretch short of the end (spans of 115 after runs of four through row 300, then all
  pinned but position 36,334). The stretch does not reach row R-1, so the look-ahead does not
  skip it, and its rows cost a scan read and a merger read each after the lanes drain.
- Long spans, then sparse one-position spans (17 spans of 408 after runs of four, then single
  disputed positions after runs of 4 + (13 i mod 35), up to 40 positions before the end). The
  scan stops behind its pending span while every lane holds a long span.
- Short spans, then long spans last (1,000 spans of one to three positions, then 30 spans rising
  from 256 to 503, pinned runs of 4 to 32). The lanes end more than one span apart. The probe
  builds it in two layouts with equal W, S, M and R_w: lengths 1 + (i mod 3) and 256 +
  (247 (i - 1,000) + 7) / 29 after runs of 4 + ((5 i + 14) mod 29), and lengths 1 + 3 i / 1,000
  and 256 + 256 (i - 1,000) / 30 after runs of 4 + (13 i mod 29), pinned from position 31,912.

The last two shapes are dense one-position spans (a disputed position every sixth position from
position 4; and eight spans of 480 after runs of four, then a disputed position every fifth). With
one span handed a cycle they took 7,208 and 7,679 cycles at four lanes against 6,544 and 6,793 (the
same probe at commit f7966eb). The four-lane scheduler hands two spans a cycle, and they are now
within the model, as are the second and fourth shapes at four lanes. The third shape exceeds it
at four lanes as well. It has its long spans first, and at four lanes the merger catches up on
the rows that it fell behind on under them only late in the rerun (see Scheduler), as it does on
the last shape, which stays 158 cycles within its limit at four lanes.

.. list-table::
   :header-rows: 1

   * - shape
     - W / S / M / R_w
     - two lanes
     - three lanes
     - four lanes
   * - pinned head
     - 16,100 / 161 / 100 / 948
     - 10,360 / 8,711
     - 7,666 / 5,974
     - 6,356 / 5,444
   * - pinned stretch short of the end
     - 5,291 / 47 / 115 / 306
     - 5,813 / 5,166
     - 4,978 / 4,802
     - 4,385 / 4,802
   * - long, then sparse
     - 8,291 / 1,372 / 408 / 1,733
     - 8,021 / 6,328
     - 6,863 / 6,229
     - 6,307 / 6,229
   * - short, then long last
     - 13,377 / 1,030 / 503 / 1,636
     - 9,181 / 8,929
     - 7,218 / 6,356
     - 6,118 / 6,132
   * - short, then long last, second layout
     - 13,377 / 1,030 / 503 / 1,636
     - 9,206 / 8,929
     - 7,225 / 6,356
     - 6,101 / 6,132
   * - every sixth position
     - 6,145 / 6,144 / 2 / 2,048
     - 9,263 / 9,618
     - 6,455 / 6,546
     - 4,545 / 6,544
   * - eight spans of 480, then every fifth
     - 10,440 / 6,606 / 480 / 2,048
     - 11,908 / 12,706
     - 7,937 / 8,764
     - 6,635 / 6,793

Each cell gives the rerun cycles and the corrected limit (``make probe-model-outside`` at commit
b207771, on the simulator). None of the seven is a judged sector, and the requirement's bound is
read on sectors whose spans hold half the positions (see below).

Because every span is bounded by at least four pinned positions, a sector whose spans hold
half its positions has at most 4,609 spans, and 4,608 unless a span starts at position 0
and another ends at P-1. With 4,608 spans the model's lane term takes its largest value,
(18,432 + 9,216) / 2 = 13,824 cycles with two lanes, whatever the span lengths. The lengths
decide how a lane spends those cycles. A span of four positions takes four steps and leaves two
cycles of overhead, so the four-position sector needs a start about every six cycles.

The overhead of a span binds hardest when the disputed positions are split between a few spans
of 512 and as many one-position spans as the pinned positions allow. The mixed sector holds
4,580 spans of one position, 27 of 512 and one of 28, each after exactly four pinned positions.
Its long spans take 13,852 loop steps, so at 15,000 cycles with two lanes the short spans have
30,000 - 13,852 = 16,148 lane cycles, about 3.5 cycles each. The model bounds the mixed sector
at 13,824 + 512 + 400 = 14,736 cycles with two lanes, the same lane term as the four-position
sector with the longest span of 512. Less the 400 cycles of start and end, that leaves
2 x 14,336 - 13,852 - 56 = 14,764 lane cycles for the short spans, or 3.2 cycles each, and 3.1
with a whole long span of imbalance at the end. A lane must therefore start a one-position span
about every third cycle, sustained, and its loop must step whenever a span is ready. The mixed sector
is the limiting case for the places, the span list and the fetch, and the four-position and
one-to-seven sectors for the loop.

The requirement holds the mixed sector in random order, so every order of its spans must meet
the bound. The model's lane term at four lanes, (18,432 + 9,216) / 4 + 512 + 400 = 7,824 cycles,
lies above 30,000 / 4 = 7,500, and the order decides where the sector ends between them. The
four-lane scheduler (see Scheduler) takes short spans at about 1.5 a cycle, and the lanes' own
fetch of one row a span sets the rate. At four lanes the mask port binds as well. A row of
one-position spans takes a scan read, a write and, unless the merger keeps it, a merger read,
and the merger falls behind while lanes step long spans. The scan therefore takes the merger's
turns while lanes have room, and the merger reads its rows back in the idle port cycles of the
next long spans. It goes first only when its lag is large against the rows left to scan (see
Scheduler), since reads ahead of the scan leave lanes without spans. Long spans first is the
slowest named order at four lanes (7,452 cycles). There the merger is 110 rows behind when the
last long span ends and no idle port cycles follow, so its lag grows to about 630 rows over the
one-position spans. It catches up over the last quarter of the rerun, in which the lanes wait
for about an eighth of their cycles.

``make bench-mixed-orders`` runs the sector with its long spans first, last and in six random
orders at two, three and four lanes, and ``make bench-mixed-clusters`` with its long spans in
clusters: six given orders (A to F, see Bench patch), even clusters and 2,000 random clustered
orders at each lane count. Each run is held to the stepped-position model and to
rerun_cycles x LANES <= 30,000, and every run meets both. The figures are in the
Lilacwood-PRD integration notes, section "Rerun throughput".

Test sectors
~~~~~~~~~~~~

Each sector below is a run of the signed-off testbench, bit-exact against the whole-sector
model and held to the stepped-position model.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - sector
     - spans and pinned runs
     - bound
   * - workload
     - spans of 1 to 512 positions, pinned runs of 4 to 509, about 72 spans
     - 30,000 / N
   * - short spans
     - spans of 1 to 64, pinned runs of 4 to 64, about 550 spans
     - 30,000 / N
   * - four-position
     - 4,608 spans of four positions, pinned runs of exactly four
     - 30,000 / N
   * - one to seven
     - 4,608 spans of 1 to 7 positions, pinned runs of exactly four
     - 30,000 / N
   * - tail decisions
     - spans of 45 to 60 positions, pinned runs of 45 to 60
     - 30,000 / N
   * - mixed
     - 4,580 spans of one position, 27 of 512 and one of 28 in random order, pinned runs of
       exactly four
     - 30,000 / N
   * - long spans
     - 72 spans of 508 positions, each with 252 single pinned positions inside, pinned runs of
       exactly four between them
     - model only
   * - pinned end, long and one-position spans (from release 1.3)
     - 40 spans of 150 and 2,400 of one position, pinned runs of exactly four, pinned from row
       1,009 to the end
     - model
   * - pinned end, spans of 512 (from release 1.3)
     - 13 spans of 512 and 300 of one position, pinned from row 540 to the end
     - corrected model only
   * - clean start after a pinned tail (from release 1.3)
     - 256 units (2,048 rows); 7 spans in rows 0 to 4 and one in row 2,040, three reads
     - corrected model

Lengths are uniform over the given ranges and a sector starts with a pinned run. In the
one-to-seven sector each length occurs 658 times, with two more spans of four, so that the
spans hold exactly half the sector, and its last span ends at P-1. The workload
sector is built from three reads with T(n) = n, and positions on which the reads disagree are
disputed. In the tail-decision sector, spans of 47 positions or more receive all three of the tail's
decisions inside the span, and spans of 45 and 46 one and two. Its taps and samples are chosen
so that the valid states often disagree 47 steps back, which exercises the best-state choice.

The mixed sector shares the four-position run and prints its own figure after that sector's.
Its spans are in random order, and its last span ends at P-1.

The two pinned-end sectors close the pinned-head run, after its other sectors, so that those
draw the same values as before (see Throughput). A sector of 256 units follows them, whose first read
pins every position and whose second ends the scan at a pinned tail of seven rows while scan
reads beyond its last span are still on their way. Its third read has spans in rows 0 to 4, which
a rerun that kept the scan's row store would decode from the earlier rows. Its values come from
a generator of its own, so that it draws nothing from the simulator's.

Two more cases sit in the pinned-head run, with the output always ready. In the first, the
last span of a full sector is positions 36,855 to 36,863, alone in row 2,047, so that between
its last step and its direct write only its list entry keeps the merger out of that row. In
the others, a sector ends with one, two and three pinned positions after its last disputed
position, so that the loop must step the sector-end span through them.

The long-span sector starts with a pinned run of four and its last span reaches the sector
end (4 + 72 x 508 + 71 x 4 = 36,864). It is half disputed in spans of up to 512, yet its spans
hold 36,576 positions. It needs 18,288 loop cycles with two lanes, and the model bounds it at
(36,576 + 144) / 2 + 508 + 400 = 19,268. It is a known limit of the one-step rule, and its
measured figure is listed in the README.

Clocks, modes and constraints
-----------------------------

``clk`` runs at 1.0 GHz and ``pclk`` at 200 MHz, and the two are asynchronous. Setup uncertainty
is 30 ps and hold uncertainty 8 ps on both. Timing is signed off at SS, 0.63 V and 100 C with
5% OCV on cells and wires, and hold also at FF.

There are two modes. In ``func`` both clocks have their own periods and ``scan_en`` is held at 0
by case analysis. ``scan_in`` and ``scan_out`` carry no functional data there, so their paths are
excluded, with that reason written beside the exception. In ``shift`` both clocks run at 10 ns,
``scan_en`` is held at 1, and every port has 2.0 ns each way, which is the tester's budget.
Capture at the shift rate needs no mode of its own, because its setup is covered by ``func`` and
its hold does not depend on the period. Hold between ``clk`` and ``pclk`` is timed in no mode, so
the two clocks are pulsed in separate capture cycles, or the registers that receive a crossing
are masked. The constraints that the layout flow reads leave
``scan_en`` without case analysis, so that hold repair also sees the shift paths.

The only timing exceptions in ``func`` are the crossings between the two clocks and the scan
exclusions above. Only the request, the acknowledge and the core reset state cross through
synchronizers. The address, write data and read data they qualify are held stable while the
request or acknowledge is asserted. Each crossing path is bounded by ``set_max_delay`` with a
written reason. Static configuration (taps, thresholds and the expected-sample table) is timed
as ordinary single-cycle paths.

Timing budgets
--------------

Port budgets are measured against the mean clock arrival at the port registers. The margin
left inside the block is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - ports
     - input delay
     - output delay
     - left inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tready``
     - 400 ps
     - 400 ps
     - 570 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tready``
     - 450 ps
     - 450 ps
     - 520 ps
   * - ``rst_n``
     - 400 ps
     -
     - see below
   * - APB inputs and outputs
     - 2.5 ns
     - 2.5 ns
     - 2.47 ns
   * - ``presetn``
     - 2.5 ns
     -
     - 2.47 ns
   * - every port in ``shift``
     - 2.0 ns
     - 2.0 ns
     - 7.97 ns

The stream handshake outputs are gated by the raw ``rst_n`` at the port, and these gates are
ordinary single-cycle paths. From ``rst_n`` to ``s_axis_tready`` the path has 1000 - 400 - 400 - 30 = 170 ps,
and to ``m_axis_tvalid`` on the far edge 1000 - 400 - 450 - 30 = 120 ps, which covers the 84 um
crossing and one gate. ``presetn`` reaches only the first flop of its synchronizer and the clear
of the ``pready`` register, so it takes the bus budget like the other APB inputs.

The add-compare-select loop closes in one cycle without any exception. Its path at SS is
estimated as follows, which leaves about 400 ps of slack. A project script reports the worst
slack on the loop paths after placement.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of the loop (estimate)
     - delay
   * - clock to output of a scan flop
     - 100 ps
   * - 10-bit add
     - 150 ps
   * - modulo compare
     - 150 ps
   * - select and validity
     - 40 ps
   * - fan-out to 11 metric and 48 survivor bits
     - 60 ps
   * - setup
     - 30 ps
   * - setup uncertainty
     - 30 ps
   * - 5% derate
     - 30 ps
   * - total
     - about 600 ps

The SRAM Liberty view is typical only, so the SRAMs get a 10% derate at every corner, and all
SRAM figures are estimates. The view gives 218 ps from clock to read data and 50 ps of setup,
or about 240 ps and 55 ps with the derate. With the request and read-data registers beside the
pins, the macro's own paths use less than 350 ps of the cycle. A fetched word then has a full
cycle from its read-data register to a lane or to the accumulator, up to 400 um away. After
the clock to output of the flop, the setup, the uncertainty and the derate, about 800 ps remain
for that wire and the logic behind it.

Cells are ASAP7 RVT, LVT and SLVT. SLVT cells stay at or below 35% of the cell count, which a
project script checks.

Resets
------

Both resets are asserted low and are asserted and released by the SoC synchronously to their
own clock, within the input delays above. No ASAP7 scan flop has an asynchronous reset, so
each reset is synchronized into its domain by a two-flop ``prd_sync`` and acts synchronously.
Only control state is reset.

The synchronized core reset ``rst_sync_n`` is distributed through one reset register in each
unit, ``unit_rst``, clocked by the ungated ``clk``, so that no single 1 ns path carries the
reset across the strip. Every clock gate is held open while its unit's reset register is set,
since a synchronous reset needs a clock edge. The handshake outputs ``s_axis_tready`` and
``m_axis_tvalid`` are ANDed with the raw ``rst_n`` at the port, so nothing is accepted or offered
in any cycle in which the core reset is low, including at power-up. The ``pready`` register is
cleared by the first ``pclk`` edge that samples ``presetn`` low, ahead of the synchronizer. A
gate at the port would leave no time between the 2.5 ns input and output budgets.

A core reset alone abandons the read and the sector, sends no partial result, returns every
register to its default (configuration included), and makes the next read a first read. The
input then drops beats until one carries ``tuser``. The register file's reset register is
synchronized into ``pclk`` by a third ``prd_sync``. While that copy is set, the APB bridge
answers every transfer with an error and no effect, raises no request, and withdraws a pending
one. After its reset the ``clk`` side of the handshake accepts a request only after it has seen
the request low.

An APB reset alone clears only the bridge. The core keeps running and keeps its registers, and
the bridge raises a new request only when the synchronized acknowledge is low. A transfer in
flight at a core reset may or may not take effect. At an APB reset, a transfer that the master
holds completes normally and takes effect: at the first ``pclk`` edge that samples ``presetn``
low if the bridge has already answered it, otherwise after P2, a write that had already taken
effect being written again. One that the master abandons may or may not take effect.

Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is sampled high. ``rst_sync_n`` rises
after E2 and ``unit_rst`` falls after E3. ``s_axis_tready`` is high in the cycle after E3, so the
first beat can be accepted at E4. For ``presetn``, ``pready`` is low from the second edge that
samples ``presetn`` low until the second rising edge of ``pclk`` at which ``presetn`` is high
(P2). The cycles seen at each port are listed in the Lilacwood-PRD interface document, section
Resets.

Each minimum length covers every flop, gated edge and handshake that the reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - ``rst_n``
     - ``presetn``
   * - two synchronizer flops
     - 2 clk
     - 2 pclk
   * - unit reset register
     - 1 clk
     -
   * - one edge of the reset acting, through an opened clock gate
     - 1 clk
     - 1 pclk
   * - core reset state through the ``pclk`` synchronizer to the bridge
     - 3 pclk = 15 clk
     -
   * - setup window of the first ``pclk`` synchronizer flop
     - 1 clk
     -
   * - ``clk`` side sees the request low
     -
     - 1 pclk
   * - minimum length
     - 20 clk cycles
     - 4 pclk cycles

The ``rst_n`` length must include the bridge because the ``clk`` side, once out of reset, waits
for the request to fall. A core reset too short for the bridge to see would leave the bridge
holding its request for an acknowledge that never comes. Both resets asserted together each
need only their own length.

Floorplan
---------

The block fills a strip in the read-channel row, with the primary detector to its west and the
LDPC decoder to its east. The outline is 7:1 with its long axis north to south, so the input
stream lies on the west long edge, the output stream on the east long edge, and APB and scan on
the north short edge.

The outline is derived from the first estimate of 50,000 cells of about 6,000 um2 and six SRAMs
of 20.33 um by 166.6 um (3,387 um2 each), 26,300 um2 in all. At the starting utilization of 53%,
counted as cells and macros over the core, the core is about 49,700 um2. At 7:1 that is about
84 um by 590 um. The outline is fixed at RTL freeze from the cell area of the frozen netlist by
the same derivation. The RTL was frozen at commit 04af72c. Its netlist (two lanes, before scan
insertion) has 6,702 um2 of standard cells, so cells and SRAMs take 27,024 um2 and the core at
53% is 51,003 um2. Rounded to the placement grid at 7:1 the core is 85.32 um wide and 597.78 um
tall (aspect 7.01). With a 1.08 um margin on every side the die is 87.48 um by
599.94 um, or 52,483 um2. The floorplan takes these figures as fixed, and the floorplan check
holds the layout to them and reports the starting utilization of the netlist it reads.

The rerun change (tail and span places) added cells after the freeze. Its netlist has 7,516 um2
of standard cells, so the starting utilization in the frozen outline is 54.6%, and 57.1% after
placement. The fetch storage was sized to need so that the outline stays as frozen. The place
release must fit the same outline with a starting utilization no higher than 54.6%, and the
fetch storage is sized from need toward the planned 53% rather than the outline grown. Its
first netlist (commit b316a43) had 8,043 um2 of standard cells, a starting utilization of
55.6%, though the storage was already the smallest that the limiting sectors allow. A clock
gate for each storage entry then replaced the hold multiplexers of about 4,000 bits, and a
fetch task derives its row instead of storing it. The netlist of commit 7217f44 has 7,278 um2
of standard cells, so the starting utilization is 54.1%, under the ceiling, with every storage
size unchanged.

The ceiling of 54.6% was an interim bound. The starting utilization of the outline is 53%, so
the standard cells must come to 6,709 um2 or less, and the area recovery (below, under Size and
lane count) takes them to 6,609 um2, a starting utilization of 52.8%, with the function, every
storage size and every latency kept. The floorplan check holds the starting utilization to
53.0%.

Three SRAMs stand in a column against the west core edge and three against the east edge,
unrotated, so that their M4 pins lie on a vertical edge where horizontal M4 reaches them. The
three macros of a column take 500 um of the 590 um and are spaced evenly. The logic band
between the columns is about 43 um wide, less the macro halos. From north to south the west
column holds sample 0, sample 1 and sample 2, and the east column count 0, mask and count 1, so
the mask lies beside the output pins.

All pins of the macro lie on one vertical edge, with address and control at one end and read
data at the other. Each macro faces its pins toward the band and turns its address end toward
mid-height, where the accumulator and the port arbiters drive it, so its read data faces the
lane at its own end of the strip. On the east, the northern macro is FS and the other two are
N. On the west, the northern macro is S and the other two are FN. The choice is confirmed by
wire length and slack at the first placement.

The APB bridge and the register file sit at the north end by their pins. The input assembler,
the accumulator, the scheduler and the merger sit at mid-height by the stream pins, and the
lanes fill the band north and south of them, each lane in one compact region with its butterfly
close together. The stream pins are on M6 in a band 40 um high at mid-height, and their wires cross
the SRAM columns above the macros' M4. The north pins are on M5 and M7.

Signals are routed on M7 and below. M8 and M9 carry only power. The grid has M1 and M2 rails
along the rows, M5 straps over the core, denser M5 straps over each SRAM that cross its
horizontal M4 supply bars, and an M8 and M9 mesh over everything. The SoC places VDD and VSS
bumps over the block, each rail on a 50 um pitch, and sign-off feeds each rail at the M9 strap
points under its 16 um pads rather than at every strap. The static drop stays within 2% of the
supply on each rail, with 4 mW for each SRAM at full access and the logic's power taken from the
activity of the workload run. The block is flat, so the whole 2% is the block's own.

``clk`` enters at mid-height on the west edge, so no sink is more than about 300 um from the
pin. The tree builder balances one buffered tree from there over the strip, with clock wires
estimated on M5. In the layout of the rerun change the mean latency of the ``clk`` registers is
341 ps at the slow corner and 193 ps at the fast corner, the skew between registers is 60 ps,
the port registers lie within 14 ps of the mean at the slow corner and 7 ps at the fast one, and
the worst clock slew is 58 ps against a limit of 60 ps, all as measured by the sign-off run of
the closure (run record "Closure in the frozen outline"). ``pclk`` reaches its registers at
68 ps and 37 ps. The SRAM clock pins are taken off the net while the tree is built and are then connected
to the nearest leaf of the register tree, so that each macro is clocked with its own pin
registers and not early by a tree of its own. An SRAM clock pin loads about 25 fF, so each leaf
driver that takes one is upsized to keep the slew at its other sinks within the limit. ``pclk`` enters on the north edge and drives only the bridge and its synchronizers.

Test structure
--------------

Scan is full. After the floorplan every flop is swapped to its ``SDFH`` twin, and after a first
global placement the flops are stitched by location into 16 chains on ``clk``, balanced within
one flop, and one chain on ``pclk`` (index 16). Few core flops lie at the north end, so each core
chain starts and ends on two of the 32 northernmost core flops and in between runs south along
its slice of the strip and back. Both ends of every chain then lie in the northern sixth of the
strip, with the scan ports. No chain ends on the first flop of a synchronizer. ``scan_en`` has its own buffer tree.

Clock gates are ``ICGx*`` cells behind ``prd_clock_gate``. There is one for each lane, one for
each lane's metric bank, one for its survivors, one for the accumulate path, one for the
scheduler and merger, and one for each register bank with an enable. Storage that is written under an enable
has a gate for each entry in place of a hold multiplexer on every bit. These are the places,
span list entries, sample rows and pieces of each fetch with its step register and flush
stream, the combiner's captured piece, entries and write queue, the mask rows of the scheduler
and the merger, the scheduler's span registers, the merger's skid register and the
expected-sample table, 108 gates in all with two lanes. Every gate takes ``clk`` directly, with
its unit's enable folded into its own, so no gate stands behind another. Their test enable is
``scan_en``, so every gated clock runs in shift. A lane's gate and its fetch's are open in the cycle of a hand-off to
the lane and while the lane's span list is not empty, so the hand-off is always written and a
span whose place is free is never frozen in the tail or the row builder.
Synchronizers sit behind ``prd_sync`` and SRAMs behind ``prd_sram``.

Size and lane count
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - unit
     - module
     - planned cells
   * - trellis lane, each
     - ``prd_lane``
     - 12,000
   * - vote accumulator and pin rule
     - ``prd_vote``, ``prd_pin_rule``
     - 2,500
   * - input assembler
     - ``prd_in_assembler``
     - 1,000
   * - SRAM wrappers and port arbiters
     - ``prd_sram``, ``prd_mem_ports``
     - 3,000
   * - span scheduler
     - ``prd_scheduler``
     - 1,500
   * - row fetch and write combiner
     - ``prd_fetch``, ``prd_combiner``
     - 2,000
   * - output merger
     - ``prd_merger``
     - 1,200
   * - APB bridge, registers, expected-sample table
     - ``prd_apb``, ``prd_regs``, ``prd_target``
     - 2,500
   * - sequencer, reset synchronizers, clock gates
     - ``prd_ctrl``
     - 500

The plan for three lanes is about 50,000 cells, and each lane is about a quarter of the block.
The parameter ``LANES`` (2 to 4) is set to the value whose synthesized count is nearest 50,000,
and the throughput bound follows it as 30,000 / LANES cycles.

The sign-off size check holds the synthesized netlist to at most 100,000 cells, twice the plan,
because synthesis settings alone move the count by about half. The plan of about 50,000 cells is
the figure that the lane count and the outline are chosen against.

.. _measured-size:

The first full synthesis at the slow corner, with registers kept, gave these counts for the
whole block (six SRAMs counted as six cells). The lane count is set to 2, whose count is nearest
50,000, so the throughput bound is 15,000 rerun cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
   * - 2
     - 42,289
     - 11,268
   * - 3
     - 60,665
     - 15,335
   * - 4
     - 76,095
     - 19,407

With two lanes, synthesis gives the units these counts at the frozen RTL, after the rerun
change (commit ab27b39), after the place release (commit b316a43), after the storage gates
(commit 7217f44) and after the area recovery (commit 185c290).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - unit
     - planned
     - frozen RTL
     - rerun change
     - place release
     - storage gates
     - area recovery
   * - trellis lanes (two), loops and tails
     - 24,000
     - 14,965
     - 26,241
     - 27,570
     - 25,753
     - 22,990
   * - vote accumulator and pin rule
     - 2,500
     - 1,678
     - 1,711
     - 1,710
     - 1,685
     - 1,687
   * - input assembler
     - 1,000
     - 1,174
     - 1,181
     - 1,182
     - 1,175
     - 1,179
   * - SRAM wrappers and port arbiters
     - 3,000
     - 1,371
     - 1,289
     - 1,304
     - 1,313
     - 1,312
   * - span scheduler
     - 1,500
     - 1,615
     - 1,491
     - 2,253
     - 1,769
     - 1,771
   * - row fetch (two) and write combiner
     - 2,000
     - 18,205
     - 14,611
     - 16,469
     - 10,324
     - 10,330
   * - output merger
     - 1,200
     - 1,290
     - 1,308
     - 1,416
     - 1,184
     - 1,177
   * - APB bridge, registers, expected-sample table
     - 2,500
     - 1,429
     - 1,429
     - 1,427
     - 1,135
     - 1,120
   * - sequencer, resets, clock gates
     - 500
     - 60
     - 60
     - 60
     - 258
     - 258
   * - wrapper and top-level glue
     -
     - 836
     - 1,498
     - 1,516
     - 1,439
     - 1,507
   * - total
     - 38,200
     - 42,623
     - 50,819
     - 54,907
     - 46,035
     - 43,331

After the rerun change a lane with its tail was about 13,100 cells against the planned 12,000,
and each lane's row fetch about 4,900 against about 1,000. The place release adds pieces and
span lists to the fetch, which is about 5,800 cells a lane (1,428 registers against 1,044),
and 760 cells to the scheduler for its lists, reserve and fifth mask row. The lane's RTL is
unchanged apart from its gate enable, so its 1,300 more cells are the spread of synthesis
between runs, which reached about 450 cells a lane with the same RTL. The counts come from the
synthesis of one module at a time, which moves some cells across module borders. The flat
netlist has 53,972 cells after the place release, 50,418 after the rerun change and 42,493 at
the freeze. The storage gates take the hold multiplexers out of the fetch, the combiner, the
scheduler and the merger, and the flat netlist falls to 46,031 cells. The lanes' RTL is
unchanged there too, so their 1,800 fewer cells are again the spread of synthesis. The area
recovery (below) takes the lanes with their tails to 22,990 cells and the flat netlist to 43,749.
Each count of the table sums its module's instances, and the glue row is the total less the
units above it.

Area recovery
~~~~~~~~~~~~~

Registers are half of the standard-cell area, and the lanes with their tails hold 7,800 of the
12,397 registers of release 1.1. Three changes take 2,058 registers out of the two lanes without
changing any storage that the judged sectors size, any latency or the add-compare-select loop.

Table in one place
   The lanes read the expected-sample table from ``prd_target`` in place of a copy each, which
   holds the same values while a lane steps (see Trellis).

Tail without survivors
   The tail's levels keep their choices and read the survivors from the bank, which the first
   three steps of the next span leave alone (see Lane pipeline). One clock gate a lane is added.

Tail errors a level ahead
   Each level's branch errors are computed a cycle ahead of the level from its trailing sample,
   so the samples travel down the tail in place of the errors of the later levels, and the lane
   registers the four trailing samples at its branch stage in place of all 30 errors.

Registers of each lane, by stage:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - stage
     - before
     - after
     - contents after
   * - expected-sample table copy
     - 288
     - 0
     -
   * - branch stage, tail part
     - 124
     - 29
     - four trailing samples, the trail, the survivor gate's flag
   * - tail entry
     - 124
     - 86
     - level 1 errors, three samples, trail
   * - tail level 1
     - 500
     - 144
     - 8 metrics, validity and choices, level 2 errors, two samples, trail
   * - tail level 2
     - 272
     - 102
     - 4 metrics, validity and routes, level 3 errors, a sample, trail, best-state halves
   * - tail level 3
     - 125
     - 43
     - 2 metrics, validity and routes, level 4 errors, trail, two decisions, park flag
   * - total
     - 1,433
     - 404
     -

The table gives the registers that synthesis keeps, and the two lanes' difference of 2,058
matches the flat netlists below. The margin to the ceiling is 100 um2. Synthesis of one text
repeats exactly, so the margin moves only with the RTL.

Each change was synthesized on top of the one before (flat netlist, standard-cell area before
scan insertion, as the floorplan check counts it):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - netlist
     - cells
     - registers
     - area (um2)
   * - release 1.1 (commit fb3a06d)
     - 46,031
     - 12,397
     - 7,278
   * - table in one place
     - 46,026
     - 11,821
     - 7,170
   * - tail without survivors
     - 45,008
     - 10,635
     - 6,780
   * - tail errors a level ahead
     - 43,749
     - 10,339
     - 6,609

The table change saves 108 um2. Its 576 registers are 168 um2, and synthesis builds about 570
more logic cells, mostly AO and OA cells in the lanes, where the branch and error logic reads the
table from one place. The cause was not traced further. The survivor multiplexers move rather
than go: the end state's survivor is now one 16-way
selection from the bank, about as large as the four levels of 2-way selections that it
replaces, and the park selection of a sector-end survivor moves from the lane into the tail.
The second change saves 390 um2, of which 346 um2 are its 1,186 registers. The error change
saves 171 um2 for 296 registers with the same 30 error units, so about half of its saving is
logic that synthesis builds smaller, and that part is within the spread of synthesis between
runs of changed text (about 2% of the logic).

The signed-off bench runs the chosen lane count with spans that finish out of order and share
boundary rows. A separate make target, outside sign-off, runs the same bench with ``LANES`` set
to 2, 3 and 4 from the simulator's command line.

Bench patch
-----------

The testbench and its model are frozen. The tests added since release 1.2 form a patch,
``tb/bench.patch``, which make applies with no fuzz to a copy of the sources in the build folder
(``make bench_src``), and a patch that no longer applies exactly stops the build. The sign-off
configuration, the simulator runs and the probes read that copy. The patch adds:

- the corrected model on every sector of every run,
- the two pinned-end sectors at the end of the pinned-head run, each with its own figure, and the
  sector after them that starts a rerun behind a scan ended at a pinned tail,
- 70 framing cases at the end of the framing run: a one-unit read cut at beat 1 to 35 by a beat
  with ``tuser`` and ``tlast``, once as a sector's first read and once as a later read, each
  followed by the new sector's read and a later read of it,
- the long-span sector held to its listed figure for the lane count, 18,456 cycles with two
  lanes, 12,393 with three and 9,386 with four, since it is a listed miss of the lane-cycle
  budget (Lilacwood-PRD integration notes, section "Known limits"),
- the order of the mixed sector's spans in the mixed-span test (``+mixed_order=long_first``,
  ``long_last``, ``A`` to ``F``, ``even,N`` or ``clusters``, random otherwise). A to F
  place the spans of 512 in the clusters of the table below, each cluster after the given count
  of one-position spans, and the span of 28 at the given index of the 4,608 spans. ``even,N``
  makes N clusters as equal as possible, the smaller first, cluster i after
  4,580 (2i + 1) / 2N one-position spans, with the span of 28 last, so ``even,4`` is C.
  ``clusters`` draws 1 to 14 clusters of random sizes at random places and the span of 28 at a
  random index, and prints them. The test reads the clusters back from the built sector,
- the check of ``pready`` from the second ``pclk`` edge that samples ``presetn`` low.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - order
     - clusters, size @ one-position spans before it
     - span of 28 at index
   * - A
     - 4 @ 269, 3 @ 732, 4 @ 2,737, 1 @ 3,695, 2 @ 3,830, 2 @ 3,914, 2 @ 4,337, 5 @ 4,442,
       4 @ 4,574
     - 2,774
   * - B
     - 2 @ 10, 1 @ 48, 4 @ 265, 2 @ 634, 4 @ 906, 3 @ 1,462, 1 @ 1,795, 2 @ 1,838, 2 @ 3,634,
       1 @ 4,200, 1 @ 4,321, 4 @ 4,357
     - 4,135
   * - C
     - 6 @ 572, 7 @ 1,717, 7 @ 2,862, 7 @ 4,007
     - 4,607 (last)
   * - D
     - 7 @ 158, 3 @ 3,308, 4 @ 4,151, 5 @ 4,423, 8 @ 4,515
     - 2,126
   * - E
     - 9 @ 130, 10 @ 516, 8 @ 4,202
     - 1,640
   * - F
     - 11 @ 30, 7 @ 3,411, 9 @ 3,834
     - 4,198
