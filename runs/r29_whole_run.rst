.. ---------------------------------------------------------------------------
.. r29_whole_run.rst : make signoff with the flow changes after run r28
.. ---------------------------------------------------------------------------

=====================================================================
Run r29: make signoff with the changes made after run r28
=====================================================================

1. Result
=========

``make signoff`` was started on a clean clone of commit 60e3225 with an empty build folder.
It carries the RTL cuts, floorplan and flow changes that runs r25 to r27 and the commits
after run r28 checked up to placement or global route. Five later commits were pulled into
the clone while it ran, each before the first step that it changes had started (Table 1-1).
Later pulls changed only the sign-off recipe, the own checks, the pending list and
documents.

.. table:: Table 1-1. Commits pulled into the run

   =======  =====  ===========================================================  ===========================
   Commit   Time   Change                                                       First step that reads it
   =======  =====  ===========================================================  ===========================
   388cdec  17:12  clock buffers over a fanout of 8 split (first form)          slice tree, 17:28
   789ee8c  17:17  repeaters ahead of distant sinks' buffer copies; fanout      slice tree, 17:28
                   split as the last step of the tree script
   6307f84  17:38  three of the top's VDD taps moved to the bus strip and       top floorplan, 17:44
                   beside the SRAM row
   7c8c1e6  18:16  repair at the top's global route, antenna repair there       top global route, 19:08
   77d13dc  18:33  antenna repair at the top's global route taken out again     top global route, 19:08
   13b88c3  19:15  the top's sign-off in five parts                             top sign-off, 20:55
   =======  =====  ===========================================================  ===========================

Both levels reached GDS 3 hours 46 minutes after the start (run r28: 3 hours 20 minutes),
the top's detailed routing ended with no violation after its seventh round (run r28: 358),
and the slice's sign-off ran every mode at every corner to the end.

2. Stages
=========

