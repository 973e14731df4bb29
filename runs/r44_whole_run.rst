.. ---------------------------------------------------------------------------
.. r44_whole_run.rst : whole make signoff on the flow after release 1.0
.. ---------------------------------------------------------------------------

=====================================================================
Run r44: make signoff on the top's new grid, tree, clamps and ECO rounds
=====================================================================

1. Result
=========

``make signoff`` was started at 03:32 on a clean clone of commit 90abfff with an empty
build folder, on a machine of the same kind as run r37's (15 cores, 47 GB), with nothing
else on it but a continuous-integration run (at the lowest priority, 05:23 to 06:11), one
single-threaded timing query at 04:45, and from 07:59 two sign-off parts and a layout
picture on the cores that the slice's sign-off had freed (section 6). It carries the four top-flow changes made since
release 1.0: the grid straps of run r41, the delay buffers below clock gates whose port
registers lead the register mean, the switched slices' north-edge clamps placed beside
their pins with their output nets held from repair (W-28), and the ECO stage in rounds of
run r43.

- ``ite_slice``: **SIGNOFF PASS** (29 checks pass), the same figures as run r37 to the last
  digit (section 3).
- ``ite_top``: routed with no detailed-routing violation; its ECO stage, on parasitics
  extracted as sign-off extracts them, took func setup at the slow corner from -1.404 to
  +0.078 ns in its first round and to +0.233 ns in its second, in func, func_sw_off and
  mbist, and left hold at -0.063 ns at the fast corner (-0.121 ns before), at the write
  data of the context A SRAM, where its hold repair had no effect (section 5). The top was
  not judged by sign-off before the run was stopped (section 6).

2. Stages
=========

