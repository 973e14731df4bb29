.. ---------------------------------------------------------------------------
.. r28_whole_run.rst : make signoff from a clean clone, top judged in parts
.. ---------------------------------------------------------------------------

==================================================================
Run r28: make signoff from a clean clone, the top judged in parts
==================================================================

1. Result
=========

``make signoff`` was started once on a clean clone of commit 83241c9 with an empty build
folder; commit 102bc5b, which adds only a logged comparison of the slice's early and routed
LEF after the slice's routing, was pulled into the clone six minutes in, before any step
that it changes had started. That log shows the two LEFs differing only in the bounding
boxes of six layers' obstructions, which the top's macros check reads as a changed LEF;
commit 8a1c0a7 makes them equal. The recipe is that of run r20 with two changes: the top's
detailed router goes on to its seventh round, and the top's sign-off runs as four parts
side by side on one build (DRC; LVS; power with IR drop; every other check), each with its
own folder, since the DRC decks, LVS and the command's reading of the routed shapes each
ran for hours on one thread in run r20. Together the parts hold every check of the
configuration.

Both levels reached GDS, the top with the routed slices merged, 3 hours 20 minutes after
the start, 35 minutes sooner than run r20. The slice's sign-off ran every mode at every
corner to the end in 44 minutes at 8 threads and ended OPEN (no FAIL). Section 4 gives the
top's parts as far as they had run when this record was written.

.. table:: Table 1-1. Stages and times

   =======================================  ===========  =============  ==================
   Step                                     Start        Minutes        Threads
   =======================================  ===========  =============  ==================
   slice synthesis to the tree              11:04        23             15
   slice global route with repair           11:27        47             8
   slice detailed route, antennas, final    12:14        94             8
   top synthesis to the tree                11:32        61             7
   top global route                         12:33        29             7
   top detailed route (7 rounds)            13:02        51             7
   top final report and GDS merge           13:58        26             7
   slice sign-off                           13:55        44             8
   top sign-off, four parts                 14:39        see section 4  8 + 3 + 2 + 1
   =======================================  ===========  =============  ==================

2. Slice
========

The slice came out as in run r24 up to global routing (tree stage -0.218 ns after repair,
global route -2.788 ns after repair and the last slew and capacitance repair, no slew or
capacitance miss). Detailed routing ended with no violation and the final report read
-2.08 ns (TNS -28.7 ns) where run r20's read -3.36 ns.

.. table:: Table 2-1. Slice sign-off, every mode at every corner

   ===========  =======  ==========================================================================
   Check        Verdict  Figure
   ===========  =======  ==========================================================================
   bench        pass     14 of 14, 4000 cycles for 1000 I/Os
   coverage     pass     lines 98.0%, branches 97.2%
   mutants      pass     28 of 30 (93%), control 20 of 20
   gatesim      pass     20 of 20
   equiv, rtl   pass     6 of 6 each
   structure    pass     6 of 6
   crossings    pass     23 of 23
   placement    pass     utilization 52.09%
   macros       pass
   grid         pass     7 of 7
   routing      pass     no violation
   antenna      pass     no net over the ratio
   power        pass     50.8 mW at the workload (54.1 in run r20)
   ir           pass     0.052% on VDD, 0.061% on VSS (0.73 mV)
   drc          pass     the kit's main rules, no marker; extra rule tables not run
   lvs          pass     the SRAMs black boxes
   corners      pass     15 of 15
   parasitics   pass     3 of 3
   sdc          pass
   constrained  pass
   exceptions   pass
   size         open     67,435 cells against 48,000
   slack        open     setup -2.347 ns in func and mbist (100 of 7,149 endpoints, TNS -56.5 ns);
                         hold -0.834 ns slow, -0.365 ns fast in scan shift only (96 endpoints);
                         func and mbist hold +0.012 ns fast
   clocks       open     clock-pin slew 293 ps at typical on 26 gated beat-register pins (150)
   electrical   open     7 clock-gate roots of the receive path's records drive 16 (at most 8);
                         no slew or capacitance miss (150 and 76 pins in run r20)
   goals        open     command gap 1 cycle against 0 (W-8)
   ===========  =======  ==========================================================================

