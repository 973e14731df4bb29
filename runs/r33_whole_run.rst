.. ---------------------------------------------------------------------------
.. r33_whole_run.rst : make signoff on the closure batch of RTL and flow changes
.. ---------------------------------------------------------------------------

=====================================================================
Run r33: make signoff with the closure changes
=====================================================================

1. Result
=========

``make signoff`` was started at 12:57 on a clean clone of commit 873bf7f with an empty build
folder. The commit holds the RTL batch of W-8, W-10, W-21, W-26 and W-27, the locked limits
with the slice outline of 1344.3 x 1747.6 um, the slice's capture registers beside the SRAM
pins, the incremental slice ECO stage, the top's antenna diodes at the slice pins and the
clock tree that balances the slices last at both corners. No commit was pulled into the
clone before the top's global route stopped.

The slice reached GDS in 63 minutes, its ECO stage was accepted, and the sign-off command
judged it in every mode at every corner in 21 minutes. Its verdict was FAIL: setup -0.331 ns
on 10 endpoints, two slew and one capacitance miss on the same nets, and the stale pending
rows of antenna and clock-pin slew, which both pass now. Hold, DRC, LVS, routing, antenna,
clocks, size, the command-gap goal, gate-level simulation, coverage and mutants pass.

The top's global route stopped at 14:13 on GRT-0267 in ``post_grt.tcl``, after the removal
of 15 rebuffer cells. The fix (commit 96b3e44: the changed nets are routed again before
repair) was pulled into the clone at 14:42, and the rest of the recipe was run in its order
from the top's global route, with the top's DRC part started at the GDS merge as the
Makefile now does (commit 20b37fc).

2. Stages
=========

Table 2-1 gives the end of each step (from the logs' dates) and its length.

.. table:: Table 2-1. Steps and times

   =======================================  ===========  ============  =========
   Step                                     End          Minutes       Threads
   =======================================  ===========  ============  =========
   slice synthesis to the tree              13:09        12            15
   slice global route with repair           13:20        10            8
   slice detailed route, antennas, final    14:00        40            8
   slice ECO stage and its check            14:16        17            8
   slice sign-off                           14:39        21            8
   top synthesis                            13:12        2             7
   top floorplan and placement              13:33        21            7
   top tree and its repair                  13:42        8             7
   top global route (stopped)               14:13        31            7
   =======================================  ===========  ============  =========

The machine ran these steps in a third to a half of run r29's times (Table 2-1 of that
record), at the same thread counts.

3. Slice
========

The slice's placement moved 463 read registers and scan mux gates beside the output pins of
its two SRAMs, and the tree split 168 wide leaves and took 12 delay buffers from the SRAM
clocks. Global routing left 696 overflows (run r29: 9), mostly on Metal4 and Metal2 in a
band at y = 1000 to 1100 um from x = 600 um to the sense SRAM's top edge, and its repair
read -0.309 ns. Detailed routing still ended with no violation, the three antenna rounds
found 248, 16 and 2 nets, and the flow's final report read +0.13 ns. The ECO stage added
hold buffers in scan shift and in the flow mode (fast hold from +0.017 to +0.061 ns), 12
cells in all with 23 nets rerouted, and a diode at the last antenna net, and its check
passed.

Table 3-1 compares sign-off with run r29.

.. table:: Table 3-1. Slice sign-off, runs r29 and r33

   ====================  ===============================  ===============================
   Figure                r29                              r33
   ====================  ===============================  ===============================
   setup, slow           -0.032 ns, 2 endpoints           -0.331 ns, 10 endpoints (frame
                                                          builder of phy 0)
   hold, fast            -0.023 ns, 3 endpoints           +0.061 ns
   slew, capacitance     none                             2 pins at 2.538 ns (2.507),
                                                          1 pin at 390.8 fF (300)
   clock-pin slew, typ   243.5 ps on 3 pins               84.7 ps
   antenna               3 nets (ratio up to 298.6)       none
   DRC, LVS, routing     clean                            clean
   IR drop               0.070%                           0.054% VDD, 0.061% VSS
   power                 51.7 mW                          53.9 mW
   cells                 68,728                           70,513 (planned 69,000, limit
                                                          103,500)
   die                   1350 x 1755 um                   1344.3 x 1747.6 um (goal passes)
   command gap           1 cycle                          0 cycles (goal passes)
   coverage              98.1%, 97.3%                     97.7%, 97.1%
   mutants               28 of 30, 20 of 20               28 of 30, 20 of 20
   gate-level sim        pass                             20 of 20
   ====================  ===============================  ===============================

