.. ---------------------------------------------------------------------------
.. r12_slice_route.rst : slice of the current RTL routed and judged
.. ---------------------------------------------------------------------------

===================================================
Run r12: slice of the current RTL routed and judged
===================================================

1. Result
=========

The slice of the RTL of run r09 (variant ``base``, unchanged since) was routed to GDS on the
1360 x 1768 um outline, its views were written one corner a session from the routed
database, and the sign-off command judged it in every mode at every corner. Detailed routing
ended clean. Section 4 gives the sign-off verdicts.

2. Routing
==========

Global routing with repair ended as in run r11: 116 overflows after ten rounds, setup
-0.877 ns on 38 endpoints with global-route parasitics, hold +0.061 ns. Antenna repair after
global routing then rerouted the diodes' nets through that overflow and had not ended after
45 minutes, in two attempts; it was stopped, and antennas are now repaired after detailed
routing, in at most two rounds.

.. table:: Table 2-1. Slice detailed routing

   ===============================  =====================================================
   Step                             Figure
   ===============================  =====================================================
   detailed routing                 30,149 violations after the first round, 0 after
                                    the seventh
   antenna repair, round 1          288 antenna violations, 378 diodes, 0 violations
                                    after four rounds of the incremental route
   antenna repair, round 2          21 antenna violations, 58 diodes, 0 violations
                                    after four rounds
   left                             3 nets and 3 pins over the antenna ratio; 81
                                    minutes in all at eight threads
   ===============================  =====================================================

3. Own checks
=============

.. table:: Table 3-1. Own checks on the routed slice

   ==================  ==============================================================  =======
   Script              Figure                                                          Verdict
   ==================  ==============================================================  =======
   slice utilization   51.80% (1,129,426 um2 of cells and 99,978 um2 of SRAM over a    fail
                       core of 1350.24 x 1757.70 um, fill left out; band 52 to 54%)
   clock report        clk: 6,358 sinks, 3.357 to 4.196 ns (mean 3.716); ring_clk:     \-
                       451 sinks, 2.333 to 3.277 ns
   ==================  ==============================================================  =======

At 53% this slice would need a die of 1343.5 x 1746.5 um (core 1333.9 x 1739.0 um), 1:1.3.

4. Sign-off
===========

``signoff run signoff/ite_slice.toml`` judged variant ``base`` in func, scan_shift and mbist
at the slow, typical and fast corners. Table 4-1 gives the verdicts that the run had reached
when this record was written; the DRC deck was still running, and the checks after it
(levels, goals, faults and the record) had not been reached.

.. table:: Table 4-1. Slice sign-off verdicts

   ===========  =======  ==========================================================================
   Check        Verdict  Figure
   ===========  =======  ==========================================================================
   size         open     67,435 cells against 48,000 (buffers and ties aside)
   structure    pass     6 of 6
   placement    pass     3 of 3
   rtl          pass     every item but the pending row, which is now removed
   grid         pass     7 of 7
   crossings    pass     23 of 23
   coverage     pass     3 of 3
   equiv        pass     6 of 6
   bench        pass     14 of 14
   lvs          pass     clean; the SRAMs are the kit's black boxes
   parasitics   pass     3 of 3
   corners      pass     15 of 15
   macros       pass     11 of 11
   routing      pass     6 of 6
   sdc          pass     30 of 30
   exceptions   pass     3 of 3
   power        pass     4 of 4
   ir           pass     worst drop 0.05% on VDD and 0.06% on VSS, static, over the TopMetal1 pins
   slack        open     setup -3.501 ns in func and mbist (430 of 7,149 endpoints, TNS -234 ns);
                         hold -0.027 ns fast; scan_shift hold -1.09 ns slow at the ring status
                         synchronizer; output hold -0.033 ns on ``ret_freed_mask``
   electrical   open     154 pins over slew (worst 4.3 ns), 95 over capacitance, one clock buffer
                         with a fanout of 16
   clocks       open     clock-pin slew 611 ps at typical against 150 ps on 57 gated-clock pins
   antenna      fail     3 nets over the ratio (219 to 309 against 200); row added
   mutants      pass     2 of 2
   gatesim      open     every run fails from the seed 2, seed 3 and all-ones starts on the top
                         RTL's request-sender assertion (weakness W-14)
   ===========  =======  ==========================================================================

The worst setup path runs from a slot's beat register through the connection manager's pick
into the frame builder. Two cells on it drive long routed nets unbuffered: a nand3_1 with
157 fF (2.1 ns slew, 1.7 ns) and a nand4_1 with 178 fF (3.2 ns slew, 2.6 ns). Global-route
parasitics had read -0.877 ns on the same design, and no repair runs after detailed routing,
so the next step is an ECO stage on the routed database (slew and capacitance repair, then
setup repair) before the RTL is touched again.