Table 2-1 gives the end of each step (from the files' dates) and its length, beside run
r37's. Each step of many threads took two to three times as long as in run r37 at the same
thread count, while the slice's views and the top's final report, which run mostly on one
thread, took no longer; the slice's steps, whose inputs did not change, show it alone.

.. table:: Table 2-1. Steps and times

   =======================================  ======  =======  ===========  =======
   Step                                     End     Minutes  r37 minutes  Threads
   =======================================  ======  =======  ===========  =======
   slice synthesis to the tree              03:51   19       9            15
   top synthesis and floorplan (pin views)  03:46   14       7            7
   slice global route with repair           04:21   30       11           8
   slice detailed route, antennas, final    06:08   107      39           8
   slice ECO stage and its check            06:57   49       19           8
   slice routed views                       07:02   5        8            1
   top placement                            04:21   35       12           7
   top tree and its repair                  04:44   23       8            7
   top global route with repair             05:43   59       18           7
   top detailed route and antennas          07:08   85       35           7
   top final report and GDS merge           07:17   9        11           7
   slice sign-off                           07:49   47       24           8
   top ECO round 1, routed and timed        08:08   51       \-           7
   top ECO round 2, routed and timed        08:35   27       \-           7
   =======================================  ======  =======  ===========  =======

3. Slice
========

The slice's RTL and flow are those of run r37, and every figure that both runs report is
the same: detailed route with no violation, and its ECO stage accepted with the same
table as run r37's:

::

   mode corner         setup      eco     hold      eco   slew    eco    cap    eco  verdict
   func fast           1.976    1.977    0.021    0.061      0      0      1      0  pass
   func slow          -0.331    0.073    0.219    0.234      2      0      1      0  pass
   mbist fast          1.976    1.977    0.021    0.061      0      0      1      0  pass
   mbist slow         -0.331    0.073    0.219    0.234      2      0      1      0  pass
   scan_shift fast    15.186   15.186    0.021    0.061      0      0      1      0  pass
   scan_shift slow    10.917   10.915    0.209    0.210      2      0      2      0  pass

Sign-off on the ECO result (``signoff run signoff/ite_slice.toml -D variant=eco -j 8
--record``, 07:02 to 07:49) ended **SIGNOFF PASS ite_slice: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record**, with setup +0.073 ns, hold +0.061 ns, power
53.87 mW, 32,711 timed endpoints and 79,320 synthesized cells. The 16 figures it wrote to
``runs/signoff.csv`` are those of run r37 to the last digit, so the file is unchanged. The
slice's flow therefore repeats exactly at its pinned thread counts on a machine of this
kind.

4. Top flow
===========

Placement printed the clamp placement of W-28: 214 clamps at the north edge of
``u_slice_2`` and 232 at that of ``u_slice_3``, each in 8 rows, and global placement's
timing-driven pass read -0.121 ns with ideal clocks. The tree's log gives, at the slow and
fast corners:

::

   clock_tree.tcl: ring_clk registers at 4.237 / 1.931 ns against clk at 4.315 / 1.916 ns after 23 common delay buffers
   clock_tree.tcl: u_slice_0/ring_clk -0.016 / +0.020 ns from u_slice_0/clk (slow / fast), 13 delay buffers
   clock_tree.tcl: u_slice_3/ring_clk -0.044 / +0.048 ns from u_slice_3/clk (slow / fast), 2 delay buffers
   clock_tree.tcl: clk registers at 4.330 / 1.923 ns (slow / fast) after the early branches
   clock_tree.tcl: u_slice_1/clk at 2.080 / 0.945 ns, registers -0.573 / -0.008 ns from the top's clk mean (slow / fast), 6 delay buffers
   clock_tree.tcl: u_core/u_host_if/g_skid\[0\].u_slot_gate/u_cell, 128 port registers at -0.112 / -0.007 ns from the clk register mean (slow / fast), earliest -0.148, 0 delay buffers
   clock_tree.tcl: u_core/u_host_if/u_out_gate/u_cell, 64 port registers at +0.056 / +0.039 ns from the clk register mean (slow / fast), earliest +0.035, 0 delay buffers

The host completion registers behind ``u_out_gate``, which led the mean by 0.49 ns in run
r37, sit at +0.056 ns on this tree without a delay buffer, so the new step added none. The
tree's repair ended at -2.248 ns of setup on 6,132 endpoints, the worst on the reset
distribution (``rst_n`` through ``u_rst_sync`` to the completion's ``RESET_B`` pins, a
chain of eight ``sg13g2_buf_1`` from placement's repair), and added 769 hold buffers.

Global route held 620 output nets of the switched slices from repair (``pre_grt.tcl``) and
ended with an overflow of 27 (Metal5 20, Metal3 6, Metal4 1; runs r37 and r41: 0), and its
repair at -2.261 ns on 6,649 endpoints, the worst at ``u_slice_3/rst_n`` (run r37: -2.327
ns), after 36 minutes of repair. Detailed routing ended with no violation, and its
antenna repair took 727 nets to none. The flow's final report reads setup -1.858 ns (TNS
-2,754 ns) and hold -0.157 ns; run r41's routed top read -1.692 ns of setup at the slow
corner in the ECO stage's source timing.

5. Top ECO stage
================

The stage read the routed top (variant ``base``) as sign-off does: func setup -1.404 ns
(TNS -116.9 ns) at the slow corner, hold -0.121 ns at the fast corner, 2 slew misses and
2 nets over the antenna ratio. It held 1,307 clamp cells and switched-slice nets from
repair (W-28). Round 1, as its log reads it:

::

   eco: repair_setup            321 s  setup  -0.403 ns  TNS    -4.383 ns  hold  -0.121 ns
   eco: hold_cells              351 s  setup   0.128 ns  TNS     0.000 ns  hold   0.054 ns
   eco: 345 cells new, resized or moved, 672 nets rerouted
   eco: 12 nets over the antenna ratio after routing
   eco: every signal net has a wire

``buffer_weak_drivers`` buffered 117 drivers; its own log line reads setup -8.394 ns before
the parasitics of the new nets were estimated, a misleading figure that the next step's
line replaces. The round's routed result, extracted again and timed one corner a session:

::

   mode         corner   setup (ns)  hold (ns)
   func         slow       0.078      0.075
   func         fast       2.169     -0.063
   func_sw_off  slow       0.078      0.075
   func_sw_off  fast       2.187     -0.063
   mbist        slow       0.078      0.075
   mbist        fast       2.169     -0.063
   scan_shift   slow      13.510      0.075
   scan_shift   fast      19.608     -0.063

The round gained 1.48 ns of setup and 0.058 ns of hold, so the stage kept it. Since hold
stayed below zero, it began a second round at 08:08, whose func pass read setup +0.240 ns
and hold +0.050 ns (2 hold buffers, at ``u_core/u_ctx_a/u_macro/A_DIN[50]``) before
routing.

Round 2 changed 14 cells and rerouted 25 nets; its routed result read func setup +0.233 ns
at the slow corner and hold -0.063 ns at the fast corner, and was kept for its setup gain.
A third round began at 08:35; the run was stopped before it, the stage's final report,
GDS merge and check were done.

The hold miss did not move in two rounds. Each round's func pass found the worst hold at
``u_core/u_ctx_a/u_macro/A_DIN[50]``, the context A SRAM's write data, at -0.063 ns on the
routed result of the round before, and repaired it on its estimate (round 2: 2 hold
buffers, +0.050 ns; round 3: +0.060 ns), yet each routed result read -0.063 ns again, the
same figure to the picosecond. Either the repair's cells do not reach the routed database
at that pin or the estimate misses what the extraction sees there; it was not traced.

6. Not reached
==============

The run was stopped at about 09:00, on the machine's time limit, before the top's ECO stage
ended and before its sign-off parts, the simulation checks on
the final netlists and the own checks; the build is not kept. The top's figures in this
record are the flow's and the ECO stage's, not sign-off's.

Two sign-off parts were started at 07:59 on the flow's routed top (variant ``base``) with
the cores that the slice's sign-off had freed, to read the clamp input slew, the port skew
and the grid's IR drop of the new flow before its ECO stage: ``--only clocks,electrical -j 6``
and ``--only power,ir -j 1``. The power and IR part ended at 08:45 with both checks
passing (power 334.41 mW, each slice counted with the 53.87 mW of its own run):

::

   PASS  ir           3 of 3 items passed, 2704 s
   drop/VDD_SW  0.12275 % (at most 1.1), 1.47 mV at u_slice_2 (3456.48, 924.52)
   drop/VDD     0.7875 % (at most 1.1), 9.45 mV at u_core/u_ctx_b/u_macro (1249.52, 3934.06)
   drop/VSS     0.85075 % (at most 1.1), 10.2 mV at u_core/u_ctx_a/u_macro (433.52, 3971.69)

The grid's IR drop of run r41 therefore holds in a whole run (run r37: ``VDD`` 1.294%); the
worst points now sit at the context SRAMs in the top's north-west arm, not in the south
strip. The IR figures are the flow's routed top before the ECO stage, which adds a few
hundred cells. The clocks and electrical part's electrical check ended OPEN at 09:05 (29
of 37 items), on the same routed top before its ECO stage:

::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst partition_diode_2148/A 2.723 ns (at most 2.507), partition_diode_271/A 2.568 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place43245/X 300.4 fF (at most 300)

and the same in func_sw_off, scan_shift and mbist. So the clamp placement of W-28 did not
clear the slew at the switched slices' partition diodes: two pins read 2.723 and 2.568 ns
against run r37's 2.51 ns after its ECO stage; which slice outputs they sit on was not
traced. The capacitance miss is on a placement buffer that the ECO stage's repair reaches.
Run r45 traced both diodes to broadcast nets from the top into the slices, not to slice
outputs, and found that the capacitance miss is not reached by the stage (its record,
section 4).
Its clocks check (port skew) had not ended when the run was stopped.

Figure ``pictures/ite_top_r44.png`` is the flow's routed top of this run (variant
``base``), drawn by ``scripts/layout_picture.py`` from its GDS; the channel straps show as
the light vertical lines between the slices.
