Runs
====

Every layout run here was made by make from the committed files of the commit named, at eight
threads. Slacks are the flow's own at the slow corner (setup) and fast corner (hold), on
estimated wires up to routing and on extracted wires at finish and after the ECO round. The
sign-off columns are the sign-off command's, on its own extraction. Area is the placed
standard-cell area reported at placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial layout, two lanes
     - fcf2467
     - finish
     - placed -22.9, finish +26.6
     - placed -84
     - finish -21.2
     - 0
     - 0
     - 7,960 (56%)
     - Lane count from the first full synthesis
   * - first whole sign-off
     - 13648ef
     - ECO round, sign-off
     - placed -23.1, ECO -4.6, sign-off +20.1
     - placed -263
     - finish -28.9, ECO +5.3, sign-off +9.8
     - 0
     - 0 router, 475 deck
     - 7,973 (55.6%)
     - First whole sign-off
   * - grid vias and SRAM leaves
     - 6477835
     - ECO round, sign-off
     - placed -23.1, ECO -3.6, sign-off +32.6
     - placed -263
     - finish -22.3, ECO +4.8, sign-off +9.9
     - 0
     - 0
     - 7,973 (55.6%)
     - First whole sign-off
   * - signed-off layout
     - caddf5e
     - ECO round, sign-off PASS
     - sign-off +32.6
     - 0
     - sign-off +9.9
     - 0
     - 0
     - 7,973 (55.6%)
     - Signed-off layout

   * - clean checkout, make signoff
     - e1b0aae
     - ECO round, sign-off PASS, project checks
     - sign-off +32.6
     - 0
     - sign-off +9.9
     - 0
     - 0
     - 7,973 (55.6%)
     - Signed-off layout
   * - rerun change, frozen outline
     - 312d80a
     - ECO round, sign-off checks of the layout
     - placed -27.4, finish -6.3, ECO -6.3, sign-off +16.4
     - placed -318
     - finish -1.3, ECO +1.6, sign-off +12.2
     - 0
     - 0
     - 8,805 (57.1%)
     - Closure in the frozen outline
   * - clean checkout, make signoff
     - 545452a
     - ECO round, sign-off, project checks
     - sign-off +16.4
     - 0
     - sign-off +12.2
     - 0
     - 0
     - 8,805 (57.1%)
     - Closure in the frozen outline
   * - clean checkout, make release
     - e201f1c
     - ECO round, sign-off PASS, release run PASS, views
     - sign-off +16.4
     - 0
     - sign-off +12.2
     - 0
     - 0
     - 8,805 (57.1%)
     - Release 1.0
   * - clean checkout, make signoff
     - 6e034db
     - ECO round, sign-off (record failed), project checks
     - sign-off +16.4
     - 0
     - sign-off +12.2
     - 0
     - 0
     - 8,805 (57.1%)
     - Mutant survivors
   * - clean checkout, make signoff
     - 12ba070
     - sign-off PASS on the layout of 6e034db, project checks
     - sign-off +16.4
     - 0
     - sign-off +12.2
     - 0
     - 0
     - 8,805 (57.1%)
     - Mutant survivors
   * - place release, first layout
     - a8b851e
     - ECO round, timing sign-off only
     - placed -42.8, ECO -5.6, sign-off +46.9
     - 0
     - ECO +1.3, sign-off +12.6
     - 0
     - 0
     - 9,444 (58.4%)
     - Place release
   * - place release, signoff run --record
     - b316a43
     - ECO round, sign-off PASS, project checks
     - placed -109.7, ECO -7.0, sign-off +20.6
     - 0
     - ECO +2.0, sign-off +12.3
     - 0
     - 0
     - 9,449 (58.4%)
     - Place release
   * - clean checkout, make release
     - 665258a
     - ECO round, sign-off PASS, release run PASS, views (mutant port comparison fails)
     - sign-off +20.6
     - 0
     - sign-off +12.3
     - 0
     - 0
     - 9,449 (58.4%)
     - Place release
   * - storage gates, signoff run --record
     - d4899f6
     - ECO round, sign-off PASS, port comparison of mutants
     - placed -67.5, ECO -8.6, sign-off +42.9
     - 0
     - ECO +2.7, sign-off +11.8
     - 0
     - 0
     - 8,601 (56.7%)
     - Storage gates
   * - clean checkout, make release
     - fb3a06d
     - ECO round, sign-off PASS, release run PASS, views, project and bad-input checks pass
     - sign-off +42.9
     - 0
     - sign-off +11.8
     - 0
     - 0
     - 8,601 (56.7%)
     - Storage gates
   * - area recovery, make signoff
     - 52a1d86
     - ECO round, sign-off (record of release 1.1 moved), project checks pass
     - placed -49.7, ECO -3.0, sign-off +44.9
     - placed -174
     - ECO +4.3, sign-off +11.9
     - 0
     - 0
     - 7,781 (55.1%)
     - Area recovery
   * - clean checkout, make release
     - f407e77
     - ECO round, sign-off PASS, release run PASS, views, project and bad-input checks pass
     - sign-off +44.9
     - 0
     - sign-off +11.9
     - 0
     - 0
     - 7,781 (55.1%)
     - Release 1.0 (section Release 1.2)
   * - clean checkout, make release
     - 4ce8645
     - ECO round, sign-off PASS, release run PASS, views, project and bad-input checks pass
     - sign-off +44.9
     - 0
     - sign-off +11.9
     - 0
     - 0
     - 7,781 (55.1%)
     - Functional ECO (release 1.2 rebuilt, same RTL and flow as f407e77)
   * - clean checkout, make release
     - 6b11ff0
     - ECO round, sign-off PASS, release run PASS, views, project and bad-input checks pass
     - sign-off +44.9
     - 0
     - sign-off +11.9
     - 0
     - 0
     - 7,781 (55.1%)
     - Functional ECO (release 1.2 rebuilt before the ECO release in the same checkout)
   * - functional ECO, make eco_signoff with --record
     - def9214
     - ECO stage on release 1.2's routed database, sign-off PASS (prd-eco), mutant port
       comparison fails on survivor 103
     - ECO stage -2.95 (router's joint-input timing), sign-off +44.9
     - ECO stage -2.95
     - ECO stage +4.3, sign-off +11.9
     - 0
     - 0 router, 0 judged
     - 7,781 (55.1%) placed; ECO stage 8,615 (56.7%)
     - Functional ECO
   * - clean checkout, make eco_release
     - 6b11ff0
     - ECO stage, sign-off PASS and release run PASS (prd-eco, frozen check passes, record 29
       of 29), views, port traces, lane runs and bad-input checks pass; mutant port comparison
       fails on survivor 103
     - sign-off +44.9
     - 0
     - sign-off +11.9
     - 0
     - 0 router, 0 judged
     - ECO stage 8,615 (56.7%)
     - Functional ECO
   * - release 1.4, full layout, make signoff with --record
     - 88a4181
     - ECO round, sign-off PASS (record written), project checks pass but the mutant port
       comparison, open on listed survivor 104
     - placed -15.8, route -7.3, ECO -1.0, sign-off +22.2
     - placed -58
     - route +0.4, ECO +5.4, sign-off +12.7
     - 2 tracks on 2 edges after global route
     - 0 router, 0 judged
     - 7,784 (55.1%)
     - Release 1.4
   * - release 1.4, make release
     - ceaa578
     - ECO round, sign-off PASS, release run PASS, views and bad-input checks pass, mutant port
       comparison open on listed survivor 104
     - sign-off +22.2
     - 0
     - sign-off +12.7
     - 2 tracks on 2 edges after global route
     - 0 router, 0 judged
     - 7,784 (55.1%)
     - Release 1.4
   * - clean checkout, make release
     - cc4b1be
     - the same, with the same routed DEF
     - sign-off +22.2
     - 0
     - sign-off +12.7
     - 2 tracks on 2 edges after global route
     - 0 router, 0 judged
     - 7,784 (55.1%)
     - Release 1.4

   * - release 1.5, full layout, signoff run --record
     - 80748b1
     - ECO round, sign-off PASS (record written), project checks pass
     - placed -69.3, route -0.8, ECO +4.1, sign-off +25.7
     - placed -200
     - route +5.2, ECO +4.1, sign-off +11.8
     - 1 track on 1 edge after global route
     - 0 router, 0 judged
     - 7,853 (55.2%)
     - Release 1.5
   * - release 1.5, make release
     - d07b866
     - ECO round, sign-off PASS, release run PASS, views, project and bad-input checks pass
     - sign-off +25.7
     - 0
     - sign-off +11.8
     - 1 track on 1 edge after global route
     - 0 router, 0 judged
     - 7,853 (55.2%)
     - Release 1.5
   * - clean checkout, make release
     - a466e52
     - the same, with the same routed DEF
     - sign-off +25.7
     - 0
     - sign-off +11.8
     - 1 track on 1 edge after global route
     - 0 router, 0 judged
     - 7,853 (55.2%)
     - Release 1.5
   * - release 1.6, make release
     - 6338e71
     - the same netlist, so no layout stage ran; sign-off PASS, release run PASS, views, project
       and bad-input checks pass, with the same routed DEF
     - sign-off +25.7
     - 0
     - sign-off +11.8
     - 1 track on 1 edge after global route
     - 0 router, 0 judged
     - 7,853 (55.2%)
     - Four-lane port turns
   * - release 1.7, full layout, SRAM leaves shared
     - 585297f
     - ECO round; sign-off slack and electrical PASS, the whole sign-off stopped once its clocks
       check failed (77.6 ps clock slew at two flops of a leaf that clocked two SRAMs)
     - placed -44.4, route -15.3, ECO -7.1, sign-off +24.9
     - placed -123
     - route +4.4, ECO +3.3, sign-off +12.1
     - 1 track on 1 edge after global route
     - 0 router
     - 7,842 (55.2%)
     - Release 1.7
   * - release 1.7, full layout from the clock tree, signoff run --record
     - 0e969bb
     - ECO round, sign-off PASS (record written)
     - placed -44.4, route -14.5, ECO -6.8, sign-off +31.1
     - placed -123
     - route +5.0, ECO +3.8, sign-off +12.0
     - 1 track on 1 edge after global route
     - 0 router, 0 judged
     - 7,842 (55.2%)
     - Release 1.7
   * - release 1.7, make release
     - 937353b
     - ECO round, sign-off PASS, release run PASS, views, project and bad-input checks pass
     - sign-off +31.1
     - 0
     - sign-off +12.0
     - 1 track on 1 edge after global route
     - 0 router, 0 judged
     - 7,842 (55.2%)
     - Release 1.7
   * - clean checkout, make release
     - 653e4b8
     - the same, with the same routed DEF
     - sign-off +31.1
     - 0
     - sign-off +12.0
     - 1 track on 1 edge after global route
     - 0 router, 0 judged
     - 7,842 (55.2%)
     - Release 1.7

The four-position span measurement of the first release is recorded under Four-position
spans, and the change that covers it under Rerun throughput change.

The bench changes that answer the surviving mutants of release 1.0 are recorded under Mutant
survivors.

Release 1.3, the functional ECO on release 1.2's layout for the pinned tail, is recorded under
Functional ECO.

Release 1.4, the full layout with framing recovery, the four-lane hand-off and the presetn
budget, is recorded under Release 1.4.

Release 1.5, the rerun scheduler for clustered long spans and its full layout, is recorded under
Release 1.5.

Release 1.6, the mask port's turns at four lanes with the two-lane netlist and layout of release
1.5, is recorded under Four-lane port turns.

Release 1.7, the long-span hand-off mended, the four-lane catch-up rule and its full layout, is
recorded under Release 1.7.
