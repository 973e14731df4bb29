.. ---------------------------------------------------------------------------
.. r47_whole_run.rst : whole make signoff with the top ECO stage's clock step
.. ---------------------------------------------------------------------------

=====================================================================
Run r47: make signoff with the clock step in the top's ECO stage
=====================================================================

1. Result
=========

``make signoff`` was started at 21:20 on a clean clone of commit a5e0876 with an empty
build folder, on a new machine of the same kind (15 cores, 47 GB). It carries the ECO
stage's clock step and the lower lead of ``power[1]`` at the tree step (run r46's record,
section 2), on the flow of run r44.

- ``ite_slice``: **SIGNOFF PASS** (29 checks pass) at 23:40, with the figures of runs r37
  and r44 to the last digit: setup +0.073 ns, hold +0.061 ns, power 53.872 mW, 32,711
  timed endpoints, 79,320 synthesized cells; ``runs/signoff.csv`` is unchanged by it. Own
  slice utilization 54.85% (band 52 to 54%: fail, as in run r37).
- ``ite_top``: routed with no detailed-routing violation by 00:04 and merged by 00:08.
  Its ECO stage then stopped in round 1's func pass at 00:13 with RSZ-3017: the resizer
  refused a buffer after a weak driver whose loads include a cell of slice 3's return
  clamp. With no ECO result, the run judged the flow's routed top (variant ``base``),
  which misses setup as every routed top before its ECO stage has (section 5).

Commit 7bff448 lets the stage go on past such a refusal; run r49 ran the stage of that
commit on this run's routed top.

2. Stages
=========

.. table:: Table 2-1. Steps and times

   =======================================  ======  =======  ===========  =======
   Step                                     End     Minutes  r44 minutes  Threads
   =======================================  ======  =======  ===========  =======
   slice synthesis to the tree              21:33   13       19           15
   top synthesis and floorplan (pin views)  21:32   12       14           7
   slice global route with repair           21:51   18       30           8
   slice detailed route, antennas, final    22:39   48       107          8
   slice ECO stage and its check            23:05   26       49           8
   slice routed views                       23:08   3        5            1
   slice sign-off                           23:40   32       47           8
   top placement                            21:51   19       35           7
   top tree and its repair                  22:03   12       23           7
   top global route with repair             23:24   81       59           7
   top detailed route and antennas          00:04   40       85           7
   top final report and GDS merge           00:08   4        9            7
   top ECO stage (failed in round 1)        00:13   5        \-           7
   =======================================  ======  =======  ===========  =======

From 00:57 the processes of this run were lowered in priority (``renice 15``) so that run
r49 and run r48's slice sign-off took the cores first; the top's sign-off parts therefore
ran slower than their thread counts give.

3. Slice
========

The slice's ECO stage gave the same table as runs r37 and r44 (func slow setup -0.331 to
+0.073 ns, every mode's hold +0.061 ns at the fast corner), and sign-off (``signoff run
signoff/ite_slice.toml -D variant=eco -j 8 --record``) ended **SIGNOFF PASS ite_slice: 29
passed; not applicable: frozen, rebuilt, levels, faults, record**.

4. Top flow
===========

The tree's log gives the same early branches as run r44 with the new lead of ``power[1]``:

::

   clock_tree.tcl: u_power_ctrl/power\[1\]$_DFFE_PN1P_/CLK at 3.165 / 1.397 ns, -0.050 / -0.029 ns from its target (slow / fast), 1 delay buffers
   clock_tree.tcl: clk registers at 4.326 / 1.921 ns (slow / fast) after the early branches
   clock_tree.tcl: u_core/u_host_if/u_out_gate/u_cell, 64 port registers at +0.051 / +0.037 ns from the clk register mean (slow / fast), earliest +0.031, 0 delay buffers

and added 773 hold buffers. Global route's repair ended at -2.151 ns on 6,580 endpoints,
the worst at ``u_slice_3/rst_n`` (run r44: -2.261 ns), after 68 minutes of repair, and its
antenna repair inserted 1,194 diodes. Detailed routing ended with no violation; its antenna
repair took 727 nets to 20 and then to one. The flow's final report reads setup -1.862 ns
(TNS -2,905 ns) and hold -0.153 ns (run r44: -1.858 and -0.157 ns).

5. Top ECO stage
================

The stage read the routed top as sign-off does: func setup -1.617 ns (TNS -170.0 ns) at
the slow corner, hold -0.125 ns at the fast corner, one net over the antenna ratio (run
r44: -1.404 ns, -0.121 ns, two nets). Its clock step made 7 corrections:

::

   eco: clock: clkbuf_5_22_0_u_core\/u_host_if\/g_skid\[0\].slot_clk moved 587 um to its 4 register loads (slew 0.192 ns)
   eco: clock: u_power_ctrl/power[1]$_DFFE_PN1P_/CLK: 2 clock buffers, 1.269 -> 1.070 ns before the clk mean of 4.618 ns
   eco: clock: u_slice_0/ring_clk: 4 clock buffers, clk pin after ring_clk pin 0.443 -> 0.044 ns slow, 0.228 -> 0.066 ns fast
   eco: clock: u_slice_1/ring_clk: 3 clock buffers, clk pin after ring_clk pin 0.277 -> -0.022 ns slow, 0.086 -> -0.036 ns fast
   eco: clock: u_slice_2/ring_clk: 0 clock buffers, clk pin after ring_clk pin 0.145 -> 0.145 ns slow, -0.010 -> -0.010 ns fast
   eco: clock: u_slice_3/ring_clk: 0 clock buffers, clk pin after ring_clk pin 0.025 -> 0.025 ns slow, -0.097 -> -0.097 ns fast

No clock buffer had a long input wire on this tree. Setup repair took func setup to -0.268
ns; the weak-driver step then buffered 96 drivers and stopped at the 97th:

::

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'g_slice\[3\].g_switched.u_ret_clamp/place40418/A'

The driver is ``u_power_ctrl/_114_/Y`` (``sg13g2_nor2_1``, run r49's log), whose net
reaches a buffer that placement's repair put inside slice 3's return clamp. The stage's
round therefore failed, the stage wrote no result, and ``build/top_variant`` named the
flow's variant.

6. Top sign-off on the flow's routed top
========================================

Sign-off's parts ran on the flow's routed top as the whole run schedules them, DRC from
00:13, the rest once the slice was judged:

.. table:: Table 6-1. Sign-off parts on run r47's routed top (variant ``base``)

   ============  =========  ================================================================
   Check         Verdict    Figure
   ============  =========  ================================================================
   slack         fail       func setup -1.617 ns at the slow corner (rec_data[196] to
                            check_awaited[3], 543 of 12,113 endpoints); hold -0.125 ns at
                            the fast corner at the context A SRAM's write data (A_DIN[49]),
                            34 endpoints in scan_shift; the ECO stage exists for these
   clocks        open       no port skew miss in func, func_sw_off or mbist (run r45: 0.665
                            ns behind a stray-sink repeater, which this tree does not have);
                            clock-pin slew 157.98 ps against 150 at the typical corner on 4
                            pins of ``g_skid[0].slot_data``, behind the leaf buffer that the
                            ECO step's second rule moves; scan_shift port skew 1.208 ns
                            against 1.2 at ``u_power_ctrl/power[1]`` (3.19 ns against a
                            mean of 4.398 ns), which the ECO step's third rule delays
   electrical    pass       37 of 37 items
   antenna       fail       1 net (``u_core/u_resp_match/net40707``, ratio 365.41, Metal3),
                            which the ECO stage's diodes take
   power, ir     pass       334.39 mW; worst rail 0.851%
   routing,      pass
   grid
   levels,       pass       levels reads this run's slice (SIGNOFF PASS); goals 4.00 cycles
   goals                    per I/O, command gap 0, die area
   other         pass       lock, design, size, structure, equiv, bench, coverage,
                            placement, rtl, crossings, gatesim (20 of 20), mutants, macros,
                            parasitics, corners, constrained, exceptions, sdc
   drc, lvs      none       no verdict: the kernel's out-of-memory killer stopped both parts
                            (the DRC part's sign-off process at about 00:30, the LVS part's
                            at about 00:56), while run r48's sign-off, run r49's routing
                            and the stricter antenna deck were loaded beside them
   ============  =========  ================================================================

The rest part ended **SIGNOFF FAIL ite_top (not signed off): 21 passed; failed: slack;
open: clocks**. These parts judge a top without its ECO stage, so they stand for the flow
and the checks that the stage does not touch (function, logic, grid, power), not for a
closing result.

7. Not run
==========

The own checks ran on the flow's routed top with this run's slice: flat timing fails as
run r45's did (func setup -1.088 ns, scan_shift hold -0.274 ns at the fast corner and
-0.250 ns at the slow corner; W-29), summed IR drop passes (0.911% at workload power,
1.139% at 1.25 times), current density passes at both levels (top worst 25.3% of the
limit on TopMetal1, slice 13.1%), and slice utilization fails at 54.85%. The run was
stopped at 02:06, in the stricter antenna deck on the slice, so that its top deck, which
had been stopped once by the out-of-memory killer at about 00:35 on this top, would not
meet run r49's sign-off parts; the stricter deck, the pictures and DRC and LVS of this top
were therefore not run to the end. The top's ECO result of run r49 is a later stage on
this run's database with a later commit, so this run is not a closing run.

Figure ``pictures/ite_top_r47.png`` is this run's routed top before its ECO stage (variant
``base``), drawn by ``scripts/layout_picture.py`` from its GDS.
