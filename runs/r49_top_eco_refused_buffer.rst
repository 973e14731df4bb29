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

SIGNOFF_TABLE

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

NOT_RUN_TEXT
