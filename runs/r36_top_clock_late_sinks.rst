.. ---------------------------------------------------------------------------
.. r36_top_clock_late_sinks.rst : early clock branches for the top's late launch registers
.. ---------------------------------------------------------------------------

=====================================================================
Run r36: late launch registers into the slices and the phy clamps
=====================================================================

1. Result
=========

Run r36 repeats only the top's tree step of run r33 (commit cdc7f96, slice of commit 873bf7f)
from a copy of its ``3_place.odb``, on a copy of its tree-stage slice views, at four threads
(variant ``clk_early``, commit 351fd98). ``clock_tree.tcl`` now gives the registers listed in
``ITE_CLOCK_EARLY_SINKS`` a branch of their own. The slices' reset pins and the phy outputs
behind the clamps of slices 2 and 3 now meet setup at the tree stage, and the slices' clock pins
are unchanged. The tree step run again from the record's own commit (variant ``clk_final``)
wrote the same database, with an equal SHA-1.

Both tree databases were timed the same way: one corner a session, placement parasitics with
the wire values of ``layer_rc.tcl``, the top SDC read after the estimate with
``::clock_tree_built`` set, clocks propagated. Setup is func at the slow corner, hold is func and
scan_shift at the fast corner. Both databases carry the repair of ``post_cts.tcl``.

2. Cause
========

Table 2-1 lists the clk registers that launch into slice inputs, clamps or phy outputs and
whose clock was late or whose paths failed on run r33's tree. Arrivals are the midpoint of the
early and late arrival against the SDC's mean arrival (4.627 ns slow, 2.478 ns fast).

.. table:: Table 2-1. Launch registers on run r33's tree

   ====================================  ==============  ==============  ==========================
   Register                              Slow (ns)       Fast (ns)       Paths
   ====================================  ==============  ==============  ==========================
   ``u_power_ctrl/power[1]``             -0.091          -0.011          ``rst_n`` of slices 2, 3
   ``u_rst_sync/stage2``                 -0.028          -0.022          ``rst_n`` of every slice
   ``u_power_ctrl/isolate_phy[0]``       +0.952          +0.816          clamps, phy 4 and 5 outputs
   ``u_power_ctrl/isolate_phy[1]``       +0.818          +0.668          clamps, phy 6 and 7 outputs
   ====================================  ==============  ==============  ==========================

The mean of 3.410 ns that ``clock_tree.tcl`` prints first is taken before the ten delay buffers
that it puts ahead of the whole clk tree to match ring_clk. Its own later line reads 4.368 ns, so
``power[1]`` was on time. Its miss at ``u_slice_3/rst_n`` comes from three parts. The data path
from ``power[1]``, which is placed beside the ring node at (1611, 3050) um, to slice 3 takes
2.92 ns. The slice view's recovery time at ``rst_n`` is 2.66 ns. The slices' registers lead the
top's mean by 0.52 to 0.59 ns at slow (``ITE_CLOCK_PARTITION_LEAD``), where run r29's lagged it
by 0.45 to 0.64 ns, and that swing of about 1.1 ns is the miss:

::

   4.763 ^ u_power_ctrl/power[1]$_DFFE_PN1P_/CLK (sg13g2_dfrbpq_1)
   7.683 ^ u_slice_3/rst_n (ite_slice)
   9.429 ^ u_slice_3/clk (ite_slice)
  -2.661    6.674   library setup time
           -1.009   slack (VIOLATED)

The register hangs 13 buffers below the register tree's root, whose levels cross the west arm
from (2277, 1958) up to (1358, 3576) and back down to (1569, 3111). The reset synchronizer's output
reached the reset pins of slices 3, 2 and 0 with -0.026, +0.037 and +0.061 ns.

The two clamp enables ``isolate_phy`` are placed first, in the south strip (y = 15 um) next to
the clamps. The tree builder clustered each of them with registers of the bus strip 1.8 mm to
the north, and its clock net repair put one buffer (``u_power_ctrl/wire44967``,
``wire44968``) on each wire down. The leaf and fanout passes of ``clock_tree.tcl`` only look at
clock pins on nets of the tree's own buffers, so both stayed 0.82 to 0.95 ns after the mean.
``isolate_phy[0]`` saw a clock slew of 0.734 ns at slow.

3. Change
=========

