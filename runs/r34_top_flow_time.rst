.. ---------------------------------------------------------------------------
.. r34_top_flow_time.rst : where the top's flow time goes, and its cuts
.. ---------------------------------------------------------------------------

=====================================================================
Run r34: time of the top's flow, measured on run r33's databases
=====================================================================

1. Result
=========

The whole run r33 (commit 873bf7f) was followed step by step from the logs of its top flow,
and the cuts below were tried on copies of its databases at four threads, one at a time,
beside it. Run r33 took its top from synthesis to global route in 63.5 minutes at seven
threads (run r29: about 127 minutes for the same steps), and then stopped in
``post_grt.tcl``:

::

   post_grt.tcl: 15 rebuffer cells in chains of three or more removed
   [ERROR GRT-0267] Net net47438 has disconnected segments.
   [WARNING EST-0165] Exception during parasitic update: GRT-0267.

So run r33 has no detailed route, final report or GDS merge of the top, and those three
steps were not measured here. Four cuts are in the branch: the metrics reports off at every
stage of the top, the final report without the flow's own drop analysis, routability rounds
that end at a weighted congestion of 1.15, and the top's synthesis and floorplan started on
views of the slice whose pins are placed. Up to global route they take about 14 minutes
off run r33's top: 5.5 minutes from the earlier start, about 5 from the reports and 4 in
global placement (measured at four threads against seven). The global route of the new
placement also ran 9.5 minutes shorter, most of it in timing repair, whose length follows
the placement. The drop analysis took 78 s of the final report on the tree database.

2. Where the time goes
======================

Table 2-1 gives run r33's top steps, from each log's elapsed time. Between two steps the
flow lost 20 to 70 seconds in make, which reads the ORFS makefiles again for every step
that it starts by its file, and 7.5 of the 63.5 minutes were spent so.

.. table:: Table 2-1. Run r33's top, seven threads

   ==============================  =========  ==============================================
   Step                            Elapsed    Main parts
   ==============================  =========  ==============================================
   synthesis                       0:47       Yosys 43 s
   floorplan (four steps)          0:45       metrics report 30 s of the first step's 37
   global placement                13:02      28 routability rounds, about 8 minutes
   resize                          1:15       metrics report about 50 s
   detailed placement              1:29       metrics report about 45 s
   tree and its repair             8:00       post_cts.tcl 6:21 (setup repair 2:16),
                                              metrics report about 75 s
   global route with repair        30:42      pin access 1:40, routing 2:32, repair_design
                                              3:49, repair_timing 20:47, metrics report
                                              about 65 s, then GRT-0267
   ==============================  =========  ==============================================

The metrics reports were timed from the step logs, sampled every 15 seconds. The tree
step's report also reads the design before ``post_cts.tcl`` repairs it, so its figures
were of no use.

Global placement used 2.7 cores on average. After its first timing-driven pass it ran 28
routability rounds, each from the same snapshot at an overflow of 0.63. The weighted
congestion of the placer's estimate fell from 1.790 to 1.147 in the first 17 rounds and
then only to 1.114 (round 25), never reaching the target of 1.01:

::

   round   1      5      10     15     17     20     25     28
   RC      1.790  1.284  1.200  1.154  1.147  1.130  1.114  1.116
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion,
   could not reach target.

Global routing's 15 congestion rounds took 1.5 minutes and took the overflowing cells from
1,254 (round 5) and 747 (round 10) to 11 (round 15), so every round pays and none was cut.
Most of that step is timing repair. Its setup repair reached -2.764 ns (from -3.535 ns)
within 16 iterations and then circled for 1,200 iterations on the slices' ``scan_en`` pins,
which only the implementation mode times, coming back to the same state every 51
iterations:

::

      Iter | Resized | Inserted |   WNS   |   EnTNS   | Worst
       338*|      68 |       18 |  -2.755 |   -9481.9 | u_slice_3/scan_en
       389*|      68 |       18 |  -2.755 |   -9481.9 | u_slice_3/scan_en
       831*|      97 |       23 |  -2.755 |   -9247.3 | u_slice_3/scan_en
     final |      97 |       23 |  -2.755 |   -9247.3 | u_slice_3/scan_en

3. Trials
=========

Each trial ran on copies of run r33's databases and the slice's tree-stage views. At four
threads run r33's global placement steps were reproduced exactly (the same congestion
figures round by round), so the trials compare the same input. Timing was read from the
flow's reports and by OpenSTA on each database with the flow's parasitic estimate, in the
implementation mode (the stage's SDC) and in func (the sign-off SDC's mode).

Routability rounds ending at 1.15 (``-routability_target_rc_metric 1.15``). The placer
stopped after round 17, and the trial was taken on through the tree and global routing.
Table 3-1 compares it with run r33's steps. The placer's own estimate ended higher (1.393
against 1.296), but global routing ended with no overflow and less wire, and setup came out
better at every stage. Hold after the tree repair and at global route came out up to 7 ps
worse, and the repairs needed more hold buffers (178 more after the tree, 156 more at
global route).