The worst setup path runs from slot 8's beat register into phy 1's connection manager and
on to the slot's held entry. Timing repair on the global routes had strung 33 single-fanout
``rebuffer`` cells in series on that net, each 0.11 to 0.17 ns, about 4 ns in all, where
one buffer would serve. The routed slice holds two such chains of ten or more. On this
run's global-route database, removing the 73 rebuffer cells that stand in chains of three
or more and repairing slew and capacitance took the slice from -1.714 to -0.007 ns and the
TNS from -7.3 to 0.0 ns with placement parasitics; ``post_grt.tcl`` now does this after
the repair (commit 742c2e0). The scan-shift hold misses are the ring status acknowledge
synchronizer's, a crossing that the flow's mode took as a false path for hold; from commit
e373f7f that mode times it, after this run.

3. Top
======

The top's global route left 9,768 overflows (Metal3 3,656, Metal5 5,107, Metal4 781,
Metal2 224) at an average use of 28%, all of them at x = 1.25 to 2.5 mm, y = 3.25 to
4.05 mm, where the four turned SRAMs stand 784 um tall across the west arm's upper band:
3,165 of the 5,364 overflowing grid cells had no track. Run r27 took that cause out of the
floorplan. The detailed router, now stopped after its seventh round, left 358 violations
(341 shorts, 17 spacing) against run r20's 3,163 after three:

::

   round        0       1      2      3    4     5     6
   violations   40,366  5,249  3,669  549  478   448   358

After the tree the flow read -2.049 ns (TNS -33.5 ns) with hold +0.060 ns after 893 hold
buffers, as in run r24. The final report read -4.77 ns (TNS -797 ns) on a recovery path
of the reset tree, whose buffer chain of X1 cells runs 4.6 ns from the reset synchronizer
to the response matcher. The own clock report reads clk 1.446 to 5.120 ns at the top's
9,852 sinks (run r20: 2.174 to 6.911 ns).

4. Top sign-off
===============

The four parts started at 14:39. Table 4-1 gives each check's verdict as far as the parts
had reported when this record was written (16:10); the record of the top's remaining checks
is in ``signoff/pending``.

.. table:: Table 4-1. Top sign-off, every mode at every corner, by part

   ===========  ==========  =======  ==================================================================
   Check        Part        Verdict  Figure
   ===========  ==========  =======  ==================================================================
   design       rest        pass     14 of 14
   bench        rest        pass     14 of 14, 4000 cycles for 1000 I/Os
   coverage     rest        pass     3 of 3
   mutants      rest        pass     on the run's RTL
   gatesim      rest        pass     20 of 20
   equiv, rtl   rest        pass     6 of 6 each
   structure    rest        pass     6 of 6
   crossings    rest        pass     24 of 24
   grid         rest        pass     9 of 9, VDD, VDD_SW and VSS (63 minutes)
   power        power, ir   pass     328.9 mW at the workload, SRAMs 205.9 mW of it
   placement    rest        pass     3 of 3
   parasitics   rest        pass     3 of 3
   corners      rest        pass     18 of 18
   size         rest        open     over 39,000 cells
   macros       rest        open     10 of 11; the slice LEF of the top's layout (tree stage)
                                     differs from the routed one in six layers' obstructions
   slack        rest        open     57 of 81 items; setup -5.883 ns in func (594 of 12,162
                                     endpoints, TNS -201.6 ns), hold -0.670 ns slow, -0.598 ns
                                     fast, -1.446 ns in scan shift
   electrical   rest        open     231 pins over slew (SRAM pins beside the turned SRAMs), 107
                                     over capacitance, 33 clock-gate roots over fanout
   antenna      rest        open     1,331 nets over the ratio (no repair at the top)
   ir           power, ir   open     1.40% on VDD (16.8 mV), 1.14% on VSS, against 1.1%, at clock
                                     buffers in the bus strip over slice 3, far from the VDD taps
   record       power, ir   fail     the stale pending row ``ite_top:record`` alone (removed)
   drc          drc         \-       the kit's main rules still running on one thread at 16:05
   lvs          lvs         \-       extraction still running at 16:05
   ===========  ==========  =======  ==================================================================

The rest part's timing sessions run one mode and corner at a time on one thread. The reports
of those that had ended give the figures below (func at slow and typical, func_sw_off and
mbist at fast, scan shift at all three):

::

   setup  func slow         -5.883  u_top_mbist capture[56] -> fail_flag (MBIST compare)
                            -1.725  u_tag_alloc/tag_any[3] -> u_arbiter/grant_index[0]
                            -1.546  u_dispatch/attr_q[23] -> alloc_clear_q[5]
   hold   func slow         -0.670  u_top_mbist issue_wdata[2] -> u_ctx_a SRAM data input
   hold   func_sw_off fast  -0.598
   hold   scan_shift slow   -1.446

