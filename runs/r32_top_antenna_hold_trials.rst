.. ---------------------------------------------------------------------------
.. r32_top_antenna_hold_trials.rst : antenna and hold trials on r29's top
.. ---------------------------------------------------------------------------

=====================================================================
Run r32: antenna diodes and hold margin on run r29's top databases
=====================================================================

1. Antenna diodes at the slice pins
===================================

Run r29's top had no antenna repair, and sign-off found 1,190 nets over the ratio. The
slice's abstract carries no antenna values, so neither ``check_antennas`` nor sign-off sees
the nets into a slice input or out of a slice output. The new step of the top's global
route (``flow/ite_top/pre_grt.tcl``) places an ``sg13g2_antennanp`` beside each slice input
and beside each gate that a slice output drives, then legalizes. It was run on a copy of
run r29's ``5_2_route.odb`` at three threads, with every other cell locked, followed by the
reroute of the diodes' nets and the flow's detailed-route arguments. Table 1-1 gives the
steps.

.. table:: Table 1-1. Diode step on the routed top

   ===========================================  =========================================
   Step                                         Result
   ===========================================  =========================================
   ``check_antennas`` on run r29's routes       1,190 nets over the ratio (33 s)
   diodes placed                                2,515: 1,296 slice inputs, 1,219 driven
                                                gates; at most 34.6 um from their spot
   nets unrouted for the diodes                 2,272
   incremental global route of those nets       20 minutes
   detailed route, six rounds                   38.8 minutes (pin access 14.6); 21,047,
                                                1,493, 1,103, 219, 191, 156 and 136
                                                violations (run r29's full route: 26,292
                                                to 0)
   ``check_antennas``                           846 nets over the ratio
   ``repair_antennas``, round 1                 846 nets, 1,453 diodes, 66 s, no GRT-0232
   its detailed route, congestion switch set    stopped after 9.7 minutes of pin access on
                                                DRT-0352 (input route guides are congested)
   the same round in a fresh session            1,453 diodes in 58 s; detailed routing
                                                started (section 3)
   ===========================================  =========================================

In the flow the diodes are placed before the first global route, so their nets cost no
reroute. The detailed router did not take the rest of the routed top as fixed: its first
round worked over the whole die, and a round after routing costs about a whole detailed
route (35 minutes at seven threads in run r29, 39 at three here). Its six rounds left 136
violations where run r29's left none, since the unrouted nets lay in the busiest part of
the die. The diodes at the driven gates also cleared nets that ``check_antennas`` sees,
and with the reroute the count fell from 1,190 to 846 nets. The first repair round's
reroute of its diodes' nets ran in the session whose global-route calls had set the
congestion switch, and the detailed router then refused the guides (DRT-0352). Run again
from the saved result in a fresh session, as the flow's detailed-route step runs it, the
same round needed no switch, met no GRT-0232 and passed the guide check, so the flow
repairs there without the switch.

2. Hold at the slice inputs
===========================

Run r29's top missed hold at the fast corner on 16 endpoints, 12 of them slice inputs
driven from ports (``scan_in[5]`` into slice 1's ``scan_in[1]`` at -0.114 ns, eleven phy
inputs) and four SRAM write inputs. Every miss is in func mode too, so the free
``scan_en`` and ``test_mode`` of the flow's SDC play no part. Table 2-1 follows the worst
path through the flow's stages, each read again in a session of its own.

.. table:: Table 2-1. scan_in[5] to slice 1, hold at the fast corner

   ====================================================  ===========  ========================
   Reading                                               Slack (ns)   Slice hold time (ns)
   ====================================================  ===========  ========================
   flow's final report (tree-stage views)                -0.01        0.37
   sign-off's layout and parasitics, tree-stage views    -0.020       0.368
   sign-off's layout and parasitics, routed views        -0.114       0.459
   ====================================================  ===========  ========================

The flow repaired against the slice's views from its tree, whose hold times at the slice
inputs are up to 0.09 ns lower than the routed slice's. From the global route to sign-off's
extraction the path lost another 0.123 ns (0.065 in the wire, 0.058 between the register
tree's mean arrival and the slice's clock pin). The flow's repair at global route ended
short of its 0.06 ns margin (RSZ-0064). On the phy inputs it had no room: at global route
the flow reads 0.54 ns of setup at slice 2's ``phy_tx_ready[0]``, where sign-off reads
1.08 ns, and the delay cell that hold needs costs about 0.74 ns at the slow corner. With
``-allow_setup_violations`` the cell went in and setup fell to -0.20 ns.

The flow's SDC now gives the slices' clock pins 0.20 ns of hold uncertainty in the
implementation mode, 0.15 ns above the clock's. Table 2-2 gives the flow's hold repair on
run r29's databases with it.

.. table:: Table 2-2. Hold repair with the new margin, run r29's databases

   =============================  ========  ===================================================
   Database and parasitics        Buffers   Slice inputs left below the 0.06 ns margin
   =============================  ========  ===================================================
   tree, placement                9         none (worst 0.092 ns)
   global route, its routes       160       4 (worst slice 2's ``phy_tx_ready[0]``, -0.094 ns)
   =============================  ========  ===================================================

With 0.25 and 0.30 ns the repair at global route stopped on GRT-0183 (heap underflow) in
the net of a new hold buffer, so 0.20 ns was kept. At 0.20 ns the margin that repair leaves
on ``scan_in[5]`` (0.21 ns at global route) is about what the two drifts above take, so
sign-off may still read it near zero. The phy inputs stay where setup leaves no room at
global route.

3. Not run or not ended
=======================

- The detailed route of the fresh session's repair round was still running when this
  record was written (log ``antenna_trial2.log`` of variant ``antenna`` in the top's flow
  folder); the count after it, and whether its six rounds end clean, are not known.
- Sign-off has not read the diodes at the slice pins: its antenna check sees only what
  ``check_antennas`` sees, and the kit's stricter deck was not run.
- No whole run has used the diode step, the repair after detailed routing or the new hold
  margin.
- Setup was not repaired here. At global route the flow read -0.328 ns at the completion's
  ``word_owed[11]`` (sign-off -0.217 ns), while its repair spent its 1,103 iterations on
  the slices' ``scan_en`` pins at -1.40 ns, which the implementation mode alone times.
