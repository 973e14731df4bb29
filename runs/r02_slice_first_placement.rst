.. ---------------------------------------------------------------------------
.. r02_slice_first_placement.rst : first placement of the slice
.. ---------------------------------------------------------------------------

=====================================
Run r02: first placement of the slice
=====================================

1. Result
=========

The slice (variant ``ci``, OPEN_SLOTS = 8) was taken through placement, timing repair and
the clock tree on a 1215 x 1579.5 um outline (1:1.300), sized for 53% utilization from the
synthesized area without ABC's buffers plus 15% for the tree and repair. Placed, it holds
75,913 cells at 52.9% of the core. Global routing found no overflow at 54.6% usage.

2. Timing
=========

Table 2-1 gives the slow-corner figures in func mode (ideal clocks before the tree, 5%
derates, 0.21 ns setup uncertainty).

.. table:: Table 2-1. Slice timing by stage

   ==========================  =========  ========  =========
   Stage                       WNS (ns)   TNS (ns)  hold (ns)
   ==========================  =========  ========  =========
   placed                      -0.499     -0.499    -0.456
   placement repair            +0.127      0.000    +0.015
   clock tree and repair       +0.048      0.000    +0.071
   ==========================  =========  ========  =========

The one failing path at placement ran from the per-tag state's sweep counter to the SRAM
address register over long wires (1.7 ns a stage), and the repair step buffered it. The
clock tree report shows 1.28 ns of setup skew between a flip-flop fed straight from the
root and the clock gate of the sense buffer's capture bank:

::

   2.51 source latency u_sense/read_stage2$_DFF_PN0_/CLK ^
  -1.44 target latency u_sense/u_capture_gate/u_cell/CLK ^

3. Open
=======

The gated branches of the tree are not balanced against the free ones. The run is not
routed, so the clock latencies, parasitics and antenna figures are not known.