A register listed in ``ITE_CLOCK_EARLY_SINKS`` leaves its leaf for a branch of its own. The
branch is tapped from the deepest buffer of its clock path whose output arrival, plus one stage
a 400 um leg, one for a buffer at the tap and one to spare, still meets the register's target
(the mean of its clock's registers less the lead given). Repeaters split the wire every leg,
delay buffers ahead of the branch bring it to its target at both corners, and a buffer left
without loads is removed. Table 3-1 gives the entries and what the tree step built.

.. table:: Table 3-1. Early branches on run r36's tree

   ===============================  =========  =========================  =========  =====
   Register                         Lead (ns)  Tap                        Repeaters  Delay
   ===============================  =========  =========================  =========  =====
   ``u_power_ctrl/power[1]``        1.20 0.53  ``delaybuf_77_clk``        5          1
   ``u_rst_sync/stage2``            0.20 0.09  ``clkbuf_3_5_1_clk_regs``  1          1
   ``u_power_ctrl/isolate_phy[0]``  0.10 0.04  ``clkbuf_1_1_1_clk_regs``  7          2
   ``u_power_ctrl/isolate_phy[1]``  0.10 0.04  ``clkbuf_1_1_0_clk_regs``  9          0
   ===============================  =========  =========================  =========  =====

Two trials on the way were kept out. Without the buffer at the tap, the first leg's wire loaded
the register tree's upper levels and put the top's mean 0.055 ns later (4.423 against 4.368 ns in
the script's estimate). The ring bypass registers (``bypass``, ``beat``, ``in_flight``), 0.63 ns
after the ring_clk mean, were moved to it as well. That fixed their hold from slice 1's ring
outputs (-0.234 to +0.184 ns at fast) but missed the hold into ``u_top_ring/out_data[0]`` by
-0.269 ns, and their paths have more than 7 ns of setup slack, so they stay on the tree.

4. Figures
==========

Table 4-1 compares run r33's ``4_cts.odb`` with run r36's.

.. table:: Table 4-1. Tree stage, before and after

   ==============================================  ================  ================
   Item                                            Run r33           Run r36
   ==============================================  ================  ================
   func setup WNS, slow (ns)                       -1.434            -1.444
   func setup TNS, slow (ns)                       -121.48           -117.85
   func setup violating endpoints                  443               419
   ``u_slice_3/rst_n``, slow (ns)                  -1.009            +0.315
   ``u_slice_2/rst_n``, slow (ns)                  -0.946            +0.378
   ``u_slice_0/rst_n``, slow (ns)                  +0.061            +0.402
   ``u_slice_1/rst_n``, slow (ns)                  +0.561            +0.902
   phy outputs from ``isolate_phy[0]``, slow (ns)  +0.207            +1.438
   phy outputs from ``isolate_phy[1]``, slow (ns)  +0.385            +1.357
   phy outputs from ``isolate_phy``, fast hold     +1.017            +0.347
   func hold WNS / TNS, fast (ns)                  -0.285 / -25.17   -0.292 / -26.58
   func hold violating endpoints, fast             358               358
   scan_shift hold WNS / TNS, fast (ns)            -0.285 / -27.14   -0.292 / -28.82
   scan_shift hold violating endpoints, fast       385               388
   clk mean, slow / fast (ns)                      4.627 / 2.478     4.636 / 2.482
   ring_clk mean, slow / fast (ns)                 4.901 / 2.681     4.901 / 2.681
   ``clock_tree.tcl`` clk mean, slow / fast (ns)   4.368 / 1.934     4.379 / 1.939
   slice registers against the mean, slow (ns)     -0.590 to -0.516  -0.601 to -0.526
   ==============================================  ================  ================

The setup WNS is the host input ``host_desc_valid`` to the skid slot's clock gate in both runs.
It and the worst phy input into a slice (``phy_rx_sof[4]``, -0.381 to -0.391 ns) lost what the
mean moved, since input delays count from the mean. The slices' clock pins kept their arrivals
to the picosecond. The mean moved 0.011 ns in the script's estimate, which is under half of a
delay buffer's 0.12 ns, so the partitions' balance would not change for it.

Table 4-2 gives the moved registers' clock, midway between early and late, against the mean,
and their worst paths in and out.

.. table:: Table 4-2. Moved registers, run r33 then run r36 (ns)

   ================================  ===============  ===============  ===============  ===============
   Register                          Clock, slow      Clock, fast      Setup in, slow   Hold out, fast
   ================================  ===============  ===============  ===============  ===============
   ``u_power_ctrl/power[1]``         -0.091, -1.394   -0.011, -0.813   2.142, 1.211     0.290, -0.121
   ``u_rst_sync/stage2``             -0.028, -0.357   -0.022, -0.233   1.611, 1.599     0.442, 0.233
   ``u_power_ctrl/isolate_phy[0]``   +0.952, -0.008   +0.816, -0.001   2.740, 1.694     1.289, 0.403
   ``u_power_ctrl/isolate_phy[1]``   +0.818, -0.078   +0.668, -0.023   1.503, 0.642     1.017, 0.347
   ================================  ===============  ===============  ===============  ===============

Hold into the moved registers improved at fast in both modes (``power[1]`` from 0.222 to
0.788 ns in scan_shift, ``u_rst_sync/stage2`` from 0.008 to 0.229 ns). The clock slew at
``isolate_phy[0]`` fell from 0.734 to 0.024 ns at slow.

5. Open items and what was not checked
======================================

- ``power[1]`` to ``u_top_ring/u_mirror/transfer[27]`` misses hold by -0.121 ns at fast in func
  and scan_shift, where run r33 had +0.30 ns. The tree step's hold repair put two delay cells on
  it and stopped (RSZ-0064). The path has 4.7 ns of setup slack, and is left to the repair at
  global route.
- Other hold misses came and went with the tree step's repair where neither clock pin moved by
  more than 0.004 ns: ``host_desc_data[66]`` into the skid slot (-0.040 to -0.292 ns) and, in
  scan_shift only, ``u_top_ring/u_config/u_acknowledge_sync/stage1`` (-0.117 ns) and
  ``u_top_ring/u_mirror/word[16]`` to ``[18]`` (about -0.09 ns).
- Only the tree step ran. Global route, detailed route, extraction and sign-off were not run,
  and neither were the func_sw_off and mbist modes, the typical corner or flat timing.
- The leads are judged on placement parasitics. In the sign-off method above ``power[1]`` leads
  by 1.39 ns at slow and 0.81 at fast, against the 1.20 and 0.53 ns that the script's own
  estimate on the calibrated clock wire set.
- The ring_clk launch register of the slices' ``ring_rst_n`` (``u_ring_rst_sync/stage2``) stays
  0.38 ns after the ring_clk mean, with 9 ns of setup slack.
