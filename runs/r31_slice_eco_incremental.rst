.. ---------------------------------------------------------------------------
.. r31_slice_eco_incremental.rst : hold and antenna ECO on the slice of r29
.. ---------------------------------------------------------------------------

==========================================================
Run r31: hold and antenna ECO on the routed slice of r29
==========================================================

1. Result
=========

The ECO stage (``make slice-eco``) now repairs only hold and antennas and is checked on
extracted parasitics before its result is kept. Run on a copy of run r29's routed slice at 3
threads, it met hold in every mode at every corner, left no net over the antenna ratio, and
kept setup where run r29 had it (-0.031 ns against -0.032 ns at sign-off, on the same two
endpoints). The result was judged by ``signoff run signoff/ite_slice.toml --only
timing,antenna -j 3 -D variant=eco`` from the branch's own checkout. The top was not
rebuilt on it.

2. Cause of run r30's loss
==========================

Run r30's flow pass ran ``repair_design`` on a database whose antenna diodes had been added
after detailed routing. The resizer counts a diode as a load, so it found 68 nets over the
fanout limit of 8 (RSZ-0035) that have at most eight real loads, and inserted 100 buffers
(RSZ-0038). Sign-off sets diodes aside in its fanout count, so none of those nets had
failed there.

::

   [INFO RSZ-0035] Found 68 fanout violations.
   [INFO RSZ-0038] Inserted 100 buffers in 68 nets.
   eco: repair_design    167 s  setup  -0.536 ns  TNS  -15.646 ns

Of the 95 fanout buffers, 94 were ``sg13g2_buf_1``, sized on placement estimates, and 56
stood in the matcher. On sign-off's extraction ``u_matcher/fanout38142`` drove 460 fF with
a 2.89 ns slew on the path from ``lane_sactive[121]`` to ``entry_valid[55]``, which read
-1.145 ns. The stage's own report did not show it, because every net that repair touches
is priced from placement and nothing was extracted after routing. A comparison of the
DEFs shows how far the reroute spread (Table 2-1).

.. table:: Table 2-1. Nets of run r29's slice rerouted by each stage

   ===============================================  ===========  ===========
   Nets                                             r30          r31
   ===============================================  ===========  ===========
   new nets                                         165          68
   existing nets with changed pins                  135          70
   existing nets rerouted with unchanged pins       343          32
   of them clock nets                               8            3
   ===============================================  ===========  ===========

The detailed router still moves some neighbours in its repair passes. Locked cells and
untouched wires do not prevent that, so a reroute has to be judged on extraction.

3. Stage
========

The scan-shift pass loads run r29's database with the flow's extraction of it
(``6_final.spef``) at both corners, records every cell and every net's pins, places diodes on
the nets that the source left over the ratio with all cells locked, and repairs hold in the
scan-shift mode. The flow pass repairs hold in the flow's own mode, legalizes the new cells
with every unchanged cell locked, destroys the wires of the nets whose pins changed or
whose cells are new or moved, and routes. A net still over the ratio after routing gets
diodes and another detailed route, which was not needed here. Neither ``repair_design`` nor
setup repair runs. Table 3-1 gives the steps.

.. table:: Table 3-1. Steps of the stage

   ===========================  =========================================================
   Step                         Figure
   ===========================  =========================================================
   antenna diodes               3 nets, 6 diodes (GRT-0015), no other cell moved
   scan-shift hold repair       68 hold buffers, hold -0.010 to +0.060 ns, pass 3.5 min
   flow-pass hold repair        no endpoint left (RSZ-0033)
   changes                      74 new cells, 138 nets rerouted (68 of them new)
   detailed route               32 min at 3 threads, 388 violations to 0
   antennas after routing       no net over the ratio
   final report and GDS         6 min
   check of the result          5 min, six sessions of one thread
   ===========================  =========================================================

4. Check before use
===================

``slice-eco-check`` runs at the end of ``slice-eco``. It times the source and the result
alike, each on the flow's final-report extraction by the kit's OpenRCX rules, in one session
for each mode with both corners. A mode and corner fails when its worst setup or hold
slack falls more than 0.010 ns (``ECO_MARGIN``) below the source's, or below 0.100 ns
(``ECO_GUARD``) where the source had more. On a failure the result's ``6_final.*`` files
are renamed to ``*.rejected`` and the target fails, so that neither the views nor sign-off
can take them. Table 4-1 gives its figures for this run.

.. table:: Table 4-1. Check of the stage (ns, flow extraction at nominal RC)

   ================  ===========  ==========  ==========  ==========  =======
   Mode, corner      Setup r29    Setup r31   Hold r29    Hold r31    Verdict
   ================  ===========  ==========  ==========  ==========  =======
   func slow         0.080        0.081       0.104       0.224       pass
   func fast         1.984        1.984       -0.010      0.058       pass
   scan_shift slow   11.374       11.374      0.104       0.224       pass
   scan_shift fast   15.174       15.174      -0.010      0.058       pass
   mbist slow        0.080        0.081       0.104       0.224       pass
   mbist fast        1.984        1.984       -0.010      0.058       pass
   ================  ===========  ==========  ==========  ==========  =======

The check was seen to fail on a bad input: with copies of run r30's result and its flow
extraction as the result, it rejected both slow-corner setup rows and renamed the files.

::

   mode corner           setup        eco       hold        eco  verdict
   func slow             0.080     -0.549      0.104      0.227  FAIL (setup)
   mbist slow            0.080     -0.549      0.104      0.227  FAIL (setup)
   scan_shift slow      11.374     11.173      0.104      0.227  pass

The check reads the nominal extraction at both corners, where sign-off scales capacitance
by 1.12 and 0.88, so its setup reads about 0.11 ns better and its hold 0.013 ns better
than sign-off's. On run r30's result it read -0.549 ns where sign-off read -1.145 ns, since
the slow nets' delay grows faster than their capacitance. It compares source and result on
the same footing, which is what it decides on, and a result that passes still goes to
sign-off.

5. Sign-off
===========

Table 5-1 compares sign-off's figures for run r29's slice, run r30's ECO result and this
stage's result.

.. table:: Table 5-1. Sign-off of the slice before and after each ECO

   =========================  ======================  ======================  ======================
   Figure                     r29 (flow's final)      r30                     r31
   =========================  ======================  ======================  ======================
   setup, func and mbist      -0.032 ns, 2 endpoints  -1.145 ns, 107          -0.031 ns, 2 endpoints
   hold, fast, every mode     -0.023 ns, 3 endpoints  met                     +0.048 ns
   slew and capacitance       none over               65 and 17 pins over     none over
   antenna                    3 nets                  none                    none
   =========================  ======================  ======================  ======================

The two setup endpoints are run r29's own (``u_tx/u_tag_state/u_sram/u_macro/A_DOUT[26]`` into
the MBIST capture register, 0.036 ns in all), which the stage leaves alone. The clocks group
stays open on run r29's three gated-clock pins (243.5 ps at typical), which the stage does
not touch. The antenna check's only failing item is its pending row, under which nothing
fails any more.

6. Not run
==========

- Only the timing and antenna groups of sign-off were run on the result. DRC, LVS, routing,
  grid and IR were not, though the stage changed wiring on 170 nets.
- The top was not rebuilt on the changed slice, and the slice's views were not written from
  it.
- ``make signoff`` does not call the stage yet.
