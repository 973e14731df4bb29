.. ---------------------------------------------------------------------------
.. r45_top_eco_hold_extraction.rst : top ECO round 3 on run r44 and its sign-off parts
.. ---------------------------------------------------------------------------

=====================================================================
Run r45: top ECO round 3 on run r44's top, judged by sign-off
=====================================================================

1. Result
=========

Run r44's build was kept on the machine, so its top was taken up where the run had been
stopped: from the database of its second ECO round (func setup +0.233 ns, hold -0.063 ns
at the context A SRAM's write data). A third round with the hold fix of section 2 (commit
ff7ef26) met setup and hold in every mode on the stage's own extraction, the stage's
check passed it against the flow's routed top, and sign-off's parts then judged it
(variant ``eco``):

.. table:: Table 1-1. Sign-off parts on run r45's top

   ============  =========  ================================================================
   Check         Verdict    Figure
   ============  =========  ================================================================
   slack         pass       setup +0.205 ns (slow corner, func, func_sw_off, mbist), hold
                            +0.031 ns (fast corner, scan_shift); run r37: -0.579 ns
   electrical    open       one pin over: place43245/X 300.4 fF against 300 at the slow
                            corner; every slew passes
   clocks        open       port skew 0.665 ns against 0.5 (slow) at three host input
                            registers behind ``g_skid[1].u_slot_gate``; clock-pin slew
                            271.5 ps against 150 (typical) on 12 pins; scan_shift port skew
                            1.258 ns against 1.2 at ``u_power_ctrl/power[1]``
   power         pass       334.45 mW (each slice with the 53.87 mW of its own run)
   ir            pass       VDD 0.788%, VSS 0.851%, VDD_SW 0.123% (limit 1.1%)
   parasitics,   pass
   corners, sdc,
   constrained,
   exceptions
   placement,    pass       antenna with the note that the slice's inputs carry no antenna
   macros, grid,            values (handled by the partition diodes)
   routing,
   antenna
   drc           pass       the kit's deck on the merged GDS, slices and SRAMs as black boxes,
                            in 116 minutes at 3 threads; density and extra rules not run
   lvs           pass       11 of 11 items, slices and SRAMs as black boxes, 52 minutes
   ============  =========  ================================================================

The parts ran side by side on the variant's database, GDS and the slice's run r44 sign-off:
DRC at 3 threads from 11:52, the timing group (parasitics, corners, slack, clocks,
electrical, sdc, constrained, exceptions) at 5 threads from 12:04 for 87 minutes, power
and IR at 1 thread and then the layout checks at 2 threads from 12:04, and LVS at 1 thread
from 13:34. Their figures were written to ``runs/signoff.csv`` (top setup, hold, power,
areas and wire length), which therefore holds this run's top.

The slack check failed only on its pending row (``nothing fails under the pending row
ite_top:slack: remove the row``), so the row is removed. A further part, the function,
logic and project groups at 3 threads from 14:44, passed lock, design, size, structure,
equivalence, crossings, coverage, bench, RTL match and gate-level simulation (20 of 20, in
46 minutes) on this top's netlists; it had not reached mutants, levels, goals and faults
when the session ended, and it did not record its figures.

2. Hold at the SRAM write data
==============================

In rounds 1 and 2 of run r44 the stage's func pass read -0.063 ns of hold at
``u_core/u_ctx_a/u_macro/A_DIN[50]`` when it loaded the extraction, and its hold repair
then reported +0.050 and +0.060 ns with no cell added at that pin. Repair sets the top up
as unplaced so that the nets it changes are estimated from placement, and once it runs,
every net of the top carries that estimate in place of the extraction. On the estimate the
path from ``u_core/u_req_sender/ctx_a_bits[50]`` met hold, so neither the repair nor the
stage's own hold cells after it saw a miss, and each routed round read -0.063 ns again.
The path on round 2's extraction at the fast corner:

::

   2.228   data arrival (clock 1.779 at ctx_a_bits[50], two sg13g2_buf_1)
   2.049   A_CLK of u_ctx_a/u_macro, behind ten delay buffers of the tree
   0.336   library hold time
  -0.063   slack (VIOLATED)

Commit ff7ef26 reads the extraction again after the hold repair and estimates only the
nets that repair changed, as the scan_shift pass already did for the func pass's nets.
Round 3's func pass then read -0.063 ns again and placed its hold cells on that reading:

::

   eco: extraction_again        318 s  setup   0.238 ns  hold  -0.063 ns
   eco: sg13g2_dlygate4sd1_1 before u_core/u_ctx_a/u_macro/A_DIN[50], hold 0.021 ns, setup 6.104 ns
   eco: sg13g2_dlygate4sd1_1 before u_slice_0/phy_ev_code[0], hold 0.108 ns, setup 1.209 ns
   eco: sg13g2_dlygate4sd1_1 before u_top_ring/u_node/out_first$_DFF_PN0_/D, hold 0.136 ns, setup 8.990 ns
   eco: sg13g2_dlygate4sd1_1 before u_core/u_ctx_a/u_macro/A_DIN[50], hold 0.097 ns, setup 5.902 ns

3. Rounds
=========

