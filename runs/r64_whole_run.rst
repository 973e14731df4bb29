.. ---------------------------------------------------------------------------
.. r64_whole_run.rst : whole run of commit cbfb30e
.. ---------------------------------------------------------------------------

=====================================================================
Run r64: whole run of commit cbfb30e
=====================================================================

1. Result
=========

Run r64 was ``make signoff`` from a clean clone of commit cbfb30e on an empty build, from
09:11. It is the first layout of the RTL with the kept target tables' reset mend and the
registered top paths, and of the floorplan and flow of runs r59 to r63.

- The slice, whose RTL is run r58's, came out of its flow and ECO stage with run r58's
  figures (ECO check: setup -0.171 to +0.061 ns, hold +0.036 to +0.062 ns at the fast
  corner). Its first sign-off run failed one check, gatesim, on a testbench fault
  (section 3); with the testbench of commit 2aa7b37 its second run passed (SIGNOFF
  PASS, 28 checks).
- The top's tree stage stopped at 09:53 (section 2). From commit aaa57dd on, the top
  was taken on from its placed database and routed with no overflow and no router
  violation. Sign-off's extraction of the routed top read func setup -1.170 ns at the
  slow corner and hold -0.053 ns at the fast corner; the ECO stage ended at -0.915 ns
  and +0.060 ns (section 4).
- The top was judged in parts (section 5), whose PARTIAL verdicts sign nothing off. It
  fails setup and the clocks check (ring_clk port skew), so the top of this RTL is not
  signed off.

The clone also took commits 588bd33 and f8a08fd before the sign-off runs, which change
documents and ``signoff/pending`` only, and 2aa7b37 (testbench) before the slice's second
sign-off run and the top's parts. None of them changes an input of the flow. The top's
GDS merge waited from 11:16 to 11:25 on a script that watched for the end of the slice's
part of ``make signoff``, which it does not need.

2. The stop at the top's tree
=============================

The core reset's clocked output is now two stages, ``edge_stage1`` and ``edge_stage2``,
that sample the synchronized reset, and ``edge_stage2`` releases the core reset. It took
the same early clock as ``stage2`` (``ITE_CLOCK_EARLY_SINKS``), by the pattern
``u_rst_sync/edge_stage2*``. Synthesis gives a flip-flop without reset a tie cell named
after the flop with a suffix (``u_rst_sync/edge_stage2$_DFF_P__5566``), which the pattern
also matched, and the tree stage stopped on it: "early sink ... has no connected clock
pin". Commit aaa57dd names the flop in full.

Synthesis, floorplan and placement do not read the pattern, so the top's placed database
of the run stood. The tree stage, routing, GDS merge and ECO stage were run on it from
the clone at commit aaa57dd, with the steps and thread counts that ``make signoff`` gives
them (the tree and routing steps of ``make top-back`` at 7 threads, then ``make
top-final`` and ``make top-eco-final`` at 7). Meanwhile the slice's part of ``make
signoff`` ran on as it runs it, through its ECO stage and its sign-off run, after which
``make signoff`` ended with the failed top job.

.. table:: Table 1. Times of run r64

   ======================================  =====  =====
   Step                                    Start  End
   ======================================  =====  =====
   slice pins, tree; top synthesis,        09:11  09:24
   floorplan
   top placement                           09:24  09:38
   top tree (stopped)                      09:38  09:53
   slice routing, ECO stage, views         09:24  11:09
   slice sign-off, first run               11:11  12:08
   top tree and routing, from placement    09:56  11:16
   top GDS merge                           11:25  11:29
   top ECO stage, three rounds             11:29  12:52
   slice sign-off, second run              12:36  13:43
   top sign-off parts                      12:55  13:51
   top LVS and second power part           13:43  14:13
   ======================================  =====  =====

3. The slice
============

The slice's flow gave run r58's result: global route with no overflow, detailed route with
no violation, its ECO stage kept (func setup -0.171 to +0.061 ns at the slow corner, hold
+0.036 to +0.062 ns at the fast corner), and a routed LEF equal to the tree-stage LEF that
the top was built on.

