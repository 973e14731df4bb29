.. ---------------------------------------------------------------------------
.. r50_whole_run.rst : whole run of commit b638c79
.. ---------------------------------------------------------------------------

=====================================================================
Run r50: whole run of commit b638c79
=====================================================================

1. Result
=========

Run r50 was ``make signoff`` from a clean clone of commit b638c79 on an empty build, at
nice 5, from 20:53. It is the first whole run with the top ECO stage's handling of a
refused buffer (commit 7bff448) and with the slice's 0.30 ns hold uncertainty on its clk
and ring_clk crossings (W-29). Every sign-off check of both levels passed on it.

- The slice passed sign-off (SIGNOFF PASS, 29 checks) at 22:33 with the figures of run
  r48 to the last digit: setup +0.080 ns, hold +0.061 ns, power 53.85 mW.
- The top was routed at 23:11 (final report setup -2.160 ns, hold -0.067 ns), and its ECO
  stage kept all three rounds, the last at setup +0.196 ns and hold +0.023 ns in every mode
  (00:28).
- The top's sign-off ran in its five parts on the ECO result. Each part passed every check
  it holds, and together they hold every check of the configuration. Each part's verdict is
  PARTIAL, so the run prints no single SIGNOFF PASS line for the top.

The layout is of the RTL of commit b638c79. The RTL has since been changed (the mends of
the port defects in the design review's section 2), so this run is the closing run of
that RTL only, and its views are not those of the current RTL.

2. Sign-off of the top
======================

Table 1 gives each part's checks, as ``signoff run`` printed them.

.. table:: Table 1. Sign-off parts of the top, run r50

   ===============================  ========================================================  =====
   Part                             Checks passed                                             Ended
   ===============================  ========================================================  =====
   routing, antenna, grid           antenna 1 of 1, grid 9 of 9, routing 6 of 6               00:41
   power, IR                        power 4 of 4 (334.5 mW), IR 3 of 3                        00:48
   LVS                              11 of 11                                                  01:09
   function, logic, timing, rest    23 checks, among them bench, coverage, mutants, gatesim,  01:16
                                    equiv, crossings, parasitics, electrical 37 of 37, slack
                                    81 of 81, clocks 32 of 32, sdc, levels and goals
   DRC                              3 of 3                                                    01:21
   ===============================  ========================================================  =====

Some figures of the top, from the parts' reports:

::

   setup, func slow            +0.196 ns  phy_tx_ready[4] to u_slice_2/phy_tx_ready[0]
   hold                        +0.023 ns
   port skew, func slow clk     0.295 ns  (limit 0.5)
   port skew, func slow ring    0.346 ns  (limit 0.6)
   slew, worst pin              0.4997 ns at u_core/u_ctx_b/u_macro/A_DIN[12] (limit 0.5952)
   capacitance, worst pin       291.6 fF (limit 300)
   IR drop VDD / VSS / VDD_SW   0.788 % / 0.851 % / 0.123 % (limit 1.1 %)
   power                        334.46 mW

Table 2 compares the run with run r47, the whole run before it.

.. table:: Table 2. Runs r47 and r50

   ==============================  ==========================  ==========================
   Figure                          Run r47 (commit a5e0876)    Run r50 (commit b638c79)
   ==============================  ==========================  ==========================
   slice setup / hold              +0.073 / +0.061 ns          +0.080 / +0.061 ns
   top ECO stage                   stopped in round 1          3 rounds, +0.196 / +0.023 ns
   top slack (sign-off)            -1.617 / -0.125 ns          +0.196 / +0.023 ns
   top clocks                      4 pins over, skew 1.208 ns  pass
   top DRC, LVS                    stopped by the OOM killer   pass, pass
   flat timing, func setup         -1.088 ns                   +0.057 ns
   flat timing, scan_shift hold    -0.274 ns fast              +0.015 ns fast
   slice utilization               54.85 %                     54.92 %
   ==============================  ==========================  ==========================

3. Own checks
=============

``make own-checks`` began once the top's parts had ended. Flat timing passed in every mode
and corner: func setup +0.0565 ns at the slow corner, hold +0.0200 ns at the fast corner,
and scan_shift hold +0.0148 ns fast and +0.1295 ns slow, with no driver lacking
parasitics. The slices' crossings now keep their hold in the flat session, which W-29
expected of the hold uncertainty. Current density passed at both levels (top worst 32.6%
of the limit, on VSS's Metal1). Slice utilization failed at 54.92% against its band of 52 to
54%. The summed IR drop passed (top 0.851% plus slice 0.083%: 0.934% at workload power,
1.168% at 1.25 times it, limits 1.6 and 2.0%), and the clock report was written. The strict
antenna deck had not ended when the run was stopped at the session's end, and has no
verdict here. A second flat-timing run, started by hand while the own checks' run was
under way and writing the same folder, failed on result files that the other run had
deleted; it is not counted.

4. Pictures
===========

``pictures/ite_top_r50.png`` is the top's ECO result, drawn by
``scripts/layout_picture.py`` from its GDS. The slice's picture equals run r48's
(``pictures/ite_slice_r48.png``) byte for byte.
