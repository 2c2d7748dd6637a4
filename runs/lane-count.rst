Lane count from the first full synthesis
========================================

The lane count was chosen from cell counts of the whole block, synthesized at the slow corner
with registers kept, at commit f470b34. Each count is the synthesized netlist before scan
insertion and placement repair, with the six SRAMs counted as six cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area (um2, SRAMs excluded)
   * - 2
     - 42,289
     - 11,268
     - 6,476
   * - 3
     - 60,665
     - 15,335
     - 9,151
   * - 4
     - 76,095
     - 19,407
     - 11,677

The specification asks for the lane count whose block is nearest 50,000 cells, which is two
lanes (7,711 below, against 10,665 above for three). Each lane adds about 18,000 cells, of
which about 7,500 are the trellis and about 7,600 its row fetch, so one lane with its fetch is
larger than the plan's 12,000. The fetch holds eight span tasks and four sample rows, because
decisions arrive 47 positions behind the steps; cutting either depth lengthened the reruns in
the testbench (four tasks: about 9,070 workload cycles with three lanes, against 6,755).

The throughput budget follows the lane count: 15,000 rerun cycles with two lanes. The
simulator measured 9,776 cycles for the workload sector and 10,992 for the short-span sector
(bench runs ``workload`` and ``short_spans``, two lanes), or 19,552 and 21,984 lane cycles
against 30,000.
