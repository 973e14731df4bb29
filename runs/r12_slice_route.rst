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
