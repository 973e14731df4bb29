.. ---------------------------------------------------------------------------
.. r41_top_channel_straps.rst : top grid with channel and column straps
.. ---------------------------------------------------------------------------

=====================================================================
Run r41: top grid with TopMetal1 straps in the channels, run r37's slice
=====================================================================

1. Result
=========

The top was built from its floorplan on commit 1911cb9 with the routed slice views of run
r37, at 7 threads: routed at 02:12, final report and GDS merge at 02:16. Global route ended
with no overflow. The ECO stage of that commit (a single pass, before the rounds of run r43)
was accepted by its check: func setup at the slow corner -1.692 -> -0.134 ns, hold at the
fast corner -0.133 -> +0.015 ns.

The grid change fixed both grid misses of run r37:

.. table:: Table 1-1. Grid figures, run r37 against run r41

   ===============================  ===================  ===================  ======
   Figure                           r37                  r41                  Limit
   ===============================  ===================  ===================  ======
   VDD static IR drop (sign-off)    1.294%               0.79%                1.1%
   worst static IR drop of the      1.294% (VDD)         0.856%               1.1%
   three rails (sign-off)
   VDD current density, Metal1      92.8%                26.8%                100%
   (own check)
   VSS current density, Metal1      \-                   22.0%                100%
   (own check)
   ===============================  ===================  ===================  ======

Sign-off parts on run r41's top: power PASS at 334.4 mW, IR passes on its figures (the part
ended FAIL only on the ``ite_top:ir`` row of ``signoff/pending``, which no longer had
anything to hold: a stale row fails), routing PASS, antenna PASS on the ECO result. The
own current-density check passed on every layer of the flow's result.

2. Change
=========

Run r37's worst IR drop sat at a clock repeater at the die's bottom edge, and its Metal1
current density at 92.8% of the limit. The cause was in the grid, not the load: the strip
of top rows south of the slices took VDD only through one Metal1 rail in the domain
channel, and the column east of the SRAM row only through a Metal1 rail at (3288, 3901) um.
``flow/ite_top/spines.tcl`` adds, after the grid and before its joins:

- in each channel between slices, a 4 um TopMetal1 strap of each net that the channel was
  missing, from the south strip to the first TopMetal2 strap above the slices, with the
  grid generator's own via definitions;
- in the column east of the SRAM row, a VDD strap joined to the 17 TopMetal2 straps that
  cross it.

3. Not run
==========

The machine that held run r41's build was replaced at about 03:30, so its logs and reports
are gone; the figures above were read off the reports while the run existed. The DRC part,
started at 02:52 on the ECO result, did not end. LVS, the rest part (setup, clocks and
electrical by sign-off) and the own flat timing were not run on this top. Run r44 carries
the same grid change in a whole run.
