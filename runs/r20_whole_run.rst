.. ---------------------------------------------------------------------------
.. r20_whole_run.rst : make signoff from a clean clone, unbroken
.. ---------------------------------------------------------------------------

=====================================================
Run r20: make signoff from a clean clone, unbroken
=====================================================

1. Result
=========

``make signoff`` was started once on a clean clone of commit 3de9f93 (the frozen RTL with
the changes of Table 2 in this folder's README up to 8e3323c, the top grid of c5a328e and
the recipe of 3de9f93) with an empty build folder, and ran unbroken: the slice to its tree
at 15 threads (23 minutes), then the top placed and routed at 7 threads on the slice's
tree-stage views beside the slice's routing at 8 threads, the slice's sign-off at 8
threads beside the top's last stage, and the top's sign-off at 15 threads. Both levels
reached GDS, the top with the routed slices merged, and the sign-off command judged the
slice in every mode at every corner to the end. The top's sign-off run had not ended when
this record was written (section 4), and the run was stopped there. The own checks that the
recipe runs after it were run beside it from the same build (section 5).

2. Slice
========

The slice was built from the same RTL and flow as in run r16 and came out the same: global
routing with repair ended at -1.68 ns on global-route parasitics (repair 34 minutes), with 2
overflows, detailed routing took 86 minutes at 8 threads to 0 violations, antenna repair
left none, and the flow's final report read -3.36 ns and TNS -435 ns. Synthesis to the
tree took 23 minutes at 15 threads, global routing 49 minutes.

.. table:: Table 2-1. Slice sign-off, every mode at every corner (42 minutes at 8 threads)

   ===========  =======  ==========================================================================
   Check        Verdict  Figure
   ===========  =======  ==========================================================================
   design       pass     14 of 14
   bench        pass     14 of 14, 4000 cycles for 1000 I/Os
   coverage     pass     lines 98.0%, branches 97.2%
   mutants      pass     28 of 30 (93%), control 20 of 20
   gatesim      pass     20 of 20, every start, synthesized and routed netlists
   structure    pass     6 of 6
   crossings    pass     23 of 23
   equiv        pass     6 of 6
   rtl          pass     6 of 6
   placement    pass     3 of 3, utilization 52.58%
   macros       pass     11 of 11
   grid         pass     7 of 7
   routing      pass     6 of 6
   antenna      pass     no net over the ratio
   power        pass     54.1 mW at the workload
   ir           pass     1.15 mV on VDD (0.096%), 0.66 mV on VSS
   drc          pass     the kit's main rules, no marker; extra rule tables not run
   lvs          pass     11 of 11, the SRAMs black boxes
   corners      pass     15 of 15
   parasitics   pass     3 of 3
   sdc          pass     30 of 30
   constrained  pass     26 of 26
   exceptions   pass     3 of 3
   size         open     67,435 cells against 48,000
   slack        open     setup -4.153 ns in func and mbist (464 of 7,149 endpoints, TNS -321 ns);
                         hold -0.059 ns fast; scan_shift hold -0.954 ns slow at the ring status
                         synchronizer
   clocks       open     clock-pin slew 440 ps at typical against 150 ps on 80 gated pins
   electrical   open     150 pins over slew (worst 4.58 ns), 76 over capacitance (worst 491 fF)
   goals        open     command gap 1 cycle against 0 (W-8)
   record       fail     the pending row for the record had nothing under it any more
   ===========  =======  ==========================================================================

The verdict is FAIL only because of the stale record row, removed after the run; every
other miss was on the pending list. Gate-level simulation, open in run r16, passes.

3. Top
======

