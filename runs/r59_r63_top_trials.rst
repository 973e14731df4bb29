.. ---------------------------------------------------------------------------
.. r59_r63_top_trials.rst : top trials on the registered top RTL
.. ---------------------------------------------------------------------------

=====================================================================
Runs r59 to r63: top trials on the registered RTL and a new floorplan
=====================================================================

1. Purpose
==========

Run r58 routed the top of commit 1eb39e6 with 2,963 global-route overflows and 4,972
detailed-route violations at the inner corner of the L, and sign-off's extraction read
func setup -2.286 ns on 825 endpoints. Runs r59 to r63 are top-only trials that look for
the cause of each and test the fixes. Each trial is a clean clone with the top placed and
routed by ``make top-back`` on run r58's tree-stage slice views, at 6 threads. The slice
is unchanged, so run r58's routed slice views serve the ECO stage and the GDS merge.

The RTL of every trial is the registered top RTL (commit f3299c4 and its documents). The
reset mend of the kept target tables (commit 3020502), which adds two flip-flops and a
synchronous reset to the registers in front of the tables' SRAM ports, came after the
trials and has no layout.

2. Causes
=========

**Congestion.** In run r58's placement, 1,587 nets crossed x = 0.6 W through the bus
strip, against the 1,192 (slices 2 and 3, host) that its height is sized for at 60% of
the Metal3 and Metal5 tracks. The allocator's and the matcher's record decoders and the
host interface's skid entries had settled in the strip east of the corner (about 50,000
um\ :sup:`2` of their cells), so their wide outputs crossed the line as well. The
overflow lay in the tile column from x = 3158 to 3553 um, 2,452 of it horizontal.

**Repair effort.** The implementation mode leaves ``test_mode`` free. It timed the raw
``rst_n`` port through the synchronizers' test-mode bypass into 7,000 reset pins at the
functional period (up to -2.2 ns), and ``scan_en`` into 426 ``ring_clk`` registers at the
crossing bound (up to -2.4 ns). Both paths exist only in scan_shift, which sign-off times
at 40 ns. They filled the worst fifth of the endpoints that repair works on, so the real
functional paths were barely repaired: on run r60's tree, the flow's mode read 7,220
violating endpoints, while the func mode read 582.

**Distance.** On run r60's global route, 235 of the 269 endpoints under zero started at
context A's read registers, at the SRAM row's west end, 2 mm from the allocator. The
weak drivers on these long nets (an ``o21ai_1`` on 141 fF, 2.1 ns of slew) were left to
the ECO stage.

3. Trials
=========

Table 1 gives what each trial changed and what it reached. Setup after the tree is the
func mode at the slow corner on placement parasitics (OpenSTA on the tree's database,
sign-off constraints), and the routed figures are the ECO stage's readings on sign-off's
extraction.

.. table:: Table 1. Top trials

   =====  ============================================  ========  ========  ======================  ===============================
   Run    Change                                        Crossing  Overflow  Setup after the tree    Further
   =====  ============================================  ========  ========  ======================  ===============================
   r58    (whole run, commit 1eb39e6)                   1,587     2,963     -2.572 ns, -922 ns,     routed -2.286 ns, 825 endpoints;
                                                                            1,120 endpoints         4,972 router violations
   r59    registered RTL                                1,390     yes       -2.274 ns, -480 ns,     stopped in global routing's
                                                                            392 endpoints           overflow iterations
   r60    r59 and the bus strip blockage                1,049     0         -2.218 ns, -506 ns,     routed, 2 router violations,
                                                                            582 endpoints           ECO stage, sign-off parts
   r61    r60, flow-mode bounds, 2 event registers      \-        0         -2.163 ns, -581 ns,     stopped in global routing
          placed at the phy ports                                           970 endpoints
   r62    r61 and the SRAM row order                    \-        0         -2.891 ns, -214 ns,     stopped in detailed routing
                                                                            420 endpoints
   r63    r62 without the event registers' placement    \-        0         -1.166 ns, -93.5 ns,    routed, 0 router violations,
                                                                            311 endpoints           ECO stage
   =====  ============================================  ========  ========  ======================  ===============================

