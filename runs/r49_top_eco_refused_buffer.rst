.. ---------------------------------------------------------------------------
.. r49_top_eco_refused_buffer.rst : top ECO stage on run r47's routed top
.. ---------------------------------------------------------------------------

=====================================================================
Run r49: the top's ECO stage on run r47's routed top
=====================================================================

1. Result
=========

Run r47's ECO stage stopped in its first round when the resizer refused a buffer after a
weak driver (RSZ-3017, run r47's record, section 5). Commit 7bff448 lets the weak-driver
step leave such a driver with its net and go on, and stops the pass if a refusal left a
cell behind. On a clean clone of that commit, ``make top-eco THREADS=7`` ran the stage on
run r47's routed top (variant ``base``), with run r47's build as its build folder and a
work folder of its own, from 00:57, while run r47's sign-off parts ran at lower priority.

The stage ran its three rounds and met setup and hold in every mode in the third, and its
check against the source passed in every mode and corner (02:13):

::

   mode corner             setup        eco       hold        eco  verdict
   func fast               1.909      2.163     -0.125      0.059  pass
   func slow              -1.617      0.225     -0.095      0.124  pass
   func_sw_off fast        1.954      2.196     -0.125      0.059  pass
   func_sw_off slow       -1.617      0.228     -0.095      0.124  pass
   mbist fast              1.909      2.163     -0.125      0.059  pass
   mbist slow             -1.617      0.225     -0.095      0.124  pass
   scan_shift fast        19.626     19.612     -0.125      0.020  pass
   scan_shift slow        13.530     13.472     -0.095      0.124  pass

Sign-off's parts then ran on the result (variant ``eco49``, a link in run r47's build to
the stage's work folder), from 02:05, while the stage's check was still running:

- ``signoff run signoff/ite_top.toml -D variant=eco49 --only
  parasitics,corners,slack,electrical,clocks -j 8``: parasitics, electrical (37 of 37),
  **slack (81 of 81)** and corners pass by 02:33. Its worst figures, read from the part's
  per-session tables, equal the stage's check: setup +0.225 ns (func and mbist, slow
  corner), +0.228 ns (func_sw_off), hold +0.059 ns (func, fast corner) and +0.020 ns
  (scan_shift, fast corner). The clocks check ended at 02:49 with every port skew and
  clock-pin slew within its limit in every mode and corner; it failed only on its pending
  row ("nothing fails under the pending row ite_top:clocks: remove the row"), which is
  removed (run r47's routed top before the stage: 4 pins at 157.98 ps, scan_shift port
  skew 1.208 ns at ``power[1]``).
- ``--only routing,antenna,grid -j 2``: antenna (no net over a ratio; run r47's top: one),
  grid and routing pass.
- ``--only lvs -j 1``: started at 02:18 and had not ended at 02:47.

The sign-off parts were stopped at about 02:50, before LVS had ended; DRC, power, IR and
the function and logic groups were not run on this result.

Figure ``pictures/ite_top_r49.png`` is the stage's result, drawn by
``scripts/layout_picture.py`` from its GDS.

2. Rounds
=========

Round 1's func pass, as its log reads it:

::

   eco: loaded                  111 s  setup  -1.617 ns  TNS  -170.035 ns  hold  -0.125 ns
   eco: 7 clock corrections
   eco: repair_setup            247 s  setup  -0.268 ns  TNS    -2.425 ns  hold  -0.125 ns
   eco: no buffer after u_power_ctrl/_114_/Y (sg13g2_nor2_1), refused: RSZ-3017
   eco: 107 weak drivers on paths under the setup margin buffered, 1 refused
   eco: repair_hold             268 s  setup   0.185 ns  TNS     0.000 ns  hold   0.020 ns
   eco: extraction_again        318 s  setup  -0.274 ns  TNS    -0.391 ns  hold  -0.033 ns
   eco: hold_cells              330 s  setup  -0.274 ns  TNS    -0.391 ns  hold   0.060 ns

and its routing: 413 cells new, resized or moved, 808 nets rerouted. The refused driver is
the power control's ``_114_``, whose net reaches a buffer that placement's repair put inside
slice 3's return clamp; the clock corrections are those of run r47's record, section 5.

.. table:: Table 2-1. Rounds on run r47's top, stage's extraction, worst of all modes

   =====  ==========  =========  ==========================================
   Round  Setup (ns)  Hold (ns)  Verdict
   =====  ==========  =========  ==========================================
   \-     -1.617      -0.125     r47, flow's routed top (source)
   1      -0.244      +0.020     kept
   2      -0.117      +0.020     kept
   3      +0.225      +0.020     kept; setup and hold met in every mode
   =====  ==========  =========  ==========================================

In round 1 the worst setup at the slow corner was -0.244 ns in func, func_sw_off and mbist,
and the worst hold +0.020 ns in scan_shift at the fast corner. Run r44's first round on its
own top read +0.078 ns; this top started 0.213 ns further behind (-1.617 against -1.404 ns).

3. Not run
==========

Run r49 is not a whole run: its source is run r47's routed top at commit a5e0876, its
stage is that of commit 7bff448, and its sign-off parts are partial (section 1). The
LVS and DRC verdicts, power and IR, the own checks (flat timing among them) and the
stricter antenna deck were not read on it. Its slice is run r47's, without the crossings'
hold margin of run r48.