The top of the RTL at that commit was placed and routed on the slice's tree-stage views
(die 5550 x 4061 um, L-shaped) at 7 threads: synthesis and floorplan 9 minutes, global
placement 30 (-2.46 ns in its timing-driven pass), the tree 14, global routing 30, which
ended with 5,766 overflows, and detailed routing 41 minutes, which stopped after its set
three rounds with 36,622, 4,369 and 3,163 violations. After the tree and its repair the
flow read -4.20 ns (TNS -19,187 ns, the slices' free scan enable first) and hold -0.49 ns
with 2,289 hold buffers, at a setup skew of 4.12 ns: the tree still balanced the top's
registers against the slices' view latency with delay-buffer chains.
The final report ran to its end this time, its grid check included (the fix of c5a328e),
and read -3.74 ns, TNS -15,471 ns and hold -0.67 ns. The GDS was merged with the routed
slice at 08:18, 3 hours 22 minutes after the start.

4. Top sign-off
===============

The top's sign-off run started at 15 threads once the slice's run had ended. When this
record was written it had run for 1 hour 55 minutes and judged:

.. table:: Table 4-1. Top sign-off, checks reported so far

   ===========  =======  ==========================================================================
   Check        Verdict  Figure
   ===========  =======  ==========================================================================
   design       pass     14 of 14
   structure    pass     6 of 6
   equiv        pass     6 of 6
   bench        pass     14 of 14
   coverage     pass     3 of 3
   rtl          pass     6 of 6, the routed top matches the RTL of the run
   placement    pass     3 of 3
   mutants      pass     2 of 2, on the RTL of the run
   crossings    pass     24 of 24
   gatesim      pass     20 of 20 (the pending row from run r16 had nothing under it)
   power        pass     4 of 4 (the same)
   corners      pass     18 of 18 (the same)
   parasitics   pass     3 of 3 (the same)
   grid         pass     9 of 9, VDD, VDD_SW and VSS (the same)
   size         open     75,071 cells against 39,000
   macros       open     the slice LEF of the top's flow, written at the slice's tree stage, differs
                         from the routed slice's in its obstructions on Metal1 to Metal5 and one
                         more item
   lvs          open     646 shorts, VDD with VSS among them, from the routing violations
   antenna      open     1,375 nets over the ratio, worst 463 against 200 (no repair at the top)
   electrical   open     224 pins over slew (worst 5.15 ns at the SRAMs' BIST data inputs), 94
                         over capacitance (hold buffers, worst 597 fF), 31 over fanout (clock-gate
                         roots driving 32), slow corner
   slack        open     setup -2.462 ns in func, func_sw_off and mbist (806 of 12,153 endpoints,
                         TNS -308.5 ns) from the freed-slot masks to the allocator's free flag;
                         hold -0.653 ns slow, -0.417 ns fast at the attribute SRAM's data input;
                         scan shift hold -1.941 ns at the ring address synchronizer
   ===========  =======  ==========================================================================

The DRC decks (the well tables still in their connectivity setup after 50 minutes, where
the slice's took 13), IR drop, routing, clocks, sdc,
constrained, exceptions, levels, goals and record had not reported. The setup path of the
sign-off run is the one that the fourth round of cuts took out of the RTL after this run
(run r21). The sign-off command read the top 1.3 ns better than the flow's final report.

5. Own checks
=============

Run from the same build beside the top's sign-off, since the recipe runs them after it:

::

   slice utilization       52.58% (band 52 to 54%)                        pass
   flat timing, slow       func setup -5.86 ns (TNS -2,273), hold -5.56 ns fail
   flat timing, fast       func hold -2.56 ns                              fail
   clock report, slice     clk 3.427 to 4.277 ns (skew 0.849), ring_clk 2.548 to 3.638 ns
   clock report, top       clk 2.174 to 6.911 ns (skew 4.737), ring_clk 2.174 to 5.198 ns

Flat timing also fails because 5,114 drivers lack full parasitics (the tree's load cells,
whose outputs drive no net, first of all). The four-state reset, scan shift and power-off
simulations of the routed netlists had not ended (the reset simulation ran for over 25
minutes), and current density and the summed IR drop need the top's sign-off run.

6. Times
========

Slice to its tree 23 minutes at 15 threads; global routing 49 and detailed routing 86 at 8
threads; the slice's sign-off 42 minutes at 8 threads; the top to GDS 2 hours 55 minutes at
7 threads beside the slice; the top's sign-off over 1 hour 45 minutes at 15 threads, most
of it in single-threaded DRC, LVS extraction and the command's own reading of the routed
shapes. A whole run with the top's sign-off to its end takes over six hours.
