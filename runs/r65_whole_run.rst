.. ---------------------------------------------------------------------------
.. r65_whole_run.rst : whole run of commit 083f92a
.. ---------------------------------------------------------------------------

=====================================================================
Run r65: whole run of commit 083f92a
=====================================================================

1. Result
=========

Run r65 laid out both levels from an empty build, on a new machine, with the steps and
thread counts of ``make signoff``, from 22:12. The slice was built from a clone of commit
4f8dca6, whose slice RTL and flow are those of commit 083f92a, and the top from commit
083f92a, which mends the kept tables' reset race at the ring's hand-off (design review,
W-48) and splits the completion unit's group search (W-40). The top's ECO stage ran from
commit f622380, whose setup repair may also swap pins and clone gates. The slice's
sign-off run read commit f622380, and the top's commit 7633323, whose testbench holds the
extended table_reset check.

- The slice came out of its flow and ECO stage with run r64's figures and passed sign-off
  (SIGNOFF PASS, 28 checks).
- The top routed with no overflow and no router violation. Its ECO stage ended at func
  setup -0.280 ns and hold +0.047 ns, and its clocks still miss the ring_clk port skew
  limit on the ring node's output registers (W-49). The top of this RTL is therefore not
  signed off. Section 5 gives its sign-off run.

.. table:: Table 1. Times of run r65

   ======================================  =====  =====
   Step                                    Start  End
   ======================================  =====  =====
   slice pins                              22:12  22:17
   top synthesis and floorplan             22:18  22:24
   slice placement, tree, early views      22:17  22:25
   top placement                           22:26  22:53
   top tree                                22:53  23:10
   top global route and repair             23:10  23:46
   top detailed route                      23:46  00:34
   slice routing, ECO stage, views         22:25  00:33
   slice sign-off                          00:39  01:54
   top final report and GDS merge          00:39  00:43
   top ECO stage, two rounds               00:43  02:07
   top sign-off, one whole run             02:10  03:50
   ======================================  =====  =====

The top's first placement call started at 22:25, before the slice's early views had all
been written, and stopped on the missing fast view. It was started again at 22:26 on the
complete views, whose LEF equals the pin views that the floorplan used.

2. The slice
============

The slice's flow repeated run r64: global route with no overflow, detailed route with no
violation, an ECO stage kept at func setup -0.171 to +0.061 ns at the slow corner and hold
+0.036 to +0.062 ns at the fast corner, and a routed LEF equal to the tree-stage LEF that
the top was built on. Its sign-off run passed (SIGNOFF PASS, 28 checks): setup +0.061 ns,
power 54.65 mW, IR drop 0.052%, DRC and LVS clean, gatesim 24 of 24, coverage 98.74% of
lines and 98.24% of branches, mutants 28 of 30 and control 19 of 20. Its utilization is
55.75% (own check band 52 to 54%). The run read the testbench of commit 2aa7b37. That of
commit 3786f66 changes only the top's table_reset check, which the slice's run executes
through the top's port_bounds run, and the slice was not judged again on it.

3. The top's flow
=================

Synthesis gave 101,942 cells and 11,109 flip-flops without the SRAMs and slices. Table 2
follows func setup at the slow corner through the stages, beside runs r64 and r63 on the
same floorplan.

.. table:: Table 2. Func setup of the top, slow corner

   =====================================  ======================  ==============  ==============
   Stage                                  Run r65                 Run r64         Run r63 (trial)
   =====================================  ======================  ==============  ==============
   after the tree's repair (flow)         -1.833 ns, 570          -1.919 ns, 487  -0.963 ns, 406
                                          endpoints, -211.6 ns
   global route, after repair (flow)      -1.124 ns, 642          -1.325 ns, 431  -0.849 ns, 372
                                          endpoints, -208.3 ns;
                                          no overflow
   detailed route                         0 violations            0 violations    0 violations
   sign-off's extraction, routed top      -0.658 ns, -8.01 ns;    -1.170 ns       -0.392 ns
                                          hold -0.066 ns
   ECO round 1 (kept)                     -0.280 ns; hold         -0.981 ns       -0.101 ns
                                          +0.047 ns
   ECO round 2                            -0.281 ns (not kept)    -0.915 ns       -0.046 ns
   =====================================  ======================  ==============  ==============