Round 3 was run alone (``make top-eco-round``, 8 threads, 10:59 to 11:38) on round 2's
database and extraction, and finished with ``make top-eco-finish TOP_ECO_KEPT=3``
(final report, GDS merge and the stage's check, 11:39 to 12:04). Its five cells were
legalized and nine nets rerouted with no antenna violation. Under the stage's old rule a
round that lost setup was not kept, although round 3 was the first to meet hold; commit
00c6bbc keeps a round that meets setup and hold where the kept round did not.

.. table:: Table 3-1. ECO rounds on run r44's top, stage's extraction, worst of all modes

   =====  ==========  =========  ==========================================
   Round  Setup (ns)  Hold (ns)  Run
   =====  ==========  =========  ==========================================
   \-     -1.404      -0.121     r44, flow's routed top (source)
   1      +0.078      -0.063     r44, commit 90abfff
   2      +0.233      -0.063     r44, commit 90abfff
   3      +0.205      +0.031     r45, commit ff7ef26
   =====  ==========  =========  ==========================================

The stage's check against the source passed in every mode and corner (func slow setup
-1.404 to +0.205 ns, func fast hold -0.121 to +0.059 ns, scan_shift fast hold -0.121 to
+0.031 ns), and sign-off's timing reports read the same figures to the picosecond.

4. Electrical
=============

Run r44's two slew misses (2.723 and 2.568 ns at ``partition_diode_2148/A`` and
``partition_diode_271/A``) were on broadcast nets from the top into two slices each
(``req_bcast_sactive[6]`` to slices 2 and 3, ``req_bcast_sactive[71]`` to slices 0 and 1),
not on switched-slice outputs. The ECO stage's first round found both over the limit and
buffered them, and they read 0.69 and 0.75 ns now. The remaining miss, 300.4 fF at
``place43245/X`` (an ``sg13g2_buf_1`` from placement's repair driving
``req_bcast_sactive[46]`` into slice 3), reads under 300 fF in the stage's session, so the
stage never saw it. Commit 423cb08 puts every net from a top cell into a slice or SRAM
input to the stage's 20% slew and capacitance margins. A round 4 with it on round 3's
result added 21 cells on 1,958 such nets in its func pass, among them an
``sg13g2_buf_8`` (``wire49789``) that now takes ``place43245``'s load. The round ran in a
work folder of its own at 6 threads (13:03 to 14:00, after a first start at 11:40 was
stopped to free memory for the sign-off parts), and its extraction and timing were run by
hand afterwards, since that folder lacked the stage's parasitics folder. Its routed result
read func setup +0.204 ns and hold +0.057 ns, scan_shift hold +0.030 ns (round 3: +0.205,
+0.059 and +0.031 ns). It was not finished, checked against the source or judged by
sign-off, so the capacitance item stays open.

5. Clocks
=========

The port skew miss is in the tree, not the ECO stage: the flow's routed top before the
stage clocks ``g_skid[1].slot_data[66]`` at 5.321 ns at the slow corner and the ECO result
at 5.326 ns. Behind the skid slot gate, a leaf buffer drives 0.438 pF over a long wire to
one of the tree's stray-sink repeaters, and that stage takes 0.692 ns:

::

   4.504 ^ clkbuf_5_18_0_u_core/u_host_if/g_skid[1].slot_clk/X (sg13g2_buf_16)   2 loads, 0.438 pF
   5.197 ^ clkbuf_stray_repeater47577/X (sg13g2_buf_16)                             0.049 pF
   5.325 ^ clkbuf_split_8_1/X (sg13g2_buf_16)
   5.326 ^ u_core/u_host_if/g_skid[1].slot_data[66]$_DFF_P_/CLK

The tree's own log put these registers at -0.097 ns from the mean, on placement
estimates. The fix belongs in the tree step (the stray repeater placed at the leaf buffer,
so that it drives the long wire) and needs a new top run. The clock-pin slew of 271.5 ps at
``g_skid[0].slot_data[53]`` and the scan_shift skew at ``u_power_ctrl/power[1]`` were not
traced.

6. Flat timing
==============

``make flat-timing`` on this top and run r44's slice (routed netlists and the flow's
SPEF files of both levels, no driver without parasitics):

.. table:: Table 6-1. Flat timing, worst slack (ns)

   ===========  =====================  =====================
   Mode         Run r37                Run r45
   ===========  =====================  =====================
   func         setup -0.171,          setup +0.037,
                hold -0.005 (fast)     hold +0.010 (fast)
   scan_shift   hold -0.200 (slow),    hold -0.313 (slow),
                -0.238 (fast)          -0.325 (fast)
   ===========  =====================  =====================

func_sw_off and mbist read as func. Every miss left is a scan_shift hold path across the
ring_clk to clk crossing inside a slice (13 of the 20 worst in ``u_slice_0``), where the
flat session clocks the ring_clk register at 1.462 ns and the clk register at 2.380 ns at
the fast corner, 0.9 ns apart, while the top's tree put the two clock pins of each slice
within 0.066 ns of each other on the slice's early views. Where the 0.9 ns arises was not traced: the slice's own sign-off passes the
same crossings with its two clock pins taken at one instant, so most of it must come from
the top's arrival at the slice's pins after routing, or from the routed slice's latencies
against the early views that the tree balanced on.

Figure ``pictures/ite_top_r45.png`` is this run's top (variant ``eco``), drawn by
``scripts/layout_picture.py`` from its GDS.

7. Not run
==========

The strict antenna deck was started twice on this top's GDS and stopped both times to
free memory for the sign-off parts; it has no figure for this run. Mutants, levels, goals and faults were
not reached (section 1). Run r45 is not a whole run: its top comes
from run r44's flow at commit 90abfff with one ECO round of a later commit, so its
figures do not replace a closing run's.
