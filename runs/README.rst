.. ---------------------------------------------------------------------------
.. README.rst : table of runs
.. ---------------------------------------------------------------------------

==============
Heideite runs
==============

Each run that decided something has a record beside this table. Figures are at the slow
corner (1.08 V, 125 C) in func mode with 5% derates and 0.21 ns setup uncertainty, unless a
record says otherwise. A dash means that the stage was not reached.

.. table:: Table 1. Runs

   ====  =========  ===========================  ========  =========  =========  ========  =====  ==============
   Run   Level      Stage reached                WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
   ====  =========  ===========================  ========  =========  =========  ========  =====  ==============
   r01   both       synthesis, workload sweep    \-        \-         \-         \-        \-     \-
   r02   ite_slice  clock tree (unrouted)        +0.048    0.000      +0.071     0         \-     1215 x 1579.5
   r03   ite_top    detailed placement           -7.40     -5652      -0.71      \-        \-     L, 5010 x 3742
   r04   both       RTL bench, sign-off check    \-        \-         \-         \-        \-     \-
   r05   both       coverage and mutants         \-        \-         \-         \-        \-     \-
   r06   ite_slice  clock tree and repair        -0.900    -49.6      +0.030     \-        \-     1260 x 1638
   r07   ite_top    detailed placement           -2.81     -868.5     -0.70      \-        \-     L, 5190 x 3848
   r08   ite_slice  routed, GDS, sign-off run    -7.40     -481.6     -0.083     0         0      1360 x 1768
   r09   ite_slice  detailed placement           -0.45     -1.7       \-         \-        \-     1360 x 1768
   r10   ite_top    clock tree and repair        -3.92     -1087      -0.51      21,423    \-     L, 5590 x 4084
   r11   ite_slice  global route and repair      -0.877    -80.1      +0.061     116       \-     1360 x 1768
   r12   ite_slice  routed, GDS, sign-off run    -3.501    -234       -0.027     116       0      1360 x 1768
   r13   ite_top    routed, GDS, sign-off run    -4.007    -998.7     -0.475     2,993     3,123  L, 5590 x 4084
   r14   ite_top    global placement             -3.68     -3306      \-         \-        \-     L, 5590 x 4084
   r15   ite_top    RTL cuts, unplaced           \-        \-         \-         \-        \-     \-
   ====  =========  ===========================  ========  =========  =========  ========  =====  ==============

Runs r12 and r13 give the sign-off figures where the sign-off command judged them (r12) and
the flow's figures after the tree (r13, TNS of the worst fifth of the endpoints); the overflow
is global routing's, and the DRC column counts the detailed router's violations. The
pictures of the routed levels (runs r12 and r13), of the placed slice and of the routed trial
slice are in ``pictures/``, written by ``scripts/layout_picture.py`` from each level's GDS or
taken from the flow.