No path through the completion unit's group search is left under zero. On the routed top
after the ECO stage, the endpoints under zero are:

- the arbiter's ``inbound_start[7]`` from ``phy_rx_sof[7]`` (-0.280 ns): the input passes
  a top-level gate at the phy ports and then 0.69 pF of wire with no repeater, 1.03 ns of
  delay, to the arbiter;
- the request sender's ``lane_pending`` and ``request_wait`` (down to -0.131 ns), behind
  its 256-to-1 look-up of the pending mask;
- four of the allocator's pending bits (-0.03 ns) and the retry clock gate's enable.

In both ECO rounds the setup repair touched the long input wire first. A net that repair
changes is timed on its placement estimate until the round's new extraction, which read
that wire at -1.165 ns, so the repair spent its passes there. The round's extraction then
read the wire as before. The sizing, swaps and buffers of round 1 brought the rest to the
figures above; round 2 changed nothing that its extraction could see.

4. The top's clocks
===================

The project's clock report on the routed top after the ECO stage, on that stage's
extraction at the slow corner, puts the top's ring_clk registers at a mean of 4.159 ns and
the ring node's 18 output registers at 4.539 to 4.986 ns. They capture the slices' ring
outputs for the ring output port, and the placer set them mid-die at (2804, 1879) um,
beside those outputs and 2.9 mm from the ring_clk tree's level-4 buffer at (959, 2877) um.
Their leaf comes through two wire repeaters, here with the early arrivals of the routed top
before the ECO stage on the flow's extraction (ns):

::

   clkbuf_4_10_0_ring_clk/X  4.113
   wire60543/X               4.350
   wire60542/X               4.792
   clkbuf_leaf_90_ring_clk/X 5.105
   u_top_ring/out_data[7]    5.107

The flow keeps these registers on the tree, later than the mean, because at the mean they
missed hold from slice 1's ring outputs and into the ring output port (run r36). The limit
of 0.6 ns is then met or missed by the placement alone (design review, W-49).

5. The top's sign-off
=====================

One whole sign-off run judged the top after its ECO stage, from 02:10 to 03:50, beside the
simulation checks on one thread. It ended SIGNOFF OPEN: 27 checks passed and the two that
failed are on the pending list.

::

   OPEN  slack        78 of 81 items passed
         fail setup/func/slow_1p08V_125C: -0.28027 ns (at least 0), phy_rx_sof[7] to
         u_core/u_arbiter/inbound_start[7]$_DFF_PN0_/D; 10 of 13070 endpoints miss,
         by 0.6819 ns in all (also func_sw_off and mbist)
   OPEN  clocks       29 of 32 items passed
         fail port_skew/func/slow_1p08V_125C/ring_clk: 0.82672 ns (at most 0.6),
         u_top_ring/out_data[4]$_DFF_PN0_/CLK at 4.986, mean 4.159; 12 of 347 port
         registers over (also func_sw_off and mbist)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF OPEN ite_top (not signed off): 27 passed; open: slack, clocks

Every hold item passes (+0.047 ns at the fast corner). Bench 16 of 16, coverage 98.86% of
lines and 98.19% of branches, mutants 28 of 30 and control 18 of 20 (survivors as in the
design review's Table 3-2), equivalence, structure, crossings 24 of 24, electrical 37 of
37, power 347.12 mW and IR drop 0.910% pass. The figures are in ``signoff.csv``.

6. Own checks and pictures
==========================

The simulation checks on both routed netlists (``make checks``) passed: reset 25 of 25,
scan shift 32 of 32, power-off 14 of 14. Of the own layout checks, flat timing failed:
func setup -0.100 ns at the slow corner, the recovery of ``u_power_ctrl/reset_hold[0]``,
which the tree clocks 1.1 ns early, from the core reset's release through a chain of
single-drive buffers, and hold -0.101 ns at the fast corner on the removal at the reset
synchronizers of slices 2 and 3 from that register. The clock report ran and gives the
arrivals of section 4, and the slice utilization read 55.75% (FAIL, band 52 to 54%).
Current density, the summed IR drop and the stricter antenna deck were not run.

``pictures/ite_top_r65.png`` is the top after its ECO stage and ``pictures/ite_slice_r65.png``
the slice after its ECO stage, drawn by ``scripts/layout_picture.py`` from their GDS.
