.. ---------------------------------------------------------------------------
.. r11_first_whole_run.rst : state of the first whole run of both levels
.. ---------------------------------------------------------------------------

=============================================
Run r11: state of the first whole run
=============================================

1. Result
=========

The first whole run did not reach GDS at the top. The trial slice of run r08 was routed,
written to GDS and judged by the sign-off command in every mode, and the project's own
layout scripts ran on it. The slice and the top of the current RTL were restarted after each
fault of runs r09 and r10 and were in global routing when this record was written, so no
sign-off run judged them. ``make signoff`` has not been run in one go.

2. Own checks on the routed trial slice
=======================================

Table 2-1 gives the figures of the project's scripts on the trial slice (variant ``trial``,
routed, with its extracted parasitics).

.. table:: Table 2-1. Own checks on the trial slice

   ====================  ==========================================================  =======
   Script                Figure                                                      Verdict
   ====================  ==========================================================  =======
   slice utilization     52.14% (1,137,547 um2 of cells and 99,978 um2 of SRAM over   pass
                         a core of 1350.24 x 1757.70 um, fill left out)
   current density       worst 17.4% of the limit (Metal1 rail), vias 4.1%, at 1.25  pass
                         times the sign-off workload power of 53.2 mW
   clock report          clk: 6,337 sinks, 2.63 to 3.27 ns (mean 2.87); ring_clk:     \-
                         451 sinks, 1.50 to 2.03 ns
   ====================  ==========================================================  =======

The flat timing, the summed IR drop and the netlist simulations need a routed top and were
not run.

3. Outline at 53%
=================

At 53% the routed trial slice would need a die of 1347.9 x 1752.3 um (core 1338.3 x
1744.7 um), 1:1.3. With the top's rules of the configuration (four slices, two 25 um
channels, the 60 um domain channel, 10 um margins and core edges in width; the south strip,
a slice, the 417 um bus strip and margins in 0.55 of the height), the L-shaped top die is
5541.6 x 4056 um with the notch of 0.4 W by 0.45 H, 18.43 mm2. These figures rest on the
trial slice's RTL; the slice of the current RTL read 51.33% after its tree, before the repair
at global route.

4. Current RTL at global route
==============================

The slice of the current RTL (variant ``base``) reached global routing with repair on. Its
first global route left 116 overflows (at most 4 in one grid cell) after ten rounds, and the
repair at global route ended as below, with global-route parasitics (which read about 0.6 ns
worse than extracted ones on this kit). Detailed routing had not finished when this record was
written.

::

   repair_timing    final | ... | -0.877 | StTNS -80.1 | EnTNS -11.8 | 38 | u_tx/g_phy[1].u_frame/stage_data_q[9]
   hold repair      final | ... | +0.061 | 0.000

The top of the current RTL reached global routing with 21,423 overflows after five rounds
(at most 20 horizontal and 16 vertical in one grid cell), and antenna repair inserted 908
diodes; it did not reach detailed routing before the stop.
