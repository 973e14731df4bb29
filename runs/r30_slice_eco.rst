.. ---------------------------------------------------------------------------
.. r30_slice_eco.rst : ECO stage on the routed slice of run r29
.. ---------------------------------------------------------------------------

=============================================
Run r30: ECO stage on the routed slice of r29
=============================================

1. Result
=========

Run r29's slice missed setup by 0.032 ns on two endpoints and hold by 0.023 ns on three,
and three of its nets stayed over the antenna ratio. The scripted ECO stage
(``make slice-eco``) was run on that routed slice at 4 threads, with the sign-off command's
extracted parasitics of run r29 at the slow and the fast corner, and the sign-off command
then judged the result (variant ``eco``) in every mode at every corner from a clone of
commit 2727d1e, whose bench and pending list are newer than run r29's. The top of run r29
was not rebuilt, so its GDS holds the slice as run r29 routed it.

2. Stage
========

.. table:: Table 2-1. ECO stage on run r29's slice

   ===========================  =====================================================
   Step                         Figure
   ===========================  =====================================================
   scan-shift pass              hold -0.023 to +0.060 ns in 131 s
   flow pass, repair            setup +0.040 ns, hold +0.060 ns, no slew or
                                capacitance miss, in the flow's own reading
   changes                      169 cells new, resized or moved; 308 nets rerouted
   detailed route               30 minutes
   antenna round                26 rerouted nets over the ratio; diodes, and the
                                route again, 32 minutes
   final report and GDS         7 minutes
   ===========================  =====================================================