Its first sign-off run (11:11 to 12:08, commit cbfb30e) passed 27 checks with run r58's
figures: setup +0.061 ns, hold +0.061 ns, power 54.65 mW, IR drop 0.052%, DRC and LVS
clean, clock slew 112.0 ps, port skew 0.512 ns, coverage 98.74% of lines and 98.24% of
branches, mutants 28 of 30 and control 19 of 20. It failed gatesim, 22 of 24 items: in
test errors with random initial values from seed 2, both the synthesized and the final
netlist gave I/O 377 a good completion with one retry, where the testbench expected none.
The RTL bench with the same arguments fails alike, on this RTL and, with seed 3, on that
of commit ed0186e, so the netlists are not the cause. While the host held completions, the
testbench's link model rejected 12 OPENs to target 1 on phy 1 as collisions with an
inbound connection that waited at the phy; the ports document counts a lost arbitration
as a retry-class reject (4.2, 4.3), so the slice failed those requests' attempts and the
top retried them, and the scoreboard knew only the attempts that the target's policy
plans. Commit 2aa7b37 mends the scoreboard (design review, W-47); all 12 bench runs then
pass with default, all-ones and random initial values from seeds 1 to 3 (60 runs).

The slice's second sign-off run, on the same layout with the testbench of commit 2aa7b37,
passed: SIGNOFF PASS, 28 checks, with the same figures (setup +0.061 ns, hold +0.061 ns,
power 54.65 mW, IR drop 0.052%, utilization 55.75%), gatesim 24 of 24, coverage 98.74%
and 98.24% (97.8% and 97.2% by the top's bench alone), mutants 28 of 30 and control 19 of
20 (86.7% and 95.0% by the slice's own bench alone, which binds at a release; survivors
12, 20 and 94 as before). Its figures are in ``signoff.csv``.

The simulation checks on the final netlists of both levels (``make checks``) passed:
reset 25 of 25, scan shift 32 of 32 (slice chains of 6,819 and 428 flip-flops), power-off
14 of 14. The slice utilization check, run by hand on the routed slice after its ECO
stage, read 55.75% against the band of 52 to 54%: FAIL, as on run r58.

4. The top
==========

Table 2 gives the top's figures stage by stage, beside run r63, a top-only trial of the
registered RTL without the reset mend, on the same floorplan and flow. The flow's figures
are its own reading in its implementation mode; the ECO stage reads sign-off's extraction
in the func mode.

.. table:: Table 2. Func setup of the top, slow corner

   ======================================  ============================  =====================
   Stage                                   Run r64                       Run r63 (trial)
   ======================================  ============================  =====================
   after the tree's repair (flow)          -1.919 ns, 487 endpoints,     -0.963 ns, 406
                                           -167.9 ns in all              endpoints, -92.5 ns
   global route, after repair (flow)       -1.325 ns, 431 endpoints,     -0.849 ns, 372
                                           -185.8 ns; no overflow        endpoints, -106.1 ns
   detailed route                          0 violations, 1 antenna net   0 violations
   sign-off's extraction, routed top       -1.170 ns; hold -0.053 ns     -0.392 ns; hold
                                                                         -0.051 ns
   ECO round 1 (kept)                      -0.981 ns; hold +0.055 ns     -0.101 ns
   ECO round 2 (kept)                      -0.915 ns; hold +0.060 ns     -0.046 ns; hold
                                                                         +0.060 ns
   ECO round 3                             -0.923 ns (not kept)          -0.053 ns (not kept)
   ======================================  ============================  =====================

The ECO stage's check passed in every mode (scan_shift setup 11.425 ns and hold +0.060 ns
at the fast corner), so the top's variant is the ECO stage's.

After the tree, OpenSTA's reading of the placed top with placement parasitics (sign-off's
func constraints) put the arbiter's phy event registers first: ``closed[7]`` at -2.387 ns
from ``phy_ev_code[23]``, whose path leaves a top-level gate (a nor3_2 with a slew of
1.14 ns) and crosses the core on 0.55 pF of wire, then ``inbound_start[7]`` and ``refused[7]``; the
repair at global route took those paths off the top of the list. Run r63's tree read
-1.166 ns on the same endpoint. The units sit where they sat in run r63: the centres of
the arbiter, completion unit, dispatch, host interface, request sender, matcher and
allocator moved by 55 um at most.

In each of the ECO stage's setup repairs the worst endpoint was the completion unit's
``group_first`` (bits 11 and 14): from the owed, abort and release words through the
search for the first set bit of a word and then of a group, about 40 cells, which run r63
left at -0.034 ns. The third round gained nothing there. At global route, 255 of the
endpoints under zero were the allocator's pending bits from context A's read registers.
The design review (W-40) takes the conclusion: with the same floorplan and an RTL that
differs only in the reset mend, the top ended the ECO stage at -0.05 ns in one run and
-0.92 ns in the other, and these paths need a register.

