.. ---------------------------------------------------------------------------
.. r35_slice_eco_signoff_parasitics.rst : slice ECO on sign-off's parasitics
.. ---------------------------------------------------------------------------

============================================================
Run r35: slice ECO on sign-off's parasitics, slice of r33
============================================================

1. Result
=========

The ECO stage (``make slice-eco``) now extracts the routed slice as sign-off does and
repairs slew, capacitance and setup on those parasitics before it repairs hold. Run on a
copy of run r33's routed slice (variant ``base``) at 4 threads, it took setup in func and
mbist from -0.331 ns to +0.073 ns at sign-off, left no pin over a slew or capacitance
limit and no net over the antenna ratio, and kept hold at +0.061 ns. The result was judged
by ``signoff run signoff/ite_slice.toml -D variant=eco --only
slack,electrical,antenna,routing -j 4`` from the branch's own checkout. The top was not
rebuilt on it.

2. Cause
========

Run r33's stage was accepted by its check (func slow setup 0.131 ns on both sides, hold
fast 0.017 to 0.062 ns), and sign-off then read the same slice at -0.331 ns:

::

   fail setup/func/slow_1p08V_125C: -0.331 ns (at least 0), u_tx/g_phy[0].u_frame/slot_q[2]$_DFFE_PN0P_/Q
        to u_tx/g_phy[0].u_frame/stage_data_q[27]$_DFFE_PN0P_/D; 10 of 7581 endpoints miss, by 1.554 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_tx/g_phy[0].u_frame/_7488_/A1 2.538 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tx/g_phy[0].u_frame/place31766/X 390.8 fF (at most 300)

The stage, its check and the flow's final report all read the flow's ``6_final.spef``. Two
differences separate it from what sign-off reads, as Table 2-1 shows.

.. table:: Table 2-1. Parasitics of the routed slice

   ============================  ==============================  ==============================
   Item                          Flow's final report             Sign-off
   ============================  ==============================  ==============================
   extraction rules              kit's OpenRCX patterns          the same
   cut resistance                contact 22 ohm, other cuts 0    Via1 to Via4 20 ohm, TopVia1
                                 (technology LEF)                4 ohm, TopVia2 2.2 ohm
   capacitance, slow corner      nominal (C_UNIT 1 PF)           C_UNIT 1.12 PF
   capacitance, fast corner      nominal                         C_UNIT 0.88 PF
   ============================  ==============================  ==============================

At the slow corner the stage therefore saw 12% less capacitance than sign-off. The failing
path runs through four placement buffers that drive long nets, ``place31775``
(``sg13g2_buf_4``, 541 fF), ``place31773`` (``sg13g2_buf_2``, 270 fF, 1.04 ns),
``place31772`` (``sg13g2_buf_4``, 339 fF) and ``place28812`` (``sg13g2_buf_16``, 445 fF),
so its delay grows faster than the capacitance. The stage repaired only hold and antennas,
so nothing of setup, slew or capacitance was touched in any case.

The first run of the new stage showed a third difference. The port budgets count from the
register nearest the mean clock arrival, which the SDC picks as it is read. The stage and
its check read the SDC before the SPEF, and with both corners loaded, so they timed the
ports from another register than sign-off. A phy input path through a scan-shift hold
buffer read +0.031 ns in the check and -0.035 ns at sign-off:

::

   fail setup/func/slow_1p08V_125C: -0.034558 ns (at least 0), phy_tx_ready[0] to
        u_tx/g_phy[0].u_frame/out_data_q[26]$_DFFE_PN0P_/D; 4 of 7581 endpoints miss, by 0.08109 ns in all

3. Fix
======

The stage extracts the source with OpenRCX and the kit's patterns after setting the cut
resistances of Table 2-1, and writes the nominal SPEF as two copies whose ``C_UNIT`` line
reads 1.12 PF and 0.88 PF. On run r33's slice this SPEF equals sign-off's in every value
(only the hierarchy divider is written differently), and the stage's first timing read
-0.331 ns and 10 endpoints, as sign-off did. The SPEF is read before the SDC. The flow pass
then repairs in this order:

- Each net with a pin within 5% of its slew or capacitance limit gets a stronger driver of
  the same function (``sg13g2_buf_1`` to ``sg13g2_buf_2`` and so on), until no pin is left.
  ``repair_design`` is still not used, since it counts antenna diodes as fanout (run r30).
- ``repair_timing`` sizes cells up to a setup margin of 0.05 ns without buffers, in passes
  that repeat while they gain. No estimate source is set during sizing, so a resized cell
  keeps the extracted parasitics of its nets.
- Buffers are allowed only where sizing leaves a path under the margin, on placement
  estimates. None were needed here.
- Hold is repaired as before.

Cells stay locked except those that were added or resized, and only their nets are
rerouted. Table 3-1 gives the steps of the final run.

