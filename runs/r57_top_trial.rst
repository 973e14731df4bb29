.. ---------------------------------------------------------------------------
.. r57_top_trial.rst : top trial of the RTL with all port-defect mends
.. ---------------------------------------------------------------------------

===========================================================
Run r57: top trial of the current RTL, to global route
===========================================================

1. Result
=========

Run r57 placed and routed globally the top of commit 61df169, which holds every mend of
the port defects, the isolation abort's record race and the inbound stop for the record
queues and the ERR status store. It ran on the tree-stage views of run r55's slice (same
slice RTL), with the flow of that commit, as a top-only trial (`make top-back`, 6
threads). It was judged by the flow's own figures and OpenSTA's reading of the tree stage
(slow corner, placement parasitics, the flow's SDC), not by sign-off, and was not routed
in detail.

.. table:: Table 1. Setup and hold of the top trials, slow corner

   =====  ========  ====================  ==================  =====================  ========
   Run    Commit    After the tree, ns    Global route, ns    Global route overflow  Hold, ns
   =====  ========  ====================  ==================  =====================  ========
   r50    b638c79   -2.24                 -2.160              \-                     -0.067
   r53    f86bfae   -2.58                 -2.119              1,551                  -0.037
   r57    61df169   -2.53                 -2.368              2,963                  -0.083
   =====  ========  ====================  ==================  =====================  ========

Hold is the global route's figure (after its hold repair).

2. Diagnosis
============

After the tree, the new worst endpoint is the completion unit's abort status flag
(STATUS[24]), whose set condition now excludes the ITTs that records free in the abort's
cycle: the matcher's record decode, the 128-bit mask and its reduction make one path of
-2.55 ns. The groups of run r53 stay at about the same slack: the allocator's pending bits,
the arbiter's close and inbound registers, the host FIFO and skid register, and the ring's
transfer registers, each between -2.2 and -2.6 ns. At global route the repair began at
-3.97 ns on reset recovery into the matcher's and completion unit's masks (the wide
fan-out of the core's reset), stayed near -2.45 ns for over a thousand iterations on the
recovery path into the completion unit's release set, and ended at -2.369 ns on the abort
status flag; the flow then read setup -2.368 ns and hold -0.083 ns (46 minutes). The
detailed routing that followed was stopped unfinished.

Run r50's top, at -2.160 ns at this stage, was closed by three rounds of the ECO stage on
the routed top (+0.196 ns at sign-off). Whether the current RTL's top closes the same way
is open until a whole run routes it. If the ECO stage does not close the abort status
flag, the flag can be set a cycle later from a registered form of the mask, since the
ports document gives STATUS[24] no cycle.
