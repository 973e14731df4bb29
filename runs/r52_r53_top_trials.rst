.. ---------------------------------------------------------------------------
.. r52_r53_top_trials.rst : top trials of the restructured RTL, to the tree
.. ---------------------------------------------------------------------------

============================================================
Runs r52 and r53: top trials of the current RTL, to the tree
============================================================

1. Result
=========

The RTL with the port-defect mends missed setup at the top by far more than run r50's RTL
did, before routing: run r51's top read -5.28 ns after the tree's repair, against -2.24 ns
on run r50's. Runs r52 and r53 are top-only trials of two restructurings of the RTL, each
placed and clocked on the tree-stage views of run r51's slice and judged there, as the
flow's repair after the tree and OpenSTA read them (slow corner, placement parasitics,
sign-off's func SDC from the flow). Neither was routed.

.. table:: Table 1. Setup after the tree's repair, slow corner

   =====  ========  ==================================================  ========  ==========
   Run    Commit    RTL                                                 WNS, ns   Worst path
   =====  ========  ==================================================  ========  ==========
   r50    b638c79   before the port-defect mends                        -2.24     release_set
   r51    ec01100   with the mends                                      -5.28     host FIFO
   r52    aefce12   ATA status tree, codes from the item's status,      -5.19     parked_any
                    per-lane ITT look-up, registered parked flag
   r53    f86bfae   parked flag with the park ORed after the reduction  -2.58     host FIFO
   =====  ========  ==================================================  ========  ==========

On run r53's top the failing endpoints group as follows (OpenSTA, slow corner, placement
parasitics): the ITT pending bits behind the retry park and the pending clear (-2.53 ns,
254 endpoints), the arbiter's inbound and close registers behind the phy inputs (-2.24 ns),
the host completion FIFO behind the ATA status lookup (-2.20 ns, 154 endpoints), the host
skid register behind the pending-free room check (-1.92 ns), and the owed-tag search
(-1.42 ns). On run r50 the worst group after the tree was -2.24 ns, and its ECO stage
closed the routed top at +0.196 ns; at global route run r53 matched run r50 (section 3),
but whether the current RTL closes the same way is open until a whole run routes it.

2. What was changed between the trials
======================================

- r51 to r52: the ATA status table's newest-entry pick became a tree of 32 leaves (the
  priority chain put about 20 gates between the context register and the FIFO, -5.0 ns);
  the SSP and failure codes are decided from the item's own status, so the lookup reaches
  only the status field and not the FIFO's write enables; each request-sender lane's ITT is
  looked up in the owed and parked masks beside the lane pick (-3.6 ns at the owed-tag
  search); the 256-input OR of the parked mask became a register loaded from the mask's
  next value (-2.8 ns at the pending bits). The completion FIFO group fell to -1.79 ns and
  the search left the worst groups, but the new register's input reduced the park
  decoder's output (-5.2 ns).
- r52 to r53: the park sets one bit, so it is ORed in after the reduction of the cleared
  mask.

Each change keeps the cycle behaviour: the top bench passes all its runs on each commit,
with the same OPEN cycles in freed_opens (26 to 42), and an assertion holds the register
equal to the OR of the mask in every run.

3. Global route of run r53
==========================

Run r53's flow went on through global routing with its repair (46 minutes): the flow's
report there read setup -2.119 ns and hold -0.037 ns, against -2.160 ns and -0.067 ns on
run r50's top at the same stage, whose ECO stage then closed it. Its detailed routing was
stopped unfinished. Neither trial was judged by sign-off, and both used the tree-stage
views of run r51's slice, taken before that slice was routed.
