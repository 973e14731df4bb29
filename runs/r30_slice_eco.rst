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

3. Sign-off
===========

The stage repaired what it was run for and broke setup elsewhere. Table 3-1 compares the
sign-off figures of run r29's slice with the stage's result.

.. table:: Table 3-1. Slice of run r29 before and after the ECO stage

   ==========================  ===============================  ===================================
   Figure                      r29                              after the stage (r30)
   ==========================  ===============================  ===================================
   setup, func and mbist       -0.032 ns, 2 endpoints           -1.145 ns, 107 endpoints, TNS
                                                                -48.9 ns (matcher lane state to
                                                                its entry-valid flags)
   hold, fast and scan shift   -0.023 ns, 3 endpoints           met
   slew, slow                  none over                        65 pins, worst 3.08 ns (matcher)
   capacitance                 none over                        17 pins at slow, worst 478 fF
                                                                on a fanout buffer
   antenna                     3 nets                           none
   DRC, LVS, grid, power, IR   pass                             pass
   ==========================  ===============================  ===================================

The stage prices every net that repair touches from placement, and so read +0.040 ns of
setup with no slew or capacitance miss before and after its routing. The misses that
sign-off's extraction finds are on the matcher's fanout-buffer nets; whether they are
among the 308 nets that the stage rerouted, or were detoured by the antenna round, was not
traced. Run r18's stage also read setup 0.25 ns worse after routing than before. The result is not used: run r29's slice stays the one that the top
holds and that the pending list describes, and the stage needs an extracted check of the
rerouted nets, with a second repair, before it can close the slice.

4. Not run
==========

- The stage's own extraction of the routed result was not read back before sign-off.
- The top was not rebuilt on the changed slice.
