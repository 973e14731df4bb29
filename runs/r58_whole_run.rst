.. ---------------------------------------------------------------------------
.. r58_whole_run.rst : whole run of commit 1eb39e6
.. ---------------------------------------------------------------------------

=====================================================================
Run r58: whole run of commit 1eb39e6
=====================================================================

1. Result
=========

Run r58 was ``make signoff`` from a clean clone of commit 1eb39e6 on an empty build, from
18:30. It is the first whole run of the RTL with every mend of the port defects, the
isolation abort's record race and the inbound stop for the record queues and the ERR
status store. Commit 762312a, which followed, changes only the testbench and two
documents, so the layout is that of the current RTL.

- The slice passed sign-off (SIGNOFF PASS, 28 checks) at 20:33 with the figures of the
  slice-only trial r55 to the last digit: setup +0.061 ns, hold +0.061 ns, power
  54.65 mW, utilization 55.75%. Its ECO stage kept its result (setup -0.171 to +0.061 ns).
- The top was routed at 20:49, but not clean. Its global route overflowed 2,963 times
  (run r57's figure, in the same place), and the detailed router, which stops after
  its sixth round, left 4,972 violations, 4,412 of them shorts. Sign-off's extraction of
  the routed top read func setup -2.286 ns with 825 endpoints under zero and a total of
  -548 ns, and hold -0.065 ns at the fast corner.
- The top's ECO stage ended its first round at setup -1.060 ns (total -202.5 ns) and
  func hold +0.047 ns, with scan_shift hold -0.152 ns at the slow corner. Its second
  round's func pass read -0.754 ns before routing. The run was stopped in the second
  round's detailed routing at 21:58, since the three rounds would have ended after the
  time left for this run. The stage was then finished on round 1, and its check
  rejected the result on scan_shift hold (-0.152 ns against the source's -0.012 ns), so
  the top's variant is the flow's routed result, as the whole run takes it.
- The top failed sign-off on that result in slack, clocks, routing, antenna, DRC and
  LVS (section 2).

2. Sign-off of the top
======================

The top's whole sign-off run was stopped after 31 minutes by the kernel's out-of-memory
killer, which took the sign-off process itself (17.7 GB) while its DRC decks ran beside
other work. It had passed design, size, equivalence, structure, placement, RTL, bench
(16 of 16), coverage, grid, gatesim (24 of 24) and macros, and failed antenna and
crossings. The crossings check failed on a stale entry of the top's sign-off
configuration: since commit 1231f47 the target tables' SRAM enables follow their port
registers, so the core reset no longer reaches them and the entry matched nothing. With
the entry removed (commit e82b0d0) the check passes. The top was then judged in parts on
the same result (``make top-judge-parts``), whose PARTIAL verdicts sign nothing off.

.. table:: Table 1. Sign-off of the top, run r58

   =======================  =======  =========================================================
   Check                    Verdict  Figure or first failure
   =======================  =======  =========================================================
   slack                    FAIL     68 of 81 items; func setup -2.2856 ns at the slow corner,
                                     825 of 12,905 endpoints, -548.4 ns in all; phy_rx_ready[7]
                                     output -0.180 ns; hold -0.065 ns at the fast corner (9
                                     endpoints, slice 1's ring output into the top ring) and
                                     -0.012 ns at the slow corner (one context SRAM input)
   routing                  FAIL     4 of 17 items; 1,570 router violations (1,380 shorts,
                                     141 spacing, 49 cut), 1,549 of them within x 3200 to 3600
                                     um and y 2100 to 2450 um, at the inner corner of the L
                                     (3316, 2226 um), among supply rails, the clock trunk, the
                                     host ports' nets and the core's; 462 shorts between nets
   antenna                  FAIL     2 nets over 200: 241.94 on Metal4 into the tag
                                     allocator's record decoder, 218.66 into the request
                                     sender (the ECO stage's diodes are not in this result)
   crossings                PASS     24 of 24, with the configuration of commit e82b0d0
   electrical               PASS     37 of 37
   parasitics, corners      PASS     3 of 3, 18 of 18
   power, IR                PASS     346.41 mW; IR drop VDD 0.855%, VSS 0.881%, VDD_SW
                                     0.125%
   clocks                   FAIL     25 of 32 items; clock slew 1006.4 ps at the typical corner
                                     on 32 pins (limit 150), and clk port skew 0.600 ns on 11
                                     port registers (limit 0.5), all at the descriptor skid
                                     buffer's gated entries, whose clocks pass the corner
   constrained, exceptions  PASS     33 of 33, 3 of 3, 39 of 39
   and SDC
   DRC                      FAIL     3 of 8 items; Metal2 to Metal5 space (M2.b 68, M3.b 13,
                                     M4.b 55, M5.b 7, M5.e 1), all 144 markers within x 3280
                                     to 3420 um and y 1762 to 2330 um, beside the notch
   LVS                      FAIL     9 of 11 items; 15 shorts, among them VDD and VSS with
                                     core nets, and 72 wires touching the inner Metal2 of a
                                     slice at its edge near (3318, 1762) um, below the notch
   =======================  =======  =========================================================

The levels, goals and mutant checks did not run on this top; the mutant check passed on
the RTL of commit 762312a in the rehearsal of the CI checks.

3. Diagnosis
============

3.1 Routing
-----------

Of the detailed router's 4,972 violations, 4,691 lie in one window of 400 by 200 um
(x 3200 to 3600 um, y 2200 to 2400 um), next to the inner corner of the L. The global
route's overflow lies around it: 2,018 of its 2,963 overflows in the bin from x 3158 to
3553 um and y 2024 to 2428 um, 963 in the bin below, 2,452 of them horizontal, on Metal3
(1,350) and Metal5 (1,099). The congestion report names nets of the core there, most of
them of the response matcher and the tag allocator, among them the tag allocator's
record decoders. Run r50's top, before the mends, routed clean with no overflow; run
r53's, with the port-defect mends, overflowed 1,551 times at global route and run r57's,
with the record race mend, 2,963 times.

3.2 Setup
---------

Table 2 groups the endpoints that missed setup on sign-off's extraction of the routed
top by the units of their endpoint and startpoint, beside run r50's routed top (RTL of
commit b638c79), which three ECO rounds closed at +0.196 ns.

.. table:: Table 2. Setup misses of the routed top by unit, func mode, slow corner

   ======================================  ========================  ========================
   Endpoint unit from startpoint unit      Run r50, count and worst  Run r58, count and worst
   ======================================  ========================  ========================
   completion from response matcher        none                      4, -2.286 ns
   host interface from dispatch            85, -1.336 ns             31, -1.861 ns
   dispatch from dispatch                  none                      249, -1.650 ns
   host interface from completion          126, -1.064 ns            290, -1.598 ns
   completion from request sender          10, -0.461 ns             30, -1.484 ns
   completion from completion              5, -0.674 ns              13, -1.443 ns
   completion from tag allocator           4, -1.433 ns              3, -1.422 ns
   tag allocator from request sender       171, -1.069 ns            5, -1.141 ns
   response matcher from itself            3, -1.617 ns              4, -0.534 ns
   all endpoints                           531, -1.617 ns            821, -2.286 ns
   ======================================  ========================  ========================

Both columns are OpenSTA's reading of the flow's routed database (before the ECO stage)
on the ECO stage's extraction, which is sign-off's, with the func constraints; sign-off
itself counts 825 endpoints on run r58's top.

The worst paths are 30 to 45 cells deep and cross units of the core:

- The abort status flag (STATUS[24]) is set from the owed aborts less the ITTs that a
  record frees in the abort's cycle, so the matcher's record decode, a 256-bit mask and
  its reduction lie in one cycle.
- The pending-free level of dispatch passes the completion unit's room and take
  conditions and comes back through dispatch to the descriptor skid buffer's ready and
  count and to dispatch's own operation registers.
- The completion unit's context register passes the ATA status lookup of the ERR status
  store before it reaches the entries of the completion FIFO.
- The request sender's lane ITT reaches the completion unit's word-skip registers.

The ECO stage closed run r50's top from -1.617 ns in three rounds, gaining 1.03, 0.49 and
0.30 ns. Run r58's top starts 0.67 ns lower with 1.5 times the endpoints and three times
the total, and its first two rounds gained 1.23 ns and, by the second round's estimate,
0.31 ns. At that rate three rounds would have ended near -0.5 ns, so the ECO stage alone
does not close this top. The paths need shorter logic in the RTL, which a new layout of
the top must then carry (design review, W-40).

4. Own checks, figures and pictures
===================================

The own checks of ``make signoff`` did not run on this run, since the top's sign-off
had not ended. The slice utilization check was run by hand on the routed slice after
its ECO stage: 55.75% against the band of 52 to 54%, FAIL. The simulation checks on the
final netlists (``make checks``) ran and passed: reset 25 of 25, scan shift 32 of 32,
power-off 14 of 14.

``signoff.csv`` holds the figures that the sign-off runs wrote with ``--record``: the
slice's whole run, and for the top its timing part (setup, hold, endpoints) and its
power part (power, wire length). The top's synthesis cell count and cell area were not
written, since the whole run of the top was stopped, and stay run r50's.

``pictures/ite_top_r58.png`` is the top's routed result, drawn by
``scripts/layout_picture.py`` from its GDS. ``pictures/ite_slice_r58.png`` is the slice's
ECO result.