.. table:: Table 3-1. Steps of the stage on run r33's slice

   ===========================  =========================================================
   Step                         Figure
   ===========================  =========================================================
   extraction of the source     under a minute, one thread; equal to sign-off's SPEF
   scan-shift pass              1 antenna diode, 10 hold buffers, 1.6 min
   slew and capacitance         5 drivers upsized, no pin left within 5% of a limit
   setup sizing                 2 passes, 9 cells upsized, -0.331 to +0.053 ns
   buffers for setup            none needed
   flow-pass hold repair        no endpoint left (RSZ-0033)
   changes                      23 cells new or resized (12 resized in all), 51 nets rerouted
   detailed route               10 min at 4 threads, 482 violations to 0
   antennas after routing       1 net (``u_sense/u_sram/_0_``), a diode and another route, 10 min
   final report and GDS         4 min
   check of the result          4 min, two extractions and twelve sessions, three at a time
   whole stage                  32.5 min at 4 threads (37 min at 3 threads in the first run)
   ===========================  =========================================================

4. Check before use
===================

``slice-eco-check`` extracts the result as above and times source and result alike, one
session for each mode and corner with the SPEF read before the SDC, as sign-off does. A
mode and corner fails when its worst setup or hold slack falls more than 0.010 ns below the
source's, or below 0.100 ns where the source had more, or when more pins break the slew or
the capacitance limit than in the source. A failed result is renamed, as before. Table 4-1
gives its figures for the final run.

.. table:: Table 4-1. Check of the stage (ns and pins over a limit, sign-off's parasitics)

   ================  ===========  ==========  ==========  ==========  =========  =======
   Mode, corner      Setup r33    Setup r35   Hold r33    Hold r35    Slew, cap  Verdict
   ================  ===========  ==========  ==========  ==========  =========  =======
   func slow         -0.331       0.073       0.219       0.234       2, 1 to 0  pass
   func fast         1.976        1.977       0.021       0.061       0, 1 to 0  pass
   mbist slow        -0.331       0.073       0.219       0.234       2, 1 to 0  pass
   mbist fast        1.976        1.977       0.021       0.061       0, 1 to 0  pass
   scan_shift slow   10.917       10.915      0.209       0.210       2, 2 to 0  pass
   scan_shift fast   15.186       15.186      0.021       0.061       0, 1 to 0  pass
   ================  ===========  ==========  ==========  ==========  =========  =======

Every figure of the source side equals sign-off's own reading of run r33's slice.

The check was seen to fail on a bad input. ``make slice-eco-check-bad`` takes the accepted
result as the source and the unrepaired slice of run r33 as the result, linked into a
scratch folder. The target passes only when the check rejects both slow-corner setup rows
and renames the linked database. It rejected all six rows (three are shown), and the
source stayed in place:

::

   mode corner         setup      eco     hold      eco   slew    eco    cap    eco  verdict
   func fast           1.977    1.976    0.061    0.021      0      0      0      1  FAIL (hold)
   func slow           0.073   -0.331    0.234    0.219      0      2      0      1  FAIL (setup)
   scan_shift slow    10.915   10.917    0.210    0.209      0      2      0      2  FAIL (slew)
   slice-eco-check: result rejected, see .../eco_check_bad/6_eco_check_bad.txt

5. Sign-off
===========

Table 5-1 compares sign-off's figures for run r33's routed slice, run r33's accepted ECO
result, the first run of this stage and its final run. The first two columns come from
sign-off's own runs (the source judged on the copy with ``-D variant=base``, run r33's
result from run r33's whole run).

.. table:: Table 5-1. Sign-off of the slice of run r33 before and after each ECO

   =========================  ======================  ======================  ======================  ======================
   Figure                     r33 routed (source)     r33 ECO result          r35, first run          r35
   =========================  ======================  ======================  ======================  ======================
   setup, func and mbist      -0.331 ns, 10           -0.331 ns, 10           -0.035 ns, 4            +0.073 ns
                              endpoints, -1.554 ns    endpoints, -1.554 ns    endpoints, -0.081 ns
   hold, fast, every mode     +0.021 ns               +0.061 ns               +0.061 ns               +0.061 ns
   slew, slow corner          2 pins over             2 pins over             none over               none over
   capacitance                1 pin over (2 in        1 pin over (2 in        none over               none over
                              scan shift)             scan shift)
   antenna                    1 net                   none                    none                    none
   routing                    clean                   clean                   clean                   clean
   =========================  ======================  ======================  ======================  ======================

The worst setup path of the final result is ``u_matcher/copy_abort`` to
``u_matcher/failed_mask[52]`` at +0.073 ns, where the check also read +0.073 ns. The slack
group fails only on its pending row, under which nothing fails any more, and the antenna
group likewise.

The pending rows for the slice's slack and antenna are not part of this change.

6. Not run
==========

- Only the slack, electrical, antenna and routing groups of sign-off were run on the
  result. DRC, LVS, clocks, grid and IR were not.
- The top was not rebuilt on the changed slice, and the slice's views were not written
  from it. ``make signoff`` was not run with the new stage.
- The stage's sessions hold both corners, so its own port paths are timed from a register
  that may differ from sign-off's, for setup and hold. On the first run's result such a
  session read the phy input path 4 ps worse than sign-off, within the setup margin, but
  the difference is not bound.
- The hold buffers of the scan-shift pass have no extracted parasitics in the flow pass,
  and no wire at all while no estimate source is set, so the sizing passes see their nets
  without wire.
- Reading the SPEF first changed the scan-shift pass's port reference too, so it placed
  10 hold buffers where the first run placed 13. Hold at sign-off was +0.061 ns in both.
- The net ``u_sense/u_sram/_0_`` took a second detailed route for its antenna diode, as in
  run r33's stage.
