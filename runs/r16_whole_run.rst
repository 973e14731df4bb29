.. ---------------------------------------------------------------------------
.. r16_whole_run.rst : both levels from a clean clone to GDS and sign-off
.. ---------------------------------------------------------------------------

=====================================================
Run r16: both levels from a clean clone to sign-off
=====================================================

1. Result
=========

``make signoff`` was started on a clean clone of commit 51e3e08, at 11 threads, with an
empty build folder. Both levels were built from it to GDS, and the sign-off command judged
the slice in every mode at every corner, to the end. The top's sign-off run had not ended
when this record was written (section 4). The RTL of this run is frozen (section 6).

The run was not one unbroken ``make signoff``. Once the slice had its tree, the recipe of
the next commit (8fe5640) took over, which places and routes the top on the slice's
tree-stage views while the slice routes: the first ``make signoff`` was stopped while the
slice routed (the slice's own make went on), the clone was brought to 8fe5640, whose only
changes are the Makefile's recipe and the top's GDS variable, and that recipe's steps were
then run in its order by a script: ``slice-early-views``, ``top-route`` at 8 threads beside
the slice's routing, the slice's sign-off at 4 threads once the slice was routed, then
``top-final``, then the top's sign-off at 11 threads. Global placement of the top ran
beside the slice's detailed routing and two other jobs, so its times are long.

2. Slice
========

The slice of the current slice RTL was built at 11 threads on an outline 2.2% smaller than
in run r12 (die 1350 x 1755 um, growth allowance 34%, the figure run r12 measured). Global
placement took 15 minutes, the tree 4, global routing with repair 49 (repair alone 37, ended
at -1.552 ns on 44 endpoints with global-route parasitics, 2 overflows), and detailed
routing 79 minutes, eleven rounds to 0 violations with two antenna rounds (342 and 22
diodes) after it. The flow's final report read -3.36 ns and TNS -435 ns.

.. table:: Table 2-1. Slice sign-off, every mode at every corner

   ===========  =======  ==========================================================================
   Check        Verdict  Figure
   ===========  =======  ==========================================================================
   design       pass     14 of 14
   structure    pass     6 of 6
   crossings    pass     23 of 23
   equiv        pass     6 of 6
   rtl          pass     6 of 6
   lvs          pass     11 of 11, the SRAMs black boxes
   drc          pass     the kit's main rules, no marker; extra rule tables not run
   antenna      pass     no net over the ratio
   grid         pass     7 of 7
   placement    pass     3 of 3
   parasitics   pass     3 of 3
   corners      pass     15 of 15
   routing      pass     6 of 6
   macros       pass     11 of 11
   power        pass     4 of 4
   ir           pass     worst static drop 1.15 mV on VDD, 0.66 mV on VSS
   sdc          pass     30 of 30
   coverage     pass     3 of 3
   bench        pass     14 of 14
   size         open     67,435 cells against 48,000
   slack        open     setup -4.153 ns in func and mbist (464 of 7,149 endpoints, TNS -321 ns);
                         hold -0.059 ns fast; scan_shift hold -0.954 ns slow at the ring status
                         synchronizer
   electrical   open     150 pins over slew (worst 4.58 ns), 76 over capacitance (worst 491 fF)
   ===========  =======  ==========================================================================

The worst setup paths are those of run r12: a slot's beat register through the connection
manager's pick into the frame builder, over nets of 380 um driven by X1 cells, which no
repair buffered. Own utilization 52.58% (band 52 to 54%, pass); the 53% outline of this slice
is die 1344.2 x 1747.4 um (core 1334.6 x 1739.9 um).

Sign-off also found: gatesim fails every run from the seed 2, seed 3 and all-ones starts
(weakness W-14, fixed after this run); the clock-pin slew is 440 ps at typical against 150 ps
on 80 pins of the slots' gated beat registers; mutants pass (3 survivors and 1 control); the
command gap goal misses (1 cycle, W-8); the antenna and DRC rows of the pending list no
longer had a miss under them, and the record check found no row in ``runs/signoff.csv``,
since the run was made without ``--record``. Global routing, detailed routing and the
sign-off run took 49, 79 and 73 minutes.

3. Top
======

The top of the current RTL at that commit (both rounds of cuts of run r15) was placed and
routed on the slice's tree-stage views (die 5550 x 4061 um, L-shaped, from the slice's size),
at 8 threads. Global placement took 35 minutes (-2.33 ns in its timing-driven pass), the
tree 11 and global routing 26, which ended with 3,325 overflows, again over the east SRAM
of each pair. Detailed routing stopped after its set three rounds with 31,214, 4,588 and
3,146 violations (32 minutes). No antenna repair runs at the top.

