.. ---------------------------------------------------------------------------
.. r37_closing_run.rst : closing make signoff of both levels
.. ---------------------------------------------------------------------------

=====================================================================
Run r37: closing make signoff
=====================================================================

1. Result
=========

``make signoff`` was started at 19:10 on a clean clone of commit d9bb812 with an empty build
folder, and with nothing else on the machine while the top was judged, except the short
probes named in section 5. Commit 7386fce (the top ECO stage on sign-off's parasitics with
its delay-cell swap, run r38, and this run's records so far) was pulled into the clone at
20:35, after the slice's ECO stage and before the top's ECO stage began; it changed no file
that an earlier stage of the run reads, so the run is the one that a clean clone of 7386fce
gives.

- ``ite_slice``: **SIGNOFF PASS** (29 checks pass; frozen, rebuilt, levels, faults and
  record not applicable). Setup +0.073 ns, hold +0.061 ns, size, DRC,
  LVS, routing, antenna, clocks, IR, power, gate-level simulation, coverage 97.7 / 97.1%,
  mutants 28 of 30 (control 20 of 20), the command-gap goal at 0 cycles.
- ``ite_top``: **not signed off**. Its five sign-off parts end FAIL; the misses are listed in
  section 4. Setup misses by 0.579 ns on 29 top-internal endpoints at the slow corner; hold,
  scan shift, clock-pin slew, levels, goals, gate-level simulation, bench, coverage, mutants,
  crossings and antennas pass. The top's ECO stage left 29 signal nets without a wire,
  which fails routing, LVS and parasitics; VDD's static IR drop is 1.294% against 1.1%; port
  skew is 0.510 ns against 0.5 ns; two clamp input pins are 3 ps over the slew limit.

2. Stages
=========

Table 2-1 gives the end of each step (from the files' dates) and its length.

.. table:: Table 2-1. Steps and times

   =======================================  ======  =======  =======
   Step                                     End     Minutes  Threads
   =======================================  ======  =======  =======
   slice synthesis to the tree              19:19   9        15
   top synthesis and floorplan (pin views)  19:17   7        7
   slice global route with repair           19:30   11       8
   slice detailed route, antennas, final    20:09   39       8
   slice ECO stage and its check            20:28   19       8
   slice routed views                       20:36   8        1
   slice sign-off                           21:00   24       8
   top placement                            19:29   12       7
   top tree and its repair                  19:37   8        7
   top global route with repair             19:55   18       7
   top detailed route and antennas          20:30   35       7
   top final report and GDS merge           20:41   11       7
   top ECO stage and its check              21:09   28       7
   top sign-off, rest part                  22:05   56       8
   top sign-off, routing and grid; LVS      21:39;  12; 30   2; 1
                                            21:56
   top sign-off, power and IR               21:29   20       1
   top sign-off, DRC                        22:25   76       3
   =======================================  ======  =======  =======

The whole run from the clone to the top's ECO result took two hours, against about four for
run r33.

3. Flow
=======

The slice's flow and RTL are those of run r33, and the slice came out the same: global
route with repair, detailed route with no violation, its ECO stage on sign-off's parasitics
(run r35) accepted with func setup -0.331 -> +0.073 ns, hold 0.021 -> 0.061 ns at the fast
corner, slew misses 2 -> 0 and capacitance misses 1 -> 0.

The top was built on the flow of this commit: synthesis and floorplan on the slice's pin
views, the routability rounds ending at 1.15 (run r34), the early branch of the tree for the
power control and the reset synchronizer (run r36), the implementation mode's scan_en
exception limited to the slices' scan_en pins (commit 6b8be50), and the rebuffer chains
kept. Global route ended with no overflow (worst setup -2.327 ns after its repair, on the
flow's estimate; run r33: -1.922 ns), detailed route with no violation and no net over the
antenna ratio. Its ECO stage read the routed top as sign-off does and was accepted:

::

   mode corner             setup        eco       hold        eco  verdict
   func fast               1.960      2.184     -0.035      0.026  pass
   func slow              -1.552     -0.579      0.032      0.103  pass
   func_sw_off fast        1.974      2.184     -0.035      0.026  pass
   func_sw_off slow       -1.552     -0.579      0.032      0.103  pass
   mbist fast              1.960      2.184     -0.035      0.026  pass
   mbist slow             -1.552     -0.579      0.032      0.103  pass
   scan_shift fast        19.596     19.596     -0.035      0.026  pass
   scan_shift slow        13.595     13.595      0.032      0.103  pass

Scan-shift setup is +13.6 ns (run r33: -16.3 ns): scan_en's tree is now timed in the
implementation mode. The routed top's worst path (-1.552 ns) runs from the arbiter's
``drain_pick_index`` through seven single-drive placement buffers and two ``sg13g2_a22oi_1``
cells that drive 66 and 83 fF at 0.88 and 1.11 ns of slew; that cell has no stronger size,
and the stage's setup repair buffers no net with one load. The stage's repair reached
-0.561 ns and swapped 18 delay cells on failing paths for buffers.

4. Sign-off of the top
======================

Table 4-1 lists each check that did not pass, with its figure and cause.

.. table:: Table 4-1. The top's misses in run r37

   ============  ==========================================  =====================================
   Check         Figure                                      Cause
   ============  ==========================================  =====================================
   slack         setup -0.579 ns in func, func_sw_off and    top-internal paths with weak single-
                 mbist at the slow corner, 29 of 12,111      size drivers on long wires (section
                 endpoints, TNS -5.649 ns                    3); hold +0.026 ns passes
   routing       29 of 101,055 signal nets open              the ECO stage: nets that its repair
                                                             added before the incremental global
                                                             route got no wire (section 5)
   lvs           29 opens, 10 of 11 items pass               the same nets
   parasitics    29 nets without parasitics at each corner   the same nets
   electrical    2 pins at 2.51 ns against 2.507 ns          a slice 3 output's net to its clamp
                                                             (g_bit[135]) with its partition
                                                             diode; the net is held from repair
                                                             so that no always-on buffer joins a
                                                             switched output (W-28)
   clocks        port skew 0.510 ns against 0.5 at the slow  11 of 345 port registers, the host
                 corner in func, func_sw_off and mbist       output registers behind the output
                                                             clock gate (out_data[46] at 3.778 ns
                                                             against a mean of 4.288); clock-pin
                                                             slew passes (144.9 ps; r33: 184.2)
   ir            VDD 1.294% against 1.1% (15.5 mV)           worst at a clock repeater at the
                                                             die's bottom edge (4526.6, 22.2 um);
                                                             VSS 0.849% and VDD_SW 0.123% pass
   ============  ==========================================  =====================================

Passing: DRC (the kit's 590 rules on the merged GDS, with the slices and the SRAMs as black
boxes, in 75 minutes; the first verdict on the top's GDS since run r28), lock, design, size, structure, equivalence, RTL match, bench, coverage, mutants,
gate-level simulation (20 of 20), crossings, placement, corners, SDC, macros, levels (the
slice's run passes), goals (4.00 cycles per I/O, command gap 0, die area), antenna, grid and
power (334.8 mW).

5. Open nets of the ECO stage
=============================

The stage's check timed the result and compared it with its source, and did not look at
connectivity. The 29 open nets each join a buffer that the stage's repair added (mostly
``sg13g2_dlygate4sd3_1`` hold buffers in front of SRAM data pins and logic inputs) to its
load, and have no wire at all. The same stage on run r33's top (run r38) left 54 such nets.
The nets were created before the global router's incremental mode began, in the func pass's
session or before it in the shift pass, and were handed to the router by name; the router
gave them no route. Two changes follow (section 6 and run r39): the stage rebuilds each
such net inside the incremental mode, and it fails when any signal net is left without a
wire (``make unrouted-check`` runs the same check: this run's ECO result fails it with 29
nets, its flow result passes with none).

6. Own checks
=============

The simulation checks ran on the routed netlists of the slice's and the top's ECO results;
the other own checks read the same databases, the top's with its 29 open nets.

.. table:: Table 6-1. Own checks of run r37

   ================================  =======  =============================================
   Check                             Verdict  Figure
   ================================  =======  =============================================
   four-state reset simulation       pass     25 of 25
   scan shift through every chain    pass     32 of 32
   power-off four-state simulation   pass     14 of 14; no top signal unknown while slices
                                              2 and 3 were off
   flat timing                       FAIL     func setup -0.171 ns slow; hold -0.005 ns fast
                                              (func), -0.200 ns slow and -0.238 ns fast (scan
                                              shift); 29 drivers without parasitics (the
                                              open nets); the reference sessions' counts were
                                              failed as unparsed lines (fixed since, commit
                                              e543336)
   current density, slice            pass     16.4% of the limit at most (VSS Metal1 pins)
   current density, top              FAIL     VDD Metal1 rail at 92.8% of the limit (0.408 mA,
                                              0.44 um, at 3288.3, 3901.0 um, beside the
                                              notch); VDD_SW 17.0%, VSS 23.3%
   summed IR drop                    pass     1.354% at the workload, 1.693% at 1.25 times it
                                              (limits 1.6 and 2.0%)
   slice utilization                 FAIL     54.85% against the band of 52 to 54%
   clock report                      written  per group and corner (own/clock_*.txt)
   stricter antenna deck, slice      pass     8 markers on 2 gates at 200.65, none over 220
   stricter antenna deck, top        open     still running when this record was written
   ================================  =======  =============================================

7. What followed
================

- The ECO stage now fails when a signal net is left without a wire, and ``make
  unrouted-check`` runs that check alone (commit 47ebb53): this run's ECO result fails it
  with 29 nets, its flow result passes with none.
- The ECO stage buffers weak drivers on failing setup paths and builds the nets that repair
  added again inside the router's incremental mode (commit 2d316ba). Run r39 ran it on this
  run's routed top: setup -0.297 ns on 7 endpoints, no open net, LVS clean. Release 1.0
  takes that top (run r40).
