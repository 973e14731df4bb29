.. ---------------------------------------------------------------------------
.. r23_clock_trees.rst : clock trees of both levels rebuilt
.. ---------------------------------------------------------------------------

=====================================
Run r23: clock trees of both levels
=====================================

1. Result
=========

The clock trees of both levels were rebuilt on run r16's placed databases, first by the
tree alone in an own script, then by the flow's tree stage in a variant of its own (2
threads; the top on slice views written from the new slice tree). At placement parasitics
and the slow corner the slice's mean register latency fell from 2.92 to 2.05 ns and the
top's from 6.14 to 3.31 ns; the top's setup after repair went from -4.43 to -2.14 ns (TNS
-19,847 to -2,996) and its hold closed. Nothing of this run was routed or judged by the
sign-off command, so the routed clock-pin slew and the port skew are unchecked.

2. Causes
=========

- Slice: the tree builder put the SRAMs and all 152 clock gates on one macro tree, in
  clusters of four up to 1.6 mm across with a buffer every 100 um, so the gated branches
  reached 15 levels and the register tree was delayed by seven buffers to match them (76
  delay buffers in all).
- Slice: each tree's root buffer stands at the centre of its sinks, and the 850 um wire
  from the ``clk`` pin to it was left unbuffered: 398 fF and 1.26 ns of slew behind the
  port's driver.
- Top: the tree builder balanced the top's registers against each slice clock pin plus
  the view's insertion delay, at the end of the macro tree, and padded the rest with 324
  delay buffers.

3. Changes
==========

- Slice tree arguments: local macro-tree clusters of eight within 100 um and a buffer
  every 300 um.
- ``flow/common/clock_tree.tcl``, after the tree at both levels: a root buffer at each clock
  pin with repeaters on long trunk legs, the register tree's delay buffers rebalanced
  against the new root, delay buffers that serve only an SRAM removed (the SRAMs' clock-to-
  output of 5.2 ns binds their reads, and their inputs have time to spare), and every leaf
  whose sinks span more than 300 um split behind buffers of its own.
- Top: ``flow/common/pre_cts.tcl`` holds the slices' clock pins out of the tree builder;
  after the tree each gets its own trunk with delay buffers until its arrival plus the slow
  view's insertion delay meets the mean of the top's registers (every slice within 0.055 ns
  for ``clk``, 0.05 ns for ``ring_clk``).

.. table:: Table 3-1. The flow's tree stage, run r16 against this run (placement parasitics, slow)

   ===========================================  ================  ================  ==================  ==================
   Figure                                       Slice r16         Slice r23         Top r16             Top r23
   ===========================================  ================  ================  ==================  ==================
   setup after the tree, WNS / TNS (ns)         -2.151 / -476.9   -2.060 / -152.4   -7.449 / -29,534    -4.406 / -10,705
   setup after repair, WNS / TNS (ns)           -0.102 / -1.0     +0.006 / 0        -4.430 / -19,847    -2.135 / -2,996
   hold buffers, final hold (ns)                544, \-           350, +0.060       1,836, -0.490       2,389, -0.001
   mean register latency (ns)                   2.915             2.050             6.141               3.311
   register arrival spread (ns)                 0.350             0.456             0.811               1.251
   delay buffers                                76                37                324                 135
   worst clock-pin slew (ns)                    0.196             0.120             1.23                0.212
   ===========================================  ================  ================  ==================  ==================

The slice view's ``clk`` insertion delay at the slow corner went from 2.30 to 3.17 ns to
1.62 to 2.24 ns, and its pin capacitance from 160 to 19 fF. Tree options
``-delay_buffer_derate 0`` and ``-balance_levels`` changed nothing, and the tree builder
skips a net that already has a buffer, so the root buffers are added after the tree.

4. Left open
============

- Nothing was routed. At run r16 the slice's estimate read 0.196 ns of clock-pin slew at
  the slow corner where the routed slice read 440 ps at typical.
- The top's register arrival spread grew from 0.81 to 1.25 ns: the register tree reaches
  the east strip late (``u_resp_match`` at about 4.1 ns).
- Delay-buffer chains remain at single places: 5, 10 and 5 at slices 1, 2 and 3 on ``clk``;
  on ``ring_clk``, whose pin is 6.7 mm from slice 3, 21 shared by the top's ring registers
  and 19, 13 and 6 at slices 0 to 2. The top's register root keeps 8.
- The top's SRAMs are clocked about 1 ns before its registers (2.35 against 3.31 ns); their
  input setup is to be read at sign-off.
- The slices are balanced at the slow corner against the view's mid insertion delay, from
  views of the slice at its tree stage; the routed slice gained about 0.8 ns in run r16,
  so the top needs balancing again on the routed views.
- Legalization at the top moved one cell 839 um in every trial (235 um in run r16).
- ``clock_tree.tcl`` finds the tree builder's buffers by their names (``clkbuf_0_*``,
  ``clkbuf_regs_0_*``, ``delaybuf_*``); under other names the rebalance and the SRAM step
  do nothing and only print a count of zero.