Table 2-1 gives the end of each step (from the logs' dates) and its length.

.. table:: Table 2-1. Steps and times

   =======================================  ===========  ============  =========
   Step                                     End          Minutes       Threads
   =======================================  ===========  ============  =========
   slice synthesis to the tree              17:32        24            15
   slice global route with repair           17:58        23            8
   slice detailed route, antennas, final    19:39        101           8
   top synthesis                            17:42        6             7
   top floorplan and placement              18:45        63            7
   top tree and its repair                  19:06        18            7
   top global route with repair             19:48        40            7
   top detailed route (7 rounds)            20:25        35            7
   top final report and GDS merge           20:54        29            7
   slice sign-off                           20:36        56            8
   =======================================  ===========  ============  =========

3. Slice
========

The slice's tree split five clock buffers that drove up to 16 loads and moved four distant
sinks to buffer copies; global routing left 9 overflows, its repair read -0.05 ns, and
``post_grt.tcl`` found no chain of repair buffers to remove. Detailed routing ended with no
violation, and the two antenna rounds after it found 294 and then 25 nets and added 488
diodes. The flow's final report read +0.08 ns.

The sign-off command judged the slice in every mode at every corner in 56 minutes at 8
threads. Table 3-1 compares it with run r28. The verdict was FAIL on two checks: antenna,
three nets that the two rounds left, and electrical, which now passes but still had its
pending row from run r28.

.. table:: Table 3-1. Slice sign-off, runs r28 and r29

   ====================  ===============================  ===============================
   Figure                r28                              r29
   ====================  ===============================  ===============================
   setup, slow           -2.347 ns, 100 endpoints         -0.032 ns, 2 endpoints (SRAM
                                                          read into the MBIST capture)
   hold, fast            +0.012 ns                        -0.023 ns, 3 endpoints (sense
                                                          SRAM write data)
   hold, scan shift      -0.834 ns                        -0.023 ns (the same endpoints)
   clock-pin slew, typ   293 ps on 26 pins                243.5 ps on 3 pins
   fanout                7 clock-gate roots at 16         none over 8
   antenna               none                             3 nets (ratio up to 298.6)
   DRC, LVS, routing     clean                            clean
   IR drop               0.061%                           0.070%
   power                 50.8 mW                          51.7 mW
   utilization           52.09%                           52.59% (sign-off's figure)
   cells                 67,435                           68,728
   coverage              98.0%, 97.2%                     98.1%, 97.3%
   mutants               28 of 30, 20 of 20               28 of 30, 20 of 20
   ====================  ===============================  ===============================

The repair at global route and the chain removal took the slice from -2.35 ns to -0.03 ns,
and the hold repair across the clock crossings from -0.83 ns to -0.02 ns in scan shift.

4. Top
======

The top was built on the SRAM row of run r27 and the fifth round of RTL cuts (run r25).
The tree split 11 clock buffers over a fanout of 8 and put 12 repeaters ahead of the 12
distant sinks' buffer copies, and its hold repair ended at +0.061 ns with 907 buffers
(run r27, on the same floorplan: -0.225 ns with 1,462). Global routing left 49 overflows
after its 15 rounds, and the repair there, which the top now has, took the flow's setup
from -2.31 to -1.40 ns (TNS -1,237 to -299 ns) and added 163 hold buffers in 14 minutes; the
``post_grt.tcl`` step removed one chain of three repair buffers and moved 545 tie cells
beside their macro pins. Detailed routing ended with no violation:

::

   round        0       1      2      3   4   5   6
   violations   26,292  3,654  2,388  32  4   4   0

The flow's final report (flow mode, in which scan_en and test_mode stay free) read
-0.97 ns with TNS -3.23 ns (run r28: -4.77 ns, TNS -797 ns) and no slew miss.

5. Top sign-off
===============

The top's sign-off ran as five parts from 20:55 on the same build: the rest at 8 threads,
routing with antenna and grid at 2, power with IR drop at 1, LVS at 1 and DRC at 3. The DRC
part and the first LVS part were stopped at their start: the decks would not have ended
before the run's stop, and with every part running the machine's 47 GB would not have held
them (a first attempt at run r28's top LVS had been stopped for memory). LVS was started
again at 21:07, once run r28's LVS had ended. Table 5-1 gives each check's verdict.

.. table:: Table 5-1. Top sign-off, every mode at every corner, by part

   ===========  ==========  =======  ==================================================================
   Check        Part        Verdict  Figure
   ===========  ==========  =======  ==================================================================
   design       rest        pass     14 of 14
   bench        rest        pass     14 of 14, on the run's bench
   coverage     rest        pass     3 of 3
   mutants      rest        pass     on the run's bench
   gatesim      rest        fail     0 of 20: every run stops at 5 ns on the slice matcher's
                                     lane-copy assertion (seed 1 synthesized, seed 2 final), whose
                                     guard reads the slice's synchronized reset, random before the
                                     first clock edge (W-26)
   equiv, rtl   rest        pass     6 of 6 each
   structure    rest        pass     6 of 6
   crossings    rest        pass     24 of 24
   placement    rest        pass     3 of 3
   parasitics   rest        pass     3 of 3
   corners      rest        pass     18 of 18
   size         rest        open     76,006 cells against 39,000
   slack        rest        open     74 of 81 items; setup -0.217 ns in func (3 of 12,111
                                     endpoints, TNS -0.44 ns), hold -0.114 ns fast at the slices'
                                     scan inputs (16 endpoints); run r28: -5.883 and -0.670 ns
   electrical   rest        pass     37 of 38 items, the 38th the stale pending row; no slew,
                                     capacitance or fanout miss (run r28: 231, 107 and 33 pins)
   routing      routing     pass     6 of 7 items, the 7th the stale pending row
   grid         routing     pass     9 of 9, VDD, VDD_SW and VSS
   antenna      routing     open     1,190 nets over the ratio (no antenna repair at the top)
   power        power, ir   pass     327.2 mW at the workload; macros 209.7 mW of it, each slice
                                     counted at the 51.7 mW of its own run
   ir           power, ir   pass     VDD 0.930%, VSS 0.884%, VDD_SW 0.117% against 1.1%; the one
                                     fail is the stale pending row (run r28: 1.40% on VDD)
   lvs          lvs         pass     11 of 12 items, the 12th the stale pending row (65 minutes)
   macros       rest        pass     11 of 12 items, the 12th the stale pending row; the routed
                                     slice's LEF equals the tree-stage one the top was built on
   clocks       rest        pass     32 of 33 items, the 33rd the stale pending row (run r28:
                                     clock-pin slew on 18 pins, scan-shift port skew 2.01 ns)
   sdc          rest        pass     39 of 39
   constrained  rest        pass     33 of 33
   exceptions   rest        pass     3 of 3
   levels       rest        open     the slice's run of r29 ended FAIL
   goals        rest        open     cycles per I/O 4.00 passes (its pending row stale); command
                                     gap 1 cycle against 0
   drc          drc         \-       stopped at the start
   ===========  ==========  =======  ==================================================================

The rest part ended at 22:37 with FAIL: gate-level simulation, and the stale pending rows
of macros, clocks, electrical and the cycles-per-I/O goal, whose checks now pass. The
top's setup misses are inside the completion block (its group flag into the owed-word
update, 3 endpoints), and its hold misses are the scan-in ports into the slices' scan
inputs at the fast corner.


6. Own checks
=============

Run from the same build, by hand beside the top's sign-off parts, since the recipe runs them
after the parts end:

::

   slice utilization        52.59% (band 52 to 54%); 53% gives 1344.3 x 1747.6 um   pass
   scan shift, routed       32 of 32, every chain as long as the RTL's             pass
   four-state reset, routed 25 of 25                                               pass
   power-off, routed        14 of 14, no unknown past the clamps                    pass
   summed IR drop           top 0.930% + slice 0.070% = 1.000% at the workload,    pass
                            1.250% at 1.25 x, against 2%
   clock report, slice      clk 1.899 to 2.770 ns (6,447 sinks), ring_clk 1.157 to 1.685 ns
   clock report, top        clk 1.294 to 3.492 ns (9,801 sinks), ring_clk 1.294 to 3.975 ns
   flat timing              setup -2.386 ns, hold -2.842 ns slow and -1.424 ns     fail
                            fast in func, -2.998 ns in scan shift; every driver
                            with full parasitics

The flat misses are at ports timed from their budgets: hold from ``phy_tx_ready`` and
``phy_ev_valid`` into the slices' first registers, and setup from the power control's
isolation register to the ``phy_tx_data`` and ``phy_rx_ready`` outputs. The current-density
check was started on the top and stopped after 9 minutes, since with the top's LVS and the
other parts beside it the machine had 6 GB of its 47 GB left (a first attempt at run r28's
top LVS had been stopped by the machine running out of memory).

7. Not run or not ended
=======================

- The top's DRC part was stopped at its start; the top of run r29 has no DRC verdict.
- The current-density check of run r29 was stopped for memory; the scripts' reading of run
  r28's routed levels passes.
- The recipe's own checks and pictures after the parts were run by hand from the same
  build, as listed in section 6.
- Commits after 250315a (the scan_mbist bench run's new comparison, a comment in the top's
  SDC, the pending list and documents) were not pulled into the run; both levels' bench and
  mutant checks ran on the bench of commit 250315a.