.. table:: Table 3-1. Routability rounds to 1.15 against run r33

   ==========================================  ======================  ======================
   Figure                                      Run r33 (7 threads)     Trial (4 threads)
   ==========================================  ======================  ======================
   global placement                            13:02, 28 rounds        9:04, 17 rounds
   final weighted congestion                   1.296                   1.393
   placed, setup (implementation mode)         -1.824 ns, TNS -554.2   -1.504 ns, TNS -338.8
   placed, setup (func)                        -1.054 ns, TNS -29.4    -1.019 ns, TNS -5.1
   after the tree repair, setup                -3.131 ns               -3.159 ns
   after the tree repair, TNS                  -8,414 ns, 6,617 fail   -6,062 ns, 6,284 fail
   after the tree repair, hold                 -0.007 ns, 658 buffers  -0.014 ns, 836 buffers
   after the tree, setup (func)                -1.565 ns, TNS -82.2    -1.483 ns, TNS -51.8
   global-route overflow                       8                       0
   global-route wirelength                     13.29 m                 12.87 m
   global route, setup                         -2.76 ns, TNS -9,249    -2.63 ns, TNS -5,513
   global route, setup endpoints failing       7,467                   7,171
   global route, hold                          -0.053 ns, 3 failing,   -0.055 ns, 3 failing,
                                               14 buffers              170 buffers
   global route with repair                    30:42 (stopped)         21:15 (passed)
   ==========================================  ======================  ======================

The global-route figures are the flow's report before ``post_grt.tcl``, where run r33
stopped. The trial's global-route database, after ``post_grt.tcl``, reads -1.615 ns (TNS
-188.0 ns) for setup and +0.060 ns for hold in func mode.

Metrics reports off (``SKIP_REPORT_METRICS = 1``). The same placement with the reports off
took 6 s for the first floorplan step (37 s), 24 s for resize (75 s) and 44 s for detailed
placement (89 s), and the placed DEF is identical to the routability trial's. The tree
step outside ``post_cts.tcl`` took 25 s against 94 s with the report, and its repair ended
at the same slack. Over the run to global route the reports cost about 5 minutes. The final report now prints the worst
and total negative slack of both checks on the extraction by itself
(``flow/ite_top/final_timing.tcl``).

Drop analysis in the final report. The flow analyses VDD and VSS only, while sign-off's
``ir`` check and the current-density script analyse every rail. On run r33's tree database
the two nets took 42 and 36 s at four threads, and the final report's pictures 9 s, so the
analysis is left out and the pictures stay.

Synthesis and floorplan on the slice's pin views. The slice's pins are placed by the I/O
placer (``3_2_place_iop``), and run r33's views of that database, of the placed slice and
of the tree have the same LEF byte for byte. The top was synthesized and floorplanned on
views of run r33's ``3_2_place_iop.odb``. The netlist equals run r33's apart from its
source paths, and the DEF of the floorplan is identical. Placement then ran on the
tree-stage views, its steps started by name (``do-place``), and the same placement came
out as in the routability trial. In run r33 the slice's pins were placed at 12:59:10 and
its tree-stage views written at 13:09:55, while the top's placement started at 13:15:39.
With the new order, views of the placed pins take 33 s, the top's synthesis and floorplan
(4.4 minutes in the trial) end before the slice's tree, and the top's placement starts
after the tree-stage views, about 5.5 minutes earlier than in run r33. The steps that run
by name also skip most of make's time between steps (3 s from ``3_1`` to ``3_2``, against
27 s in run r33). Run so from the pin-view floorplan through global route, the branch gave
the routability trial's global-route figures exactly and passed ``post_grt.tcl``.

Iteration cap on the repair at global route. ``repair_timing -max_iterations 300`` was
added there on run r33's tree database. The repair did not stop at 300 iterations. It went
on without the returns to the saved state and reached -2.762 ns and a TNS of -5,587 ns
(run r33's repair ended at -9,247 ns) after 1,417 iterations, 18 minutes into the step,
where the trial was stopped. It saved no time, so it is not in the branch.

4. Before and after
===================

Table 4-1 sums the cuts on run r33's top, from synthesis to global route. The placement
figures are the trials' at four threads against run r33's at seven. On this machine a step
repeated at the same thread count varied by up to 20% with the load beside it (global
placement 501 and 599 s).

.. table:: Table 4-1. Top from synthesis to global route, run r33 and the branch

   =====================================  ==============  ==========================
   Part                                   Run r33         Branch (measured or taken)
   =====================================  ==============  ==========================
   start of the top's placement           13:15:39        about 13:10:10
   metrics reports, floorplan to route    about 5 min     none
   global placement                       13:02           9:04 (4 threads)
   global route with repair               30:42           21:15 (4 threads)
   =====================================  ==============  ==========================

5. Not run or not measured
==========================

- Run r33 stopped in ``post_grt.tcl`` (GRT-0267 after the chain removal), so the top's
  detailed route, final report and GDS merge were not measured, and no cut was tried on
  them. A detailed-routing trial at four threads was not started. The drop analysis and the
  pictures were timed on the tree database, not on a routed one.
- The routability trial's placement passed ``post_grt.tcl``, but the same error can come
  back on any placement until its cause is fixed.
- More threads for the top's detailed route, taken from the slice, were not tried. In run
  r33 the slice was routed, repaired and its views written by 14:17, an hour after its
  tree, and its sign-off took the eight threads from then on.
- The whole run with these changes has not been made, and the time saved is the sum of the
  steps measured here.
- The extra hold buffers of the routability trial, and its hold up to 7 ps worse, were not
  traced further.