The setup miss runs from ``slot_q[2]`` of the frame builder of phy 0 through three placement
buffers, each driving 270 to 541 fF, to ``stage_data_q``; the slew and capacitance misses are
on the same nets. The flow's final report and the ECO stage read that path at +0.131 ns on
the flow's own extraction. Sign-off extracts with the same rules but sets the cut
resistances itself and writes its slow corner with 1.12 times the capacitance (its SPEF's
C_UNIT line), so the flow's reading of the slow corner is optimistic on long nets. The ECO
stage repairs only hold and antennas, and saw the two slew and two capacitance misses in its
own reading without repairing them.

::

   FAIL  electrical   16 of 28 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_tx/g_phy[0].u_frame/_7488_/A1 2.538 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tx/g_phy[0].u_frame/place31766/X 390.8 fF (at most 300)
   OPEN  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.331 ns (at least 0), u_tx/g_phy[0].u_frame/slot_q[2]$_DFFE_PN0P_/Q
              to u_tx/g_phy[0].u_frame/stage_data_q[27]$_DFFE_PN0P_/D; 10 of 7581 endpoints miss, by 1.554 ns in all
   SIGNOFF FAIL ite_slice (not signed off): 25 passed; failed: antenna, clocks, electrical; open: slack

4. Top
======

The top's global route of the first attempt stopped at 14:13 in ``post_grt.tcl``:

::

   post_grt.tcl: 15 rebuffer cells in chains of three or more removed
   [ERROR GRT-0267] Net net47438 has disconnected segments.
   [WARNING EST-0165] Exception during parasitic update: GRT-0267.

Routing the changed nets again right after the removal (commit 96b3e44) stopped the same
way, since the error comes from the removal's own parasitic update. The top now keeps its
chains (commit cdc7f96; the slice still removes them). Pulling that commit at 15:17 also
brought the implementation mode's new scan_en constraint: its repair had spent the global
route's rounds at -2.76 ns on scan_en into the slices, whose view puts the slice's own
scan_en tree into a setup time of 4.6 ns, and sign-off times scan_en only in scan shift at
40 ns. Since the constraints changed, the flow rebuilt the top from synthesis. The top of
this record is therefore the flow of commit cdc7f96 on run r33's slice, with the RTL of
commit 873bf7f at both levels.

.. table:: Table 4-1. Top steps of the rebuilt top, 7 threads

   =======================================  ===========  ============
   Step                                     End          Minutes
   =======================================  ===========  ============
   synthesis, floorplan and placement       15:45        28
   tree and its repair                      15:56        11
   global route with repair                 16:21        24
   detailed route and two antenna rounds    16:59        36
   final report and GDS merge               17:12        13
   =======================================  ===========  ============

The tree put the slices' registers 0.52 to 0.59 ns ahead of the top's mean at the slow
corner and within 0.024 ns of it at the fast one, as the partition lead asks, with the top's
clk registers at a mean of 3.410 ns (slow) behind 13 delay buffers that keep clk in phase
with ring_clk at the slices. Global routing ended with no overflow (first attempt: 8).
In the implementation mode, the repair after the tree and at global route stopped at
-1.83 and -1.92 ns on ``u_slice_3/rst_n``: the power control's ``power[1]`` register is
clocked 1.35 ns after the top's mean, the slice leads by 0.57 ns, and the slice view's
recovery time at ``rst_n`` is 2.66 ns. Detailed routing ended with no violation, the two
antenna rounds left 4 nets, and the flow's final report read -1.65 ns (TNS -1,700 ns).

::

   round        0       1      2      3   4   (antenna 1)   (antenna 2)
   violations   27,145  3,828  2,639  30  0   8,850 ... 0   387 ... 0

5. Top sign-off
===============

The top's sign-off parts started at 17:12 on the same build: the rest at 8 threads,
routing with antenna and grid at 2 and then LVS at 1, power with the IR drop at 1, and DRC
at 3 from the GDS merge on. LVS was held from 17:27 to 17:32 until 16 GB were free, since a
trial beside the run had left 2 GB. Table 5-1 gives each check's verdict as far as the
parts had reported when this record was written (18:12). The rest part ended with FAIL
on clocks, with slack and levels open.