Run r61's arbiter event registers (``closed`` and ``refused`` of each phy), placed in the
south strip under their ports, made the input paths short, but the clock reached them
there at 7.115 ns against 4.42 ns at the arbiter, and the paths from them into the arbiter
missed by 1.45 ns (``closed[7]`` to ``inbound[7]``, run r62). The placement was left out
in run r63, where the phy event inputs miss by up to 1.166 ns after the tree.

4. Run r60 to the end
=====================

Run r60's global route took 27 minutes (run r58: 45) and ended with no overflow on any
layer; the detailed router took 46 minutes and left 2 Metal2 spacing violations in the
west arm (at (2353.8, 3693.6) and (1483.6, 3579.3) um), and antenna repair left none. The
ECO stage ran its three rounds in 85 minutes and its check passed:

.. code-block:: text

   round      setup      hold  verdict
   1         -0.543     0.052  kept
   2         -0.336     0.060  kept
   3         -0.167     0.060  kept

   mode corner             setup        eco       hold        eco  verdict
   func slow              -1.303     -0.167      0.010      0.140  pass
   func fast               1.399      1.718     -0.021      0.060  pass
   scan_shift slow        12.955     12.983      0.010      0.134  pass

After round 3 the worst paths are the completion unit's abort words into its group flags
(-0.167 ns) and context A's read registers into the allocator's pending table (-0.111
ns), with -1.8 ns in all.

Run r60's top was then judged in parts on the ECO stage's result (``make top-judge-parts``
with slots of its own; a part's verdict is PARTIAL and signs nothing off). Table 2 gives
the verdicts.

.. table:: Table 2. Sign-off parts of run r60's top

   ==================================  =======  ==================================================
   Check                               Verdict  Figure or first failure
   ==================================  =======  ==================================================
   slack                               FAIL     78 of 81 items; func, func_sw_off and mbist setup
                                                -0.167 ns at the slow corner, 32 of 13,066
                                                endpoints, -1.85 ns in all; hold +0.060 ns (fast)
   routing, antenna, grid              PASS     0 router violations, 14.2 m of wire; the pending
                                                rows of run r58 matched nothing
   placement, macros, power,           PASS     IR drop 0.908% at worst; clock slew 85.8 ps
   parasitics, electrical, corners,
   ir, crossings
   clocks, sdc, constrained,           PASS     clock slew 85.8 ps, port skew 1.027 ns; the clocks
   exceptions                                   row of run r58 matched nothing
   lvs                                 ERROR    11 of 12 items pass: 0 shorts, 0 opens, 1,900,411
                                                instances and 124,052 nets compared; the slice's
                                                item needs the slice's own sign-off run, which the
                                                trial's build does not hold
   drc                                 not run  the kernel stopped the deck runner (exit -9) after
                                                90 minutes, while LVS and the ECO stage of run r63
                                                ran beside it
   ==================================  =======  ==================================================

The function and logic checks, levels, goals and the own checks were not run on run r60:
its RTL is not the present one.

5. Run r63
==========

Run r63's global route took 28 minutes and ended with no overflow; the detailed router
ended its main rounds with no violation, and antenna repair with none. Sign-off's
extraction of the routed top read func setup -0.392 ns (-4.9 ns in all) and hold -0.051
ns. The ECO stage's rounds:

.. code-block:: text

   round      setup      hold  verdict
   1         -0.101     0.060  kept
   2         -0.046     0.060  kept
   3         -0.053     0.060  not kept

After round 2 two endpoints miss, by -0.1 ns in all: the completion unit's release words
into its wanted-lane exclusions (-0.046 ns) and into its group flags (-0.034 ns). The phy
event inputs of the arbiter keep +0.030 ns, and context A's read registers +0.083 ns.
The stage's check passed in every mode and corner (func slow: setup -0.392 to -0.046 ns,
hold -0.008 to +0.234 ns; func fast: hold -0.051 to +0.060 ns), so the variant is the
stage's. Run r63 was not judged by sign-off.

6. Pictures
===========

``runs/pictures/ite_top_r60.png`` and ``runs/pictures/ite_top_r63.png`` show each trial's
top after its ECO stage (``scripts/layout_picture.py`` on the stage's GDS). The bus strip
east of the notch holds wires and clamps only, where run r58's picture shows the router's
detours at the corner.

7. Not run
==========

No trial carries the reset mend of the kept target tables, so the current RTL has no
layout. No trial ran the top's function checks, its own checks or flat timing. Run r59's
overflow count was not read before it was stopped.