5. Sign-off of the top, in parts
================================

The top was judged on the ECO stage's result with ``make top-judge-parts``, in the slots
``logic,timing:4``, ``placement,macros,routing,antenna,grid:2`` and ``power,ir:1``,
from 12:55, and once the slice's second run had ended, LVS on one thread and power and IR
drop again on two (13:43 to 14:13). Table 3 gives the verdicts. Its whole sign-off run was not started, since
setup fails and its DRC decks take over 90 minutes at this level (run r60).

.. table:: Table 3. Sign-off of the top in parts, run r64

   =======================  =======  =========================================================
   Check                    Verdict  Figure or first failure
   =======================  =======  =========================================================
   slack                    FAIL     78 of 81 items; func setup -0.915 ns at the slow corner
                                     (also func_sw_off and mbist), 239 of 13,069 endpoints,
                                     -74.54 ns in all, worst from ``word_owed[0]`` to
                                     ``group_first[11]`` in the completion unit; every hold
                                     item passes
   crossings                PASS     24 of 24, the core reset's chain and the new from lists
                                     (commit cbfb30e) included
   equiv, structure, rtl,   PASS     6 of 6, 6 of 6, 6 of 6, 2 of 2
   size
   electrical               PASS     37 of 37
   parasitics, corners      PASS     3 of 3, 18 of 18
   clocks                   FAIL     29 of 32 items; ring_clk port skew 0.679 ns (at most 0.6)
                                     in func, func_sw_off and mbist at the slow corner, 18 of
                                     347 port registers over, worst the top ring node's
                                     ``out_data[7]`` at 4.877 ns against a mean of 4.198 ns
   constrained,             PASS     33 of 33, 3 of 3, 39 of 39
   exceptions, sdc
   placement, macros        PASS     3 of 3, 11 of 11
   routing, antenna, grid   PASS     6 of 6, 1 of 1, 9 of 9
   power, IR                PASS     4 of 4, 3 of 3 (second part): 346.33 mW, each slice at
                                     the 54.65 mW of its own run; IR drop VDD 0.889%, VSS
                                     0.878%, VDD_SW 0.125% (at most 1.1%)
   LVS                      PASS     11 of 11, with the slice's run as the proof of its inside
                                     and the SRAMs as the kit's black boxes
   DRC                      not run  the decks take over 90 minutes on this top (run r60)
   =======================  =======  =========================================================

The function checks (bench, coverage, mutants, gatesim) were not run on the top in this
run. On the RTL of commit cbfb30e with its testbench, sign-off's bench, coverage and
mutant checks of the top passed (12 runs, 98.86% of lines and 98.18% of branches, mutants
28 of 30 and control 18 of 20, survivors 13, 22, 98 and 108 as in the design review's
Table 3-2); the slice's second run holds the bench and gatesim of commit 2aa7b37 through
the top's testbench.

6. Figures and pictures
=======================

``signoff.csv`` holds the figures that the sign-off runs wrote with ``--record``: the
slice's second whole run, and for the top its parts (setup, hold and endpoints from the
timing part; areas and wire length from the layout part; power from the second power
part). The top's first power part ran while the slice's second run had emptied the
slice's report, so it counted no slice power (127.74 mW, the SRAMs' 2.77 mW as the only
macro power, against run r58's 221.36 mW of macros), and its IR drop on VDD_SW read 0%.
The second power part, run once the slice's run had ended, read 346.33 mW with 221.37 mW
of macros and is the one in ``signoff.csv`` and in Table 3.

A DRC run of the flow's routed top (before the ECO stage) was started beside the ECO
stage at 11:52 and stopped after 53 minutes, when the machine had run out of memory and
swap, to leave room for the sign-off runs; it reported nothing. Its LVS, run beside it,
passed 11 of 12 items, with no short and no open, and left the slice's item in error,
since the slice's second run had emptied the report that the item reads.

``pictures/ite_top_r64.png`` is the top after its ECO stage and ``pictures/ite_slice_r64.png``
the slice after its ECO stage, drawn by ``scripts/layout_picture.py`` from their GDS.
The own layout checks (flat timing, current density, summed IR drop, clock report and
the stricter antenna deck) were not run on this run.
