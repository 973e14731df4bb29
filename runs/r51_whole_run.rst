.. ---------------------------------------------------------------------------
.. r51_whole_run.rst : whole run of commit ec01100, the slice of the mended RTL
.. ---------------------------------------------------------------------------

=====================================================================
Run r51: whole run of commit ec01100, the slice of the mended RTL
=====================================================================

1. Result
=========

Run r51 was ``make signoff`` from a clean clone of commit ec01100, the first commit with
every mend of the port defects, on an empty build, at nice 5, from 05:56. It routed the
slice of the current RTL and judged it; its top missed setup by so much after the tree
that it was stopped there and the top's RTL was restructured (runs r52 and r53).

- The slice's global route stopped twice with RSZ-0074 and ran a third time with its
  rebuffer chains kept (section 2). The routed slice has no detailed-routing violation,
  and the flow's final report read setup -0.58 ns (TNS -17.87 ns), worst from the
  connection manager's state register of phy 0 to the frame stage's data registers.
  The ECO stage's own check, one corner a session on sign-off's extraction, read the
  flow's slice at setup -1.096 ns in func and mbist at the slow corner (hold +0.050 ns
  fast, 16 slew and 3 capacitance misses slow) and its own result at -1.793 ns, so it
  rejected the result and the flow's slice (variant base) went to sign-off. Its
  utilization is 56.90% (own check, band 52 to 54%: FAIL), against 54.92% on run r50.
  SLICE_SIGNOFF
- The top, re-placed on the slice's tree-stage views, read -5.28 ns after
  the tree's repair, against -2.24 ns on run r50's, and its repair at global route stalled
  near -5.6 ns, at the host completion FIFO behind the ATA status lookup, the owed-tag
  search behind the waiting lanes' look-up and the ITT pending bits behind the parked-retry
  OR. It was stopped in global routing at 07:18 (runs r52 and r53 follow the RTL changes
  that this called for).

2. Global route of the slice
============================

.. table:: Table 1. The slice's global route in run r51

   =====  ========  ==============================================================  ========
   Try    Commit    What happened                                                   Ended
   =====  ========  ==============================================================  ========
   1      ec01100   repair_design after post_grt.tcl removed 20 rebuffer cells in   07:02
                    chains of three or more: RSZ-0074, the joined net
                    u_tx/net30577 routed to one of its two pins
   2      4995077   the incremental route ended and opened again after the          07:50
                    removal: the same error on the same net
   3      b9a345b   chains kept (ITE_KEEP_REBUFFER_CHAINS, as the top since run     09:04
                    r33): setup -1.167 ns, hold +0.056 ns at global route
   =====  ========  ==============================================================  ========

Tries 2 and 3 resumed the slice's flow at global route in the same build; the earlier
stages did not change between the commits. When try 1 failed, the make recipe stopped the
top's flow, but its global-route process went on unowned until 07:18 and its output was
not used. Run r50's slice, on the RTL before the mends, left +0.060 ns at global route and
passed sign-off at +0.080 ns; this slice's repair at global route ended at -1.165 ns on
2,195 failing endpoints at its start (run r50: 845).

3. What was not done
====================

The top of this run was not routed, so it has no views, GDS, sign-off or own checks; the
top of the current RTL is in runs r52 and r53. The own checks that read both levels (flat
timing, current density, the summed IR drop, the simulation checks of the final
netlists) did not run.