After the tree the flow read -9.06 ns and a TNS of -2,494 ns. The tree balanced the top's
registers against the slices' insertion delay from the views (about 3 ns inside the slice)
with chains of up to ten delay buffers behind each clock gate: top registers reach 6.77 ns of
latency and the setup skew is 3.97 ns. This, not logic depth, leads the top's timing now;
the placed register paths of the same RTL read -1.16 ns at worst (run r17).

The flow's final report then stopped (PSM-0069): the VDDARRAY! bars of the SRAMs ``u_sas``
and ``u_attr`` met no VDD strap. The turned SRAMs' Metal4 bars are 73 um long, and the core
grid's TopMetal1 straps stand 100 um apart with VDD and VSS 50 um apart, so on this outline
those two SRAMs lay between VDD straps; on run r13's outline they did not. The GDS was
streamed from ``6_final.odb`` with the flow's ``do-gds`` step so that the sign-off command
could judge everything else, and the grid was fixed after the run (TopMetal1 straps of the
SRAMs' own, 30 um apart; ``check_power_grid`` passes VDD, VSS and VDD_SW on the floorplan
of r16's outline, where it fails on r16's grid).

4. Top sign-off
===============

The top's sign-off run started at 11 threads once the slice's run had ended and the GDS was
streamed. When this record was last written it had judged: design pass, structure pass,
equivalence pass, bench pass, coverage pass, RTL match pass (the routed top matches the
frozen RTL; the pending row of the older top had nothing left under it), size open (74,421
cells against 39,000), gatesim open (every run from the seed 3 and all-ones starts fails
at cycle 0 on the bench's ring monitor, W-14, fixed after the run), mutants open (24 of 30
with the bench of this run; 27 of 30 with the bench after it, run r19) and crossings pass
(24 of 24). The other checks had not reported; ``signoff/pending`` says which.

5. Own checks
=============

Run on the routed netlists and parasitics of both levels of this run:

::

   slice utilization       52.58% (band 52 to 54%)                        pass
   reset-X                 25 of 25                                        pass
   scan shift              32 of 32, every chain as long as the RTL's      pass
   power-off               14 of 14                                        pass
   flat timing, slow       func setup -7.73 ns (TNS -2,436), hold -5.39 ns fail
   flat timing, fast       func hold -2.47 ns                              fail
   clock report, slice     clk 3.427 to 4.277 ns (skew 0.849), ring_clk 2.548 to 3.638 ns
   clock report, top       clk 2.233 to 6.575 ns (skew 4.342), ring_clk 2.233 to 5.266 ns

Flat timing also fails because 4,931 drivers lack full parasitics (first of all the tree's
load cells, whose outputs drive no net). Current density and the summed IR drop need the
top's sign-off run, which had not ended.

6. RTL freeze and outlines
==========================

The RTL of this run (commit 51e3e08) is frozen; the changes after it are listed in this
folder's README. The 53% outline of the slice is die 1344.2 x 1747.4 um (core 1334.6 x
1739.9 um, 1 to 1.3), and the top's die that follows from it is an L of 5526.8 x 4047 um,
18.34 mm2 (the specification's section 7.1). This run's own top die is 5550 x 4061 um,
18.48 mm2.
