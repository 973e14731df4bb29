.. ---------------------------------------------------------------------------
.. r40_release.rst : release 1.0 of the hand-off
.. ---------------------------------------------------------------------------

=====================================================================
Run r40: release 1.0
=====================================================================

1. Release
==========

Release 1.0 of Heideite-ITE is the commit that carries this record, tagged ``v1.0``. The
slice ``ite_slice`` is signed off. The top ``ite_top`` is **not signed off**: the release is
made from the best routed top that exists, and the misses below stand in
``signoff/pending``.

.. table:: Table 1-1. Verdicts of release 1.0

   ===========  ========================================  =====================================
   Level        Verdict                                   Run
   ===========  ========================================  =====================================
   ite_slice    SIGNOFF PASS, whole run and               r37 (variant ``eco``)
                ``--release`` (30 checks pass)
   ite_top      not signed off: setup -0.297 ns on 7      r39 (run r37's routed top after the
                endpoints, port skew 0.510 ns, slew 2.51  ECO stage of commit 2d316ba), judged
                ns at one clamp input, VDD IR drop        by parts; DRC, power and IR of run
                1.294%; DRC passed on run r37's top       r37's top
   ===========  ========================================  =====================================

2. Sign-off runs
================

- ``signoff run signoff/ite_slice.toml -D variant=eco --release -j 3`` on run r37's build,
  from 22:42 to 23:34 in run r37's clone: **SIGNOFF PASS ite_slice: 30 passed; not
  applicable: frozen, rebuilt, levels, faults**. Its record check compared the run's 18
  figures with runs/signoff.csv and passed. Its notes say what it left out: the kit's extra
  DRC rules (a release of over 10,000 cells) and density, the inside of the kit's SRAMs
  (black boxes in DRC and LVS), glitch power, and four crossings listed with a reason and
  not verified; two mutants survive (28 of 30, 93.3% by the design's own bench).
- The top's ``--release`` run was not made: nothing may be open at a release, and the top
  has open items, so its verdict is known to be FAIL; its whole run would take over two
  hours on this machine.
- The top of run r39 was judged in three parts of run r37's build, without recording
  figures: routing, antenna and grid pass (no open net; run r37's ECO result had 29), the
  rest part fails on setup (-0.297 ns, 7 endpoints) and the clamp input's slew, LVS passes
  (11 of 11). DRC, power and IR were not run on it; run r37's top, from which it differs in
  about 300 rerouted nets and 160 cells, passed DRC and read 334.8 mW and the IR drops of
  section 1.

3. Hand-off
===========

``make handoff`` collected the views into run r37's build folder (``build/handoff``), with
``BUILD`` at that build, ``TOP_FINAL_VARIANT=r39`` and a sign-off folder whose slice and IR
parts are run r37's. The manifest lists 32 files (1326.5 MB) with their sizes and sha256
sums, and names the runs and commit 22d2960:

- ``ite_slice``: GDS, LEF, netlist with and without supply pins, Liberty at slow, typical and
  fast (each written in a session of its own, without input drivers), SPEF at each corner,
  SDC of func, scan_shift and mbist, pin order;
- ``ite_top``: GDS with the slices merged, LEF, UPF, netlist with and without supply pins,
  Liberty at the three corners (clock tree 2.231, 1.499 and 1.086 ns, falling from slow to
  fast as the view check requires), SPEF at each corner, SDC of func, func_sw_off,
  scan_shift and mbist, pin order;
- ``power.csv``: workload power of each rail in func mode (top 334.79 mW; VDD 227.05 mW,
  VDD_SW 107.74 mW; one slice 53.87 mW), leakage of each level, and the static drops; power
  in the other modes is not available, since sign-off runs the workload in func mode only.

No view is committed; ``make handoff`` rebuilds them from a run's build.

4. Not run or not met
=====================

- The top's misses of Table 1-1, and run r37's own checks that fail: flat timing (func
  setup -0.171 ns, scan-shift hold -0.238 ns at the fast corner, on run r37's ECO result
  with its 29 open nets), the top's current density (VDD Metal1 rail at 92.8% of the limit
  against 70%), the slice's utilization (54.85% against the band of 52 to 54%). The summed
  IR drop passes (1.693% at 1.25 times the workload, limit 2.0%).
- The own checks were run on run r37's ECO result of the top, not on run r39's.
