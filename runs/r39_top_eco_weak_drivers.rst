.. ---------------------------------------------------------------------------
.. r39_top_eco_weak_drivers.rst : top ECO with weak-driver buffers, on r37's top
.. ---------------------------------------------------------------------------

=================================================================
Run r39: top ECO with weak-driver buffers and rebuilt nets, r37
=================================================================

1. Result
=========

The top's ECO stage of commit 2d316ba was run on run r37's routed top (variant ``base``,
the flow's result) with the slice's routed views of run r37, at 4 threads, from 21:56 to
22:37. Its check accepted the result:

::

   mode corner             setup        eco       hold        eco  verdict
   func fast               1.960      2.184     -0.035      0.027  pass
   func slow              -1.552     -0.297      0.032      0.104  pass
   func_sw_off fast        1.974      2.184     -0.035      0.027  pass
   func_sw_off slow       -1.552     -0.297      0.032      0.104  pass
   mbist fast              1.960      2.184     -0.035      0.027  pass
   mbist slow             -1.552     -0.297      0.032      0.104  pass
   scan_shift fast        19.596     19.596     -0.035      0.027  pass
   scan_shift slow        13.595     13.595      0.032      0.104  pass

Run r37's own ECO stage (commit 7386fce) had reached -0.579 ns on the same source and left
29 nets without a wire. This one left none: the stage's own check found a wire on every
signal net, and sign-off's routing check passed (section 3).

2. Changes
==========

- Weak drivers: after the setup repair and the delay-cell swap, every output on a failing
  setup path whose slew at the slow corner is over 0.5 ns gets an ``sg13g2_buf_8`` at the
  driver that takes all its loads, in up to three rounds. The cause is in run r37's record
  (section 3): single-size cells such as ``sg13g2_a22oi_1`` driving long single-load wires,
  which the setup repair neither sizes nor buffers. This run buffered 43 drivers. On the
  func pass's estimate for the new nets, setup went from -0.561 ns (after sizing) to +0.012
  ns with no failing endpoint; after incremental routing the check reads -0.297 ns.
- Rebuilt nets: each net that repair added before the router's incremental mode began
  (100 here) is destroyed and built again inside that mode, with its name, type and pins.
  The stage then checks that every signal net has a wire and fails otherwise.

3. Sign-off of the result
=========================

The result was copied into run r37's build as variant ``r39`` and judged there by parts,
without recording figures, from 22:28: routing, antenna and grid; LVS; and the rest part
(function, logic, placement, macros, timing, project). DRC and the power and IR part were
not run on it: the result differs from r37's ECO result in about 300 rerouted nets and 160
cells, and the DRC and IR figures of run r37 stand for it only as an estimate.

.. table:: Table 3-1. Sign-off of run r39's top

   ==========  ==========================================================================
   Part        Result
   ==========  ==========================================================================
   routing     PASS: 6 of 6, no open and no short (run r37's ECO result: 29 opens)
   antenna     PASS
   grid        PASS: 9 of 9
   lvs         PASS: 11 of 11 (run r37's ECO result: 29 opens)
   parasitics  PASS at every corner (run r37's: 29 nets without parasitics)
   slack       setup -0.297 ns in func, func_sw_off and mbist at the slow corner, 7 of
               12,111 endpoints, TNS -0.487 ns, worst from rec_data[195] to check_awaited[3]
               of the response matcher; hold and the other items pass
   electrical  the two slew pins of run r37 (2.51 ns against 2.507 at slice 3's clamp
               input g_bit[135] and its diode)
   other       lock, design, size, structure, equivalence, RTL match, bench, coverage,
               mutants, gate-level simulation 20 of 20, crossings, placement, corners pass;
               clocks, SDC, macros, levels and goals: see the part's report
   ==========  ==========================================================================

4. Left open
============

- Setup -0.297 ns at the slow corner on the routed result. The func pass's estimate for
  the new buffers' nets (+0.012 ns) was 0.3 ns short of the routed reading, so a second
  pass on the routed result, or a margin in the first, is the next step.
- The port skew, the clamp input's slew and VDD's IR drop of run r37 are not touched by
  the stage.
