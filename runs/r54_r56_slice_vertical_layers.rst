.. ---------------------------------------------------------------------------
.. r54_r56_slice_vertical_layers.rst : slice trials on routing resources
.. ---------------------------------------------------------------------------

==============================================================
Runs r54 to r56: the slice's vertical layers at global route
==============================================================

1. Result
=========

Run r51's slice of the current RTL missed setup by 1.096 ns at sign-off, and its ECO stage
was rejected. Its global route had overflowed 10,270 times, almost all on Metal2 and
Metal4, the vertical layers, in a band across the slice south of the response matcher.
Runs r54 to r56 are slice-only trials from commit 8af3e7a's RTL (the connection manager's
first-dword choice register), which differ only in the tree stage's repair margins and in
the layer adjustments of global routing. Run r55, with Metal2 and Metal4 adjusted by 0.45
and 0.05 at global route, overflowed nowhere, met setup there, and was routed; after the
ECO stage, its slice passes every timing check of sign-off (section 4).

.. table:: Table 1. Global route of the trials (flow's figures after its repair)

   =====  ======================  ==============  ========  ===========  ========  ========  ===========
   Run    Tree-stage repair       Metal2 / 4      Overflow  WNS before   WNS, ns   Hold, ns  Utilization
                                  adjustment                repair, ns
   =====  ======================  ==============  ========  ===========  ========  ========  ===========
   r51    stock margins           0.65 / 0.15     10,270    -2.775       -1.167    +0.056    56.83%
   r54    slew 40%, setup 0.6 ns  0.65 / 0.15     5,367     -2.192       -0.698    +0.060    \-
   r55    slew 40%, setup 0.6 ns  0.45 / 0.05     0         -1.710       +0.010    +0.066    55.60%
   r56    stock margins           0.45 / 0.05     0         -3.437       +0.008    +0.061    55.69%
   =====  ======================  ==============  ========  ===========  ========  ========  ===========

Utilization counts the standard cells and the two SRAMs over the core, as the own check
does; at global route it lacks the last repairs, and the routed r55 read 55.73%.

2. Diagnosis
============

On run r51's routed slice the failing paths ran on weak drivers into long wires: the
frame builder's slot register drove 242 fF through a sg13g2_dfrbpq_1 at 1.5 ns of slew,
and a sg13g2_buf_8 drove a 617 fF net whose far end gave a sg13g2_nand2_1 1.35 ns of
delay. After the tree, on placement parasitics, the same path had +1.10 ns and the buffer
drove 273 fF: global routing made the net about three times its placement estimate.
Global routing's congestion report put the overflow in the band from about 620 to 1,250 um
north, across the whole width, where the matcher (30,348 cells, 27% of the cell area, in
the north-east) meets the transmit side and the receive paths; the matcher's own nets are
named in most of its markers. Run r50's slice of the RTL before the port-defect mends had
overflowed 717 times with the same settings, and the mends added only 0.8% of synthesized
area, so the added wiring, not the area, crowded the vertical layers.

The worst path of run r51 also began at the connection manager's state register, whose
decode chose between the registered pick and the current slot ahead of the frame
builder's field select over all slots. Commit 8af3e7a keeps that choice in a register of
its own, loaded from the next state's decode, with an assertion that it equals the
decode of the state in every cycle; the slice bench passes all its runs with it.

3. What each trial changed
==========================

- r54: the tree stage's repair worked to a slew of 40% of the limit and a setup margin of
  0.6 ns (post_cts.tcl). It met 0.573 ns at the tree for 168 buffers and 307 resized
  cells, but global routing still overflowed 5,367 times and repair stopped at
  -0.698 ns.
- r55: r54's tree database, routed globally with Metal2 and Metal4 adjustments of 0.45 and
  0.05 in place of 0.65 and 0.15 (pre_grt.tcl; placement keeps fastroute.tcl's values).
  Global routing took 9 minutes against 21 for r54 and 37 for r51, and its wire length
  fell to 8.65 m (r54: 9.47 m, r51: 9.67 m). Detailed routing took
  33 minutes with no violation left, and three antenna rounds (360, 25 and 7 nets) took
  the stage to 54 minutes.
- r56: r55's routing settings with the stock tree-stage margins, to global route only.
  It met setup there as r55 did, for about the same area, so the layer adjustments decide
  the result; the flow keeps r55's settings, whose routed slice is the one judged.

4. Sign-off of run r55
======================

The flow's final report read +0.28 ns. Sign-off's timing groups on the routed slice (flow
variant base) read setup -0.1705 ns in func and mbist at the slow corner (15 of 7,624
endpoints, worst from u_tx/g_slot[0].u_slot/beat0_q[7] to u_matcher/entry_valid[8]), hold
+0.036 ns, two pins over 300 fF (321 fF at u_mbist/u_tag/_0772_/Y, 314.3 fF at the Q of
u_tx/g_slot[6].u_slot/beat1_q[28]) and no clock-slew miss. The ECO stage then sized the
failing paths and drivers on sign-off's extraction; its check read setup -0.171 to
+0.061 ns, hold +0.036 to +0.062 ns (fast corner) and capacitance misses 2 to 0 in every
mode, and kept the result (variant eco).

Sign-off then judged the ECO stage's slice (variant eco) in its logic, layout, decks and
timing groups and gatesim, from the worktree of commit 8af3e7a's RTL with these routing
settings. Every check passed but three, and each of those failed only on a pending row that
described run r51's slice (slack, electrical, clocks: "nothing fails under the pending
row"); those rows are removed. Table 2 gives its figures.

.. table:: Table 2. Sign-off of run r55's slice after its ECO stage

   ===========================================  ==========================================
   Figure                                       Value
   ===========================================  ==========================================
   setup, slow corner, func and mbist           +0.061 ns
   hold, fast corner                            +0.061 ns
   electrical, clocks                           no miss in any mode or corner
   DRC, LVS, routing, antenna, grid             clean
   power (bench workload)                       54.64 mW
   IR drop                                      passes
   gatesim                                      24 of 24
   cells (synthesis) / cell area                80,466 / 1,193,500 um2
   wire length (sign-off)                       6.80 m (run r51: 7.52 m)
   utilization (own check)                      55.75%, over the band of 52 to 54%
   ===========================================  ==========================================

The function checks (bench, coverage, mutants) were not part of this run; they ran on the
landing commit's RTL and testbenches (README). Run r55 is a slice-only trial and no whole
run has built both levels from these settings yet. The picture of the routed slice is
``pictures/ite_slice_r55.png``.