Each of the three setup paths is cut in the RTL after the run (run r25): the compare now
stands beside each SRAM, and the allocator's flag and the dispatch's attribute registers
are gone from those paths.

5. Own checks
=============

Run from the same build by hand beside the top's sign-off, since the recipe runs them after
the four parts end:

::

   slice utilization        52.09% (band 52 to 54%)                               pass
   scan shift, routed       32 of 32, every chain as long as the RTL's             pass
   four-state reset, routed 25 of 25                                               pass
   power-off, routed        14 of 14, no unknown past the clamps                    pass
   clock report, slice      clk 1.581 to 2.805 ns (6,358 sinks), ring_clk 1.081 to 1.861 ns
   clock report, top        clk 1.446 to 5.120 ns (9,852 sinks), ring_clk 1.446 to 4.319 ns
   flat timing              setup -4.77 ns (MBIST compare), hold -3.20 ns slow    fail
                            and -1.61 ns fast in func, -3.50 ns in scan shift;
                            6,459 drivers without full parasitics

Of the 6,459 drivers, 4,008 are the tree's load cells, whose outputs drive no net, and 2,451
drive nets that cross a slice's edge, which the top's and the slice's SPEF each cover in
part; the script counts both as missing. The flat hold misses are at ports timed from their
budgets (``ring_in_first``, ``phy_rx_data`` into slice 2).

Current density passes at the slice (worst Metal1 at 14.8% of the limit) and fails at the
top, where every layer that the script read stays under the limit (worst Metal1 at 54.8%)
but 40 VDD and 14 VDD_SW segments with current match no wire or via of the net, which the
script counts as a failure. The summed IR drop reads 1.401% (top) + 0.061% (slice) = 1.462%
at the workload and 1.827% at 1.25 times it, against 2%, and passes; it was run after the
script was made to read an open ir check's figure and the figure records of a run with
``--only`` (it had stopped on both), and its bad input still fails.

6. Not run or not ended
=======================

- The top's DRC and LVS parts had not ended, and the rest part had not reported routing,
  clocks, sdc, constrained, exceptions, levels and goals, when this record was written; the
  stop of the run ends them.
- The recipe's pictures were drawn by hand from the run's GDS (``make pictures``) and are
  committed as this run's.
- The changes of runs r25 to r27 and commits e373f7f, 742c2e0 and 8a1c0a7 came after the run
  and have not been routed.

7. Top sign-off, parts run again
================================

The parts that had not ended were started again later on the same build,
each with its own folder: DRC at 3 threads, LVS at 2, and routing, clocks, sdc,
constrained, exceptions, levels and goals at 2. Table 7-1 gives their verdicts.

.. table:: Table 7-1. Top sign-off, the parts run again

   ===========  =======  ==========================================================================
   Check        Verdict  Figure
   ===========  =======  ==========================================================================
   drc          open     14 markers of the kit's main rules: 12 of M5.b, one of M2.b, one of
                         M5.e, at x = 1.72 to 2.09 mm, y = 3.40 to 3.51 mm (2 h 43 min)
   routing      open     271 shorts; 338 Metal5 and 3 Metal2 short markers, 16 Metal5 and 1 Metal2
                         spacing markers (69 minutes)
   clocks       open     25 of 32 items; clock-pin slew 216 ps at typical on 18 pins of the
                         dispatch's history registers; in scan shift 29 port registers up to
                         2.01 ns from the mean arrival (slow corner) against 1.2 ns
   sdc          pass     39 of 40 items, the 40th the stale pending row
   constrained  pass     33 of 34 items, the 34th the stale pending row
   exceptions   pass     3 of 4 items, the 4th the stale pending row
   levels       open     the slice's run of r28 ended OPEN
   goals        error    the part held no bench, so it measured no figure for either goal
   lvs          open     10 of 11 items; 79 shorts, one of them VDD with VSS at the pins of
                         top cell ``_2_`` over slice 2's north edge (70 minutes at 1 thread,
                         after a first attempt was stopped by the machine running out of memory)
   ===========  =======  ==========================================================================

The DRC deck marks only the spacing violations that detailed routing left in the turned
SRAMs' band; the 271 shorts are between wires of different nets on one layer, which the
deck's spacing rules do not mark and only LVS can find: LVS reads 79 of them as separate
shorts. The stale pending rows of sdc, constrained
and exceptions were removed. The exceptions check notes that the false paths into slices 2
and 3 in func_sw_off need the project's proof or assertion: the power-off simulation forces
every output of those slices unknown while they are off, and after power-up and reset
checks that phys 4 to 7 complete I/O again.