.. table:: Table 5-1. Top sign-off of run r33 by part

   ===========  ==========  =======  ==================================================================
   Check        Part        Verdict  Figure
   ===========  ==========  =======  ==================================================================
   design       rest        pass     14 of 14
   bench        rest        pass     14 of 14
   coverage     rest        pass     3 of 3
   mutants      rest        pass     2 of 2
   gatesim      rest        pass     20 of 20 (W-26 fixed; run r29 failed all 20)
   equiv, rtl   rest        pass     6 of 6 each
   structure    rest        pass     6 of 6
   crossings    rest        pass     24 of 24
   placement    rest        pass     3 of 3
   size         rest        pass     2 of 2 (run r29: open)
   parasitics   rest        pass     3 of 3
   corners      rest        pass     18 of 18
   electrical   rest        pass     37 of 37, no slew, capacitance or fanout miss
   slack        rest        open     func setup -0.447 ns at the slow corner, 35 of 12,111 endpoints
                                     (TNS -7.79 ns), phy inputs into the slices; hold -0.099 ns fast
                                     at ctx_a SRAM write data (5 endpoints); scan-shift setup
                                     -16.3 ns (4,380 endpoints) from scan_en
   routing      routing     pass     6 of 6, 0 of 100,746 nets open, no violation
   grid         routing     pass     9 of 9
   antenna      routing     open     4 nets (ratio up to 381.6 against 200); run r29: 1,190
   lvs          lvs         pass     11 of 11 (32 minutes); the part then stopped with an error of
                                     its record check, which found no figure to write
   power        power, ir   pass     335.5 mW at the workload (run r29: 327.2 mW)
   ir           power, ir   pass     VDD 0.915%, VSS 0.850%, VDD_SW 0.123% against 1.1%
   clocks       rest        fail     25 of 32: port skew 0.601 ns against 0.5 at the slow corner
                                     (isolate_phy[1] 0.60 ns after the mean, 49 of 345 port
                                     registers over; 0.527 ns in func_sw_off), clock-pin slew
                                     184.2 ps at typical on one pin (req_bcast_flags[7])
   sdc          rest        pass     39 of 39; constrained 33 of 33, exceptions 3 of 3
   macros       rest        pass     11 of 11
   goals        rest        pass     4 of 4: 4.00 cycles per I/O, command gap 0, die area
   levels       rest        open     the slice's run of r33 ended FAIL
   drc          drc         \-       no verdict: the part was stopped by the machine's memory
                                     limit at about 17:35 (see below)
   ===========  ==========  =======  ==================================================================

The scan-shift miss comes from the constraint change pulled into the run. With scan_en's
setup untimed in the implementation mode, nothing but the placement's fanout repair built
its network, a chain of 93 buffers, mostly buf_1, that takes 39.6 ns at the slow corner:

::

   fail setup/scan_shift/slow_1p08V_125C: -16.335 ns (at least 0), scan_en to
        u_core/u_resp_match/rec_data[245]$_DFF_PN0_/D; 4380 of 12252 endpoints miss

The exception is now limited to scan_en's paths into the slices' scan_en pins (commit
6b8be50), which the slice view makes unreachable at the functional rate, so the top's own
scan_en tree is timed and repaired as in run r29. The func setup miss is at the phy
inputs into the slices, whose registers the tree now clocks ahead of the top's mean at the
slow corner so that hold at those inputs holds at the fast one. The ECO stage of the top
(``make top-eco``), written beside this run, read on a copy of the routed top, with the
flow's extraction, func setup -0.427 to -0.356 ns, hold -0.066 to +0.060 ns at the fast
corner and no antenna net left; a whole run now runs it after the GDS merge.

6. Not run or not ended
=======================

- The top's DRC part has no verdict. The kernel's out-of-memory killer stopped its
  sign-off process (7.7 GB) at about 17:35, when LVS had been let go at 16 GB free and the
  top ECO trial (8.5 GB) ran beside the parts. Its two decks already started ran on to
  the end, the main rules in 19 minutes and the well rules in 47, and their reports hold no
  marker; the third deck never started, and the command gave no verdict, so DRC stays open.
  A closing run must keep the machine free of other jobs while the top is judged.
- Of the own checks, the routed-netlist simulations passed (four-state reset 25 of 25,
  scan shift 32 of 32, power-off 14 of 14), flat timing failed (func setup -0.578 ns, hold
  -0.034 ns slow and -0.066 ns fast, scan shift setup -14.68 ns from the scan_en chain and
  hold -0.185 ns fast, every driver with full parasitics), and the slice's current density
  passed (at most 13.1% of the limit, on Metal1). The top's current density, the slice
  utilization, the summed IR drop, the clock report and the stricter antenna deck had not
  ended when this record was written.
- The top's first global route and the commits pulled into the clone are described in
  section 4; the slice's results belong to commit 873bf7f alone.

The pictures ``pictures/ite_slice_final.png`` (the slice's ECO variant) and
``pictures/ite_top_final.png`` (the top's flow result) were drawn by
``scripts/layout_picture.py`` from run r33's GDS files.
