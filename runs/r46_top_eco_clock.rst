.. ---------------------------------------------------------------------------
.. r46_top_eco_clock.rst : top ECO round 5 with clock corrections, and its sign-off parts
.. ---------------------------------------------------------------------------

=====================================================================
Run r46: top ECO round 5 with clock corrections, judged by sign-off
=====================================================================

1. Result
=========

Run r45's build was kept on the machine, so its fourth ECO round (commit 423cb08 on run
r45's round 3, see that record, section 4) was taken up with one more round that carries
the clock corrections of section 2 (commit c0f38f4). The round ran on round 4's routed
database and extraction, was finished as the variant's routed result and checked against
the flow's routed top of run r44, and sign-off's parts then judged it (variant ``eco5``,
the round's work folder):

.. table:: Table 1-1. Sign-off parts on run r46's top

   ============  =========  ================================================================
   Check         Verdict    Figure
   ============  =========  ================================================================
   slack         pass       every endpoint in every mode and corner; the figures were not
                            read before the machine was replaced (section 7)
   electrical    pass       every capacitance, slew and fanout within its limit at every
                            corner and mode; the part failed only on its pending row, which
                            is removed (run r45: 300.4 fF at ``place43245/X``)
   clocks        none       no verdict: the part had not ended when the machine was
                            replaced
   power         pass       334.56 mW (each slice with the 53.87 mW of its own run)
   ir            pass       VDD 0.788%, VSS 0.851%, VDD_SW 0.123% (limit 1.1%)
   parasitics,   pass
   corners       pass
   sdc,          none       no verdict, as for clocks
   constrained,
   exceptions
   placement,    pass       as in run r45
   macros,
   grid,
   routing,
   antenna
   drc           none       no verdict, as for clocks
   lvs           none       no verdict, as for clocks
   ============  =========  ================================================================

The parts ran side by side from 19:07 on the variant's database, GDS and run r44's slice
sign-off: the timing group (parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions) at 4 threads, DRC at 3 threads, the layout checks at 2 threads
and then LVS at 1 thread, and power with IR at 1 thread. The strict antenna deck on run
r45's GDS (section 5) ran beside them; memory reached 46 of 47 GB at about 20:00, while
both DRC decks, the timing group, the strict deck and LVS were loaded. Their figures went
to the run's own copy of ``runs/signoff.csv``, which was lost with the machine (section 7),
so the committed file does not hold this run's top.

2. Clock corrections
====================

Commit c0f38f4 gives the ECO stage's func pass a clock step ahead of repair
(``flow/ite_top/eco_clock.tcl``), with four rules, each for a fault that run r45's sign-off
or its flat timing read in the routed tree:

- A clock buffer whose input wire takes more than 0.25 ns at the slow corner moves to the
  nearest net up its own tree whose driver stands within a quarter of the distance and
  drives fewer than eight loads, and clock buffers then go ahead of it until it is back at
  its old driver's arrival. Run r45's stray-sink repeater ``clkbuf_stray_repeater47577``
  hung on a leaf wire routed 2,066 um long (Metal2 to Metal5, 59 vias) for a 586 um span,
  0.369 ns of wire at the slow corner. Moved alone to the gate's root buffer 38 um away, it
  brought its three host input registers 0.77 ns earlier and their setup to -0.44 ns in a
  trial session, so five buffers now restore its arrival (4.047 to 4.580 ns, its old
  driver's 4.582 ns) without the wire.
- A clock buffer whose register loads see more than 0.18 ns of slew at the slow corner
  (150 ps at typical) and that stands more than 150 um from them moves to the load nearest
  their centre: three leaf buffers of the skid slots' gated trees, 587 to 723 um from their
  four registers each, with 0.201 to 0.325 ns of slew; their registers then read 0.044 to
  0.059 ns.
- A register more than 1.15 ns ahead of its clock's register mean at the slow corner gets
  clock buffers at its clock pin: ``u_power_ctrl/power[1]`` got two (1.325 to 1.126 ns
  ahead of the session's mean).
- Where a slice's ring_clk pin arrives ahead of its clk pin, clock buffers go ahead of the
  ring_clk pin while the gap at the slow corner exceeds half a buffer and the fast corner
  keeps ring_clk no later than clk (section 4): five at slice 0 (clk after ring_clk 0.506
  to 0.007 ns slow, 0.267 to 0.065 ns fast) and two at slice 1 (0.223 to 0.023 ns slow,
  0.053 to -0.028 ns fast); slices 2 and 3 have ring_clk after clk already (-0.030 and
  +0.022 ns slow, -0.110 and -0.106 ns fast) and got none.

Nets that the step edits in the database outside repair leave the estimator inconsistent
(EST-0104 in the first trial), so the step loads the parasitics again after its
reconnections and moves and estimates the edited nets from placement. Cells that the stage
moved are now legalized with the new ones, since only cells at their old place and size
are locked. Commit 839ca8e also lowers the tree step's own lead for ``power[1]`` from 1.20
to 1.10 ns at the slow corner, so that a new top run starts under the limit; no top was run
with it.

3. Round 5
==========

The round was run alone (``make top-eco-round``, 8 threads, 18:25 to about 19:00) on round
4's database and extraction in round 4's work folder, and finished with ``make
top-eco-finish TOP_ECO_KEPT=5`` (final report, GDS merge and the stage's check, 18:58 to
19:20). Its func pass read setup -0.440 ns after the clock step in the trial without the
restoring buffers, and +0.009 ns with them; repair took that to +0.215 ns on the
estimate, with hold at +0.060 ns. 41 cells were new, resized or moved and 69 nets rerouted,
with no net over the antenna ratio after routing.

.. table:: Table 3-1. ECO rounds on run r44's top, stage's extraction, worst of all modes

   =====  ==========  =========  ==========================================
   Round  Setup (ns)  Hold (ns)  Run
   =====  ==========  =========  ==========================================
   \-     -1.404      -0.121     r44, flow's routed top (source)
   3      +0.205      +0.031     r45, commit ff7ef26
   4      +0.204      +0.030     r45, commit 423cb08
   5      +0.179      +0.030     r46, commit c0f38f4
   =====  ==========  =========  ==========================================

The stage's check against the source passed in every mode and corner (func slow setup
-1.404 to +0.179 ns, func fast hold -0.121 to +0.060 ns, scan_shift fast hold -0.121 to
+0.030 ns).

4. Flat timing in scan_shift
============================

Run r45's flat timing failed scan_shift hold by up to -0.325 ns (fast) across the ring_clk
to clk crossings inside the slices. The top's session on round 4's result puts the two
clock pins of each slice apart by (late and early arrival, ns):

.. table:: Table 4-1. Arrival at the slices' clock pins, round 4, scan_shift

   =======  ==========================  ==========================
   Slice    slow: clk / ring_clk        fast: clk / ring_clk
   =======  ==========================  ==========================
   0        2.528 / 2.022               1.117 / 0.850
   1        2.372 / 2.149               1.012 / 0.959
   2        2.351 / 2.382               0.973 / 1.083
   3        2.395 / 2.373               1.020 / 1.127
   =======  ==========================  ==========================

The slice's own sign-off times its crossings in scan_shift with both pins at one instant.
In the flat session the two pins belong to two clocks from two ports, with no common path
and the sign-off derates of 5% on each, so a crossing from ring_clk to clk pays the late
clk arrival less the early ring_clk arrival: 1.235 - 0.850 = 0.385 ns at slice 0 (fast),
which with the slice's own hold slack of about +0.06 ns gives the -0.325 ns read. With the
pins in phase the derates alone still cost about 0.1 ns at the fast corner and 0.24 ns at
the slow corner, in either direction. Balancing at the top (section 2, rule 4) removes the
skew at slices 0 and 1; the derate share needs the slices' crossings to keep that much
hold of their own, which is a change to the slice's constraints and a new slice run.
Flat timing was not run on round 5's top: its flat netlists were written, and the machine
was replaced before memory was free for the timing sessions.

5. Strict antenna
=================

The stricter antenna deck ran on run r45's GDS from 18:33 and had not ended after more
than two hours, when the machine was replaced; it gave no figure.

6. Function and logic groups on run r45's top
=============================================

The top's mutants, levels, goals and faults, which run r45 had not reached, ran at 4
threads on run r45's top (variant ``eco``) from 18:31 to 19:05: mutants pass (survivors as
in the design review's Table 3-2), levels pass (run r44's slice signed off), faults is not
applicable (no fault list for this run), and goals stops with an error, since a run with
``--only`` measures none of the bench figures that the goals read; goals needs a whole
run. Round 5 adds clock buffers and rerouted wires only, and these checks were not run on
it.

Figure ``pictures/ite_top_r46.png`` is this run's top (variant ``eco5``), drawn by
``scripts/layout_picture.py`` from its GDS.

7. Not run
==========

Run r46 is not a whole run: its top comes from run r44's flow at commit 90abfff with ECO
rounds 3 to 5 of later commits, so its figures do not replace a closing run's. The slice
was not run again; own slice utilization stays at run r37's 54.85%.

The machine was replaced at about 20:55, while the timing group, DRC and LVS still ran,
and its build folder went with it: databases, extraction, reports, logs and the run's copy
of ``runs/signoff.csv``. The figures above are those read from the stage's reports and the
parts' logs before then. No verdict was given on clocks, sdc, constrained, exceptions, DRC
and LVS; the slack part's figures, flat timing on round 5 and the stricter antenna deck
were not read; a continuous-integration rehearsal of commit a5e0876 had not ended. Run r47,
a whole run of that commit, takes the rounds up from an empty build folder.
