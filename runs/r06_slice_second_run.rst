.. ---------------------------------------------------------------------------
.. r06_slice_second_run.rst : slice at ten OPEN slots through the clock tree
.. ---------------------------------------------------------------------------

==========================================================
Run r06: slice at ten OPEN slots through the clock tree
==========================================================

1. Result
=========

The slice (variant ``base``) was rerun on the RTL with ten OPEN slots and the bring-up
fixes. The outline was recomputed for 53% utilization at 1:1.3 and is 1260 x 1638 um: the
synthesized cells without ABC's buffers (844,309 um2) times 1.15 for the tree and repair,
plus 99,978 um2 of SRAM, over 0.53, give a core of 2,020,628 um2. Setup misses after the
clock tree, and the tree and repair added about a third to the cell area instead of the
15% allowed, so the outline no longer gives 53%.

2. Figures
==========

Table 2-1 gives the slow-corner figures in func mode (hold at the fast corner).

.. table:: Table 2-1. Slice, second run

   ======================  ======  ===========  ==================  =========
   Stage                   Cells   Utilization  WNS / TNS (ns)      Hold (ns)
   ======================  ======  ===========  ==================  =========
   placed                  83,492  54.1%        -2.406 / -84.2      -0.416
   tree, before repair     \-      \-           -2.649 / -335       \-
   tree and repair         86,915  60.5%        -0.900 / -49.6      +0.030
   ======================  ======  ===========  ==================  =========

The flow's own report after repair reads -0.362 ns; the -0.900 ns above is the worst of an
own timing session with every mode's SDC, at the enable of an OPEN slot's clock gate
(``u_tx/g_slot[4]``). The worst placed path runs from the request receiver's count through
the connection manager into the frame builder's stage register, about 30 levels including
a nor4_1 that drives 70 fF (1.5 ns).

3. Next fix
===========

Not made yet: a register in the connection manager's slot pick to cut the
request-to-frame path, and an outline recomputed with the measured growth of 34% once
slice timing closes.

4. Not checked
==============

The slice was not routed. Hold is from an ideal clock at placement and from the built tree
after repair, both unextracted.
