.. ---------------------------------------------------------------------------
.. r22_slice_wire_rc.rst : wire parasitics calibrated to extraction
.. ---------------------------------------------------------------------------

==============================================================
Run r22: slice wire parasitics calibrated to the extraction
==============================================================

1. Result
=========

The slice of run r16 read -1.55 ns in the flow after repair at global route and -4.153 ns
at sign-off, with 150 slew and 76 capacitance misses. Three causes were found on run r16's
databases, and the flow was changed for each. A global route with repair from run r16's
tree database (variant ``rc5``, 2 threads, 73 minutes) then read -1.667 ns with no slew and
no capacitance miss on the calibrated estimate. That slice was not routed in detail or
judged by the sign-off command, so the gap between the flow and sign-off after these
changes is not measured yet.

OpenSTA on sign-off's flattened copy of the routed slice with sign-off's slow SPEF gives
sign-off's figures exactly (-4.153 ns, TNS -321.4, 150 and 76 misses). On ``6_final.odb``
itself 1,903 drivers go unannotated, since their hierarchical names are escaped.

2. Causes
=========

.. table:: Table 2-1. Wire capacitance, fF/um

   ===================================  ======  ======  ======  ======
   Source                               Metal2  Metal3  Metal4  Metal5
   ===================================  ======  ======  ======  ======
   sign-off extraction, slow corner     0.158   0.190   0.207   0.222
   the platform's per-layer values      0.169   0.183   0.166   0.086
   ===================================  ======  ======  ======  ======

- Wire capacitance: the global-route estimate held the 200 largest nets at 0.58 of their
  extracted capacitance (all nets 0.86). The two nets that cost the worst path 4.8 ns were
  estimated at 81 and 129 fF against 137 and 247 fF extracted, with slews of 1.55 and 1.79 ns
  under the 2.507 ns limit, so repair passed them. No cell or net was marked don't-touch.
- Detours: the same two nets are 121 and 387 um long at placement, 727 and 1,217 um in the
  global route, 572 and 1,136 um routed. The 200 largest nets are 2.14 times their placed
  length in the global route and 1.86 times routed, around the frame builders where the
  slots' buses meet. The detailed router stays within its guides.
- Last reroute: the flow's last incremental route after timing repair reroutes every changed
  net, and nothing checks them again. In the trial it took one nand4_1 output to 302 fF and
  a 5.4 ns slew; the flow's log read -1.59 ns where the written database reads -4.90 ns.
- Ties: the 164 tie cells on the tag-state SRAM's inputs stood up to 747 um from their pins,
  and every one of those nets extracts above 100 fF. Repair never buffers a constant; these
  are 31 of sign-off's slew misses.

3. Changes
==========

- ``flow/common/layer_rc.tcl``: per-layer capacitance fitted to sign-off's slow extraction
  over the 8,070 nets longer than 200 um (fast at 0.88 of it against 1.12, the extraction's
  own scale), 0.44 ohm/um and 20 ohm a cut. Of the nets that the fit puts above 100 fF,
  sign-off reads a median of 1.02 times the fit, 1.18 at the 99th percentile. Placement keeps
  the platform's wire values. Both levels use it; the top repairs nothing at global route.
- ``flow/common/pre_grt.tcl``: slew and capacitance are repaired to 80% of their limits from
  global routing on, at the level where the calibrated values are in use.
- ``flow/common/post_grt.tcl`` (slice): every tie cell whose one load is a macro pin moves
  beside that pin, then slew and capacitance are repaired once more on the final routes,
  the cells are legalized and the changed nets routed again. Run in the flow's own
  environment on the trial database: 229 ties moved, 20 buffers, -1.667 ns.

.. table:: Table 3-1. Trials on run r16's databases (slow corner)

   =====================================================  ========  ========  ==========  =====  ====
   Reading                                                WNS (ns)  TNS (ns)  Endpoints   Slew   Cap
   =====================================================  ========  ========  ==========  =====  ====
   r16 sign-off, routed                                   -4.153    -321      464         150    76
   r16 global route, platform values                      -1.68     -43       \-          5      1
   r16 global route, calibrated values                    -4.49     -1577     \-          145    79
   trial from r16's tree, calibrated, as written          -4.895    -69.4     265         39     3
   the same with the platform's values                    -2.624    -11.2     32          5      0
   trial with post_grt.tcl                                -1.667    -44.4     211         0      0
   =====================================================  ========  ========  ==========  =====  ====

A wire-length limit of 600 um for repair added 1,766 buffers (3.3% of area) for 0.36 ns,
doubled the failing endpoints and made hold misses, so it is not used. Routing-congestion
weighting of critical nets gave an identical global route.

4. Left open
============

- Setup at -1.67 ns on the calibrated estimate: the worst path still loses about 2.5 ns in
  a nand4_1 and a nand3_1 on detoured wires, and the kit has no larger nand3 or nand4.
  Placement density around the frame builders is untried.
- The calibrated estimate reads 1.2 to 2.0 fF high on every net under 50 fF; on run r16's
  routes it read 0.34 ns worse than sign-off on the worst slack and about five times on TNS.
- The flow's detailed placement step and the ECO stage (``eco.tcl``) still load the
  platform's wire values.
- Ties would be better placed at placement than moved at global route.
