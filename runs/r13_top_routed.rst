.. ---------------------------------------------------------------------------
.. r13_top_routed.rst : top on turned SRAM pairs, routed to GDS and judged
.. ---------------------------------------------------------------------------

===========================================================
Run r13: top on turned SRAM pairs, routed to GDS and judged
===========================================================

1. Result
=========

The top (variant ``fp2``) was synthesized from the RTL of the last commit before the top RTL
cuts of run r15, placed on a new floorplan, routed and written to GDS with the routed slice
of run r12 merged, and judged by the sign-off command in every mode at every corner. It is
the first top that reached GDS. Its routing is not clean: the detailed router was stopped
after its third round with 3,123 violations, and no antenna repair ran. Section 5 gives the
sign-off verdicts.

2. Floorplan
============

The four SRAMs stand turned a quarter, in facing pairs at the north edge of the west arm
(SAS addresses with attributes, then context A with context B), each pair's pin edges facing
a 140 um channel that opens south. Host pins stand on every eighth track of the notch edge.
Table 2-1 compares global routing with run r10, whose SRAMs were stacked unturned in the
middle of the arm.

.. table:: Table 2-1. Top global routing

   ========================  ==========================  ==========================
   Figure                    r10 (stacked)               r13 (turned pairs)
   ========================  ==========================  ==========================
   rounds                    5                           15
   overflow, total           21,423                      2,993
   overflow, horizontal      9,829                       2,670
   overflow, vertical        11,594                      323
   grid cells with no track  most of the SRAM stack      1,623 overflows, over the
                                                         east macro of each pair
   ========================  ==========================  ==========================

The remaining overflow lies over the east macro of each pair (x = 1.70 to 1.87 mm and 2.30 to
2.44 mm, y = 3.3 to 4.07 mm). The channel's nets, about 360 a pair, head east toward the
central logic over that macro, where no track is free, instead of leaving through the channel's
south mouth. A try with 240 um channels open at both ends failed legalization (run r14).

3. Timing before routing
========================

.. table:: Table 3-1. Top timing at the slow corner, flow mode

   ==============================  ===========================================================
   Stage                           Figure
   ==============================  ===========================================================
   placed (OpenSTA, placement      WNS -3.62 ns, TNS -2262 ns; worst from the arbiter's drain
   parasitics, ideal clocks)       pick into the dispatch's pending-free table, then the
                                   completion unit's hold into its item selection
   after the tree and repair       WNS -4.007 ns at a completion FIFO entry clock-gate enable;
                                   hold -0.475 ns at u_slice_3/phy_tx_ready[0] after 1,997
                                   hold buffers
   ==============================  ===========================================================

The clock gates are clocked 0.4 to 0.8 ns before the registers that they gate (gate clock
pins at 4.9 to 5.4 ns, registers at about 5.7 ns). The worst enable path itself runs about
9.6 ns of logic and wire from the response matcher's record register, through a chain of
eight nand3 stages and long-wire buffers, into the completion unit. Run r10's reading, that
the gates lose their whole subtree's depth, was wrong. The register tree starts with a chain
of 28 delay buffers (3.5 ns) that balances the top's registers against the slices' internal
insertion, so top registers see about 5.5 ns of insertion.

4. Routing and finishing
========================

Antenna repair after global routing rerouted the diodes' nets through the overflow and had not
ended after 25 minutes; it was stopped, and the top now has no antenna repair. Detailed
routing ran three rounds in 28 minutes at ten threads: 30,826, 4,317 and 3,123 violations.
1,076 nets were left over the antenna ratio. The final report stopped on the system
obstructions that mark the L-shaped die's notch (``ODB-1111``), and a hook now keeps them.

Table 4-1 gives the project's own checks on the routed top.

.. table:: Table 4-1. Own checks on the routed top

   ==============  ============================================================================
   Script          Figure
   ==============  ============================================================================
   clock report    clk: 9,583 sinks (registers, SRAMs and slice pins), 2.245 to 6.495 ns
                   (mean 6.137); ring_clk: 451 sinks, 2.245 to 5.240 ns
   flat timing     both routed netlists with their SPEF, four slices: setup -6.54 ns (func,
                   slow), -5.48 ns (func_sw_off); hold -5.40 ns slow and -2.52 ns fast in every
                   mode; 4,993 drivers without parasitics, most of them the tree's load cells;
                   fail
   reset-X         routed top and slice netlists, four-state: 25 passed, 0 failed
   scan shift      routed netlists: 32 passed, 0 failed; chains of 9,558 and 432 registers in
                   the top, 6,340 and 436 in each slice, as long as the RTL's
   power-off       routed netlists, slices 2 and 3 forced unknown: 14 passed, 0 failed
   ==============  ============================================================================

The simulation checks read the RTL of the commit that the top was built from, since the
current top RTL holds the cuts of run r15. Current density and the summed IR drop need the
whole sign-off runs' figures and were not run.

5. Sign-off
===========

``signoff run signoff/ite_top.toml -D variant=fp2 -D views=build/views_final`` judged the
routed top with the views of the routed slice of run r12, in func, func_sw_off, scan_shift
and mbist at every corner. Table 5-1 gives the verdicts that the run had reached when this
record was written; timing, power, DRC, LVS and the checks after them were still running and
were stopped with the session.

.. table:: Table 5-1. Top sign-off verdicts

   ===========  =======  ==========================================================================
   Check        Verdict  Figure
   ===========  =======  ==========================================================================
   size         open     74,654 cells against 39,000 (buffers and ties aside, slices not counted)
   equiv        pass     every item but the pending row, which is now removed
   structure    pass     every item but the pending row, which is now removed
   bench        pass     14 of 14
   coverage     pass     3 of 3
   antenna      open     1,076 nets over the ratio (worst 404 against 200); the slice's inputs
                         carry no gate area in its abstract and were not checked
   gatesim      open     every run fails at cycle 0 from the all-ones start: ring output valid in
                         ring reset
   crossings    pass     every item but the pending row, which is now removed
   placement    pass     every item but the pending row, which is now removed
   rtl          open     4,322 of 9,978 registers differ from the RTL, which holds the cuts of run
                         r15 that this top does not carry
   ===========  =======  ==========================================================================
