.. ---------------------------------------------------------------------------
.. r18_slice_eco.rst : ECO stage on the routed slice of run r12
.. ---------------------------------------------------------------------------

=============================================
Run r18: ECO stage on the routed slice of r12
=============================================

1. Result
=========

The scripted ECO stage (``make slice-eco``, ``flow/ite_slice/eco.tcl``) was run on the routed
slice of run r12 with the sign-off command's extracted parasitics of each corner, at 3
threads, and the sign-off command judged the result in every mode at every corner with
``--only timing,electrical,clocks,routing,antenna``. It fixed every hold miss and left the
routing clean, but it did not close setup, which read 0.25 ns worse than before. The result
was not made by one clean run of the target: the flow pass and the steps after it were run
again after a change of the script, on the database of the first scan-shift pass.

2. Stage
========

The stage runs twice on the routed database. A scan-shift pass loads the constraints of that
mode and repairs the hold of the crossings that the tester clocks in phase, which the flow's
own mode takes as false paths. A flow pass then runs ``repair_design``, setup repair and hold
repair, legalizes with unchanged cells locked, removes the wires of every net whose pins
changed or moved (2,012 nets), routes incrementally, repairs antennas once on the nets that
it rerouted, fills and writes ``6_1_fill.odb`` of the variant ``eco``. Nets that repair
changes are priced from placement estimates; the others keep their extracted values.

::

   step                      time
   scan-shift pass           about 4 min (hold repair 60 s)
   repair_design             55 s
   setup repair              133 s
   detailed_route            54 min (pin access 13 min; 12,690 to 0 violations)
   antenna round             37 min (26 nets, 43 diodes, route again to 0)
   final report, GDS         6 min

3. Sign-off figures
===================

.. table:: Table 3-1. Slice of run r12 before and after the ECO stage

   ==========================  ======================================  ==============================
   Figure                      r12                                     after the stage
   ==========================  ======================================  ==============================
   setup, func and mbist       -3.501 ns, 430 endpoints, TNS -234 ns   -3.746 ns, 351, TNS -243 ns
   hold, fast                  -0.027 ns                               +0.043 ns
   hold, scan shift            -1.09 ns                                +0.043 ns
   output hold                 -0.033 ns                               +0.174 ns
   slew, slow                  154 pins, worst 4.3 ns                  77 pins, worst 4.0 ns
   capacitance, slow           95 pins                                 80 pins, worst 548 fF
   clock-pin slew, typical     57 pins at 611 ps                       57 pins at 618 ps
   routing                     clean                                   clean
   antenna                     3 nets                                  3 nets
   ==========================  ======================================  ==============================

4. Findings
===========

The two long nets of the worst path (a nand3_1 with 158 fF and a nand4_1 with 177 fF) were
not buffered. Their driver and load stand about 380 um apart, so the placement estimate that
the resizer uses for them is about half of the extracted load, and the stage's own estimate
read -3.29 ns where sign-off read -3.75 ns. The path runs from a slot's beat register through
the connection manager's pick into the frame builder, whose slots are spread across the
slice; it needs a register in the RTL or a placement region, not more ECO rounds. Two new
fanout buffers break the capacitance limit (548 and 453 fF). Setup repair ignored its
iteration limit (1,160 iterations against 300), and with global-route parasitics
``repair_design`` stopped on nets whose antenna diodes the saved global routes lack. Each
detailed route of the stage repeats pin access and the whole design's routing, about 50
minutes at 3 threads. The stage is not part of ``make signoff``.
