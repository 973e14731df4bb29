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
- The slice's sign-off run (``signoff run signoff/ite_slice.toml -D variant=base -j 8
  --record`` in the run's clone, at commit b9a345b, from 10:31) ended with SIGNOFF FAIL:
  slack, electrical, clocks and mutants fail, the other 25 checks pass (Table 2).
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

3. Sign-off of the slice
========================

.. table:: Table 2. Sign-off checks of run r51's slice, as the run printed them

   ===========  =======  =========================================================
   Check        Verdict  Items and time, or reason
   ===========  =======  =========================================================
   lock         PASS     2 of 2 items passed, 0 s
   frozen       N/A      the configuration freezes nothing
   rebuilt      N/A      no [[rebuilt]] view is listed
   design       PASS     14 of 14 items passed, 2 s
   size         PASS     2 of 2 items passed, 13 s
   structure    PASS     6 of 6 items passed, 35 s
   antenna      PASS     1 of 1 items passed, 460 s
   rtl          PASS     6 of 6 items passed, 715 s
   placement    PASS     3 of 3 items passed, 784 s
   lvs          PASS     11 of 11 items passed, 804 s
   equiv        PASS     6 of 6 items passed, 812 s
   crossings    PASS     22 of 22 items passed, 817 s
   coverage     PASS     3 of 3 items passed, 877 s
   bench        PASS     16 of 16 items passed, 989 s
   electrical   FAIL     16 of 28 items passed, 1019 s
   parasitics   PASS     3 of 3 items passed, 1019 s
   slack        FAIL     58 of 60 items passed, 1020 s
   corners      PASS     15 of 15 items passed, 1022 s
   drc          PASS     3 of 3 items passed, 1118 s
   grid         PASS     7 of 7 items passed, 1438 s
   constrained  PASS     26 of 26 items passed, 1520 s
   exceptions   PASS     3 of 3 items passed, 1520 s
   clocks       FAIL     21 of 24 items passed, 1520 s
   sdc          PASS     30 of 30 items passed, 1521 s
   routing      PASS     6 of 6 items passed, 1751 s
   macros       PASS     11 of 11 items passed, 1754 s
   gatesim      PASS     24 of 24 items passed, 1950 s
   power        PASS     4 of 4 items passed, 2061 s
   ir           PASS     2 of 2 items passed, 2198 s
   mutants      FAIL     1 of 2 items passed, 2272 s
   levels       N/A      no macro is a hardened block with a gds and no netlist
   goals        PASS     3 of 3 items passed, 0 s
   faults       N/A      no [[fault]] is listed for this run
   record       N/A      16 figures were written to runs/signoff.csv, not compared
   ===========  =======  =========================================================

The run ended at 11:09 with SIGNOFF FAIL: 25 checks passed, and mutants, slack, clocks
and electrical failed. Slack: setup -1.0962 ns in func and mbist at the slow corner, 254 of
7622 endpoints; hold passes. Electrical: 16 slew pins over 2.507 ns (worst 3.802 ns) and up
to 4 capacitance pins over 300 fF (worst 567.3 fF), in every mode. Clocks: clock slew of
303.4 ps against 150 ps on 8 of 7270 clock pins at the typical corner. Mutants: 25 of 30
(83.3%). Power 53.32 mW and the IR drop pass. The run's clone holds the testbench of
commit b9a345b; the checks added after it (commits c22b964 and abc63af) each bring the
slice's mutant check to 26 of 30 when run alone on the later commits, outside this run.

4. What was not done
====================

The top of this run was not routed, so it has no views, GDS, sign-off or own checks; the
top of the current RTL is in runs r52 and r53. The slice's figures are in
runs/signoff.csv (power 53.32 mW, 80,727 cells after synthesis; run r50: 53.85 mW, 79,320).
The picture of the routed slice is ``pictures/ite_slice_r51.png``. The own checks that read both levels (flat
timing, current density, the summed IR drop, the simulation checks of the final
netlists) did not run.
