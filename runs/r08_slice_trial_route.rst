.. ---------------------------------------------------------------------------
.. r08_slice_trial_route.rst : slice routed on the r06 RTL, repair capped
.. ---------------------------------------------------------------------------

==============================================================
Run r08: slice routed on the r06 RTL, with setup repair capped
==============================================================

1. Result
=========

The slice was rerun (variant ``trial``) on the RTL of run r06 with the outline sized for the
measured growth (1360 x 1768 um, section 2 of the configuration) to take the routing,
fill and GDS steps through once before the RTL changes of run r09. Setup repair after the
clock tree did not converge, so it is now capped, and the run went on to routing.

2. Setup repair after the tree
==============================

The repair held the worst slack at -1.24 ns for over 1,380 iterations (about 15 minutes),
while it resized cells on the path from the request receiver's count into the frame
builder's stage register. The path is about 40 cells deep, so no sizing could close it.

::

   Iter | ... |    WNS   |   StTNS  |   EnTNS  | Viol | Worst
    240*| ... |   -1.241 |   -174.9 |   -238.0 |  450 | u_tx/g_phy[1].u_frame/stage_data_q[26]/D
   1380*| ... |   -1.239 |   -175.3 |   -235.2 |  450 | u_tx/g_phy[1].u_frame/stage_data_q[29]/D

The run was stopped, and the hook after the tree now runs setup repair with at most 300
iterations, then hold repair on its own. With the cap the step took 5 minutes.

3. Routing
==========

Global routing of this outline had no overflow on any layer. Table 3-1 gives the usage.

.. table:: Table 3-1. Global routing of the trial slice

   ======  ========  ========  =========
   Layer   Capacity  Demand    Usage
   ======  ========  ========  =========
   Metal2  186,174   141,805   76.2%
   Metal3  355,502   233,089   65.6%
   Metal4  466,145   296,400   63.6%
   Metal5  508,056   194,015   38.2%
   ======  ========  ========  =========

Antenna repair at global route found 268 violations and ended with none after seven passes.

4. Sign-off of the trial slice
==============================

The routed trial slice was judged by ``signoff run signoff/ite_slice.toml -D variant=trial``
in every mode at every corner (about 64 minutes at three threads). Its RTL is older than
the repository's, so the checks that compare with the RTL (rtl, and gatesim through the top's
RTL) do not judge the current design. Table 4-1 gives the outcome.

.. table:: Table 4-1. Sign-off of the trial slice

   ===============================  ==========================================================
   Checks                           Outcome
   ===============================  ==========================================================
   placement, macros, grid, ir      pass (only the stale pending rows failed)
   routing, antenna, parasitics     pass
   structure, equiv, power          pass
   coverage, bench                  pass
   crossings                        238 crossings unlisted; entries written since (pass)
   size                             67,056 cells against 48,000
   slack                            setup -7.40 ns (slow), hold -0.083 ns (fast, func),
                                    scan_shift hold -1.04 ns (slow)
   electrical                       143 pins over slew (worst 5.0 ns), 83 over capacitance,
                                    3 clock buffers with fanout 16
   clocks                           clock-pin slew 462 ps at typical (limit 150 ps), 55 pins
   gatesim                          the top's RTL assertions fire on the first edge from a
                                    random power-up state (seeds 2, 3 and ones)
   rtl                              differs by the RTL changes of run r09, as expected
   drc, lvs                         not judged: the GDS was written after the run started
   ===============================  ==========================================================

The setup miss and the slews come from long nets that no repair after global routing
buffered (the trial ran without it). The slice now repairs at global route.

The decks were rerun on the trial slice's GDS once it was written: LVS is clean (only its
stale pending row failed), and the DRC deck had not ended after 80 minutes when this record
was written.
