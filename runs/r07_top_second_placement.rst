.. ---------------------------------------------------------------------------
.. r07_top_second_placement.rst : top placement after the core's pipelining
.. ---------------------------------------------------------------------------

=====================================================
Run r07: top placement after the core's pipelining
=====================================================

1. Result
=========

The top (variant ``base``) was placed again on the pipelined top core, with the slice's
views from run r06 (LEF and one Liberty file per corner, each written in a session of its
own). The L-shaped die is 5190 x 3848 um with the notch at 0.6 W and 0.55 H, and the
floorplan check passes all its items. The worst slack improved from -7.40 ns (run r03) to
-2.81 ns, which is still far outside the 5% (-0.36 ns) allowed at placement.

2. Timing
=========

Table 2-1 compares the two placements at the slow corner in func mode, with ideal clocks
and placement parasitics.

.. table:: Table 2-1. Top placement before and after the pipelining

   ====  =========================  ========  =========  =========
   Run   RTL                        WNS (ns)  TNS (ns)   Hold (ns)
   ====  =========================  ========  =========  =========
   r03   before the bring-up        -7.40     -5652      -0.71
   r07   pipelined top core         -2.81     -868.5     -0.70
   ====  =========================  ========  =========  =========

The worst path starts at the registered free of a record and ends at the allocator's
per-slice free flag, through a 64-bit OR of the free mask with the freed ITT merged in:

::

   u_core/u_resp_match/free_valid[3]$_DFF_PN0_/Q         0.598
   u_core/u_tag_alloc/_06427_/Y (sg13g2_nand4_1)  127 fF 8.072
   u_core/u_tag_alloc/tag_any[3]$_DFF_PN1_/D            9.477
                                                        -2.807  slack (VIOLATED)

A single nand4_1 drives 127 fF of wire (1.83 ns), because the allocator's logic is spread
across the west arm. The recovery checks of the core's reset tree (-1.18 ns) are not yet
buffered at this stage.

3. Placement
============

The global placer reported 17.9% of its tiles over the routing estimate at iteration 1417
(total routing overflow 2773), so congestion in the west arm around the SRAM column must be
checked at global routing before detailed routing is tried. The top's logic spreads over the
whole west arm instead of gathering at the southeast corner of the west arm as the
floorplan intends.

4. Next
=======

Timing repair at placement (``do-3_6_place_repair_timing``, 12 threads) was started on this
database and stopped after about 20 minutes without finishing its first iteration over
3169 violating endpoints:

::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -2.807 | -538.2 | -2219.9 | 3169 | u_core/u_tag_alloc/tag_any[3]

Repair cannot close a gap of this size; the RTL and the floorplan must. Not done yet: a
placement region for the central logic at the southeast corner of the west arm, and a
register between the free flag and the grant path in the allocator.
