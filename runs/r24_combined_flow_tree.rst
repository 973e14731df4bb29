.. ---------------------------------------------------------------------------
.. r24_combined_flow_tree.rst : both levels to the tree on the new flow
.. ---------------------------------------------------------------------------

=========================================================
Run r24: both levels to the tree stage on the new flow
=========================================================

1. Result
=========

A clean clone of commit f52609d, which holds the top's fourth round of cuts and its
preplacement (run r21), the calibrated wire values and the repair after the last reroute
(run r22) and the new clock trees (run r23), was taken through ``make slice-cts``, the
slice's global routing with repair, ``make top-place`` on the slice's tree-stage views and
the top's tree stage, at 2 threads (the top's tree at 4), beside the whole run r20. Every
step ended without error, so the three changes work together in the flow.

.. table:: Table 1-1. Figures at the slow corner

   ==========================================  ================  ===========================
   Reading                                     WNS / TNS (ns)    Compared with
   ==========================================  ================  ===========================
   slice, tree stage after repair (flow)       -0.218 / -7.5     -0.102 / -1.0 (r16)
   slice, global route after repair and the    -2.788 / -112.0   -4.49 / -1,577 (r16's
   last slew and capacitance repair                              route on calibrated values)
   top, tree stage after repair (flow, scan    -2.049 / -533.6   -4.199 / -19,187 (r20)
   enable free)
   top, tree stage, sign-off func mode,        -1.22 / -50.5     \-
   propagated clocks, placement parasitics
   ==========================================  ================  ===========================

The slice's global route left no slew or capacitance miss after ``post_grt.tcl`` (229 ties
moved); its repair took 34 minutes at 2 threads. The top's tree gave each slice clock pin
its trunk (0 to 11 delay buffers at a pin, every slice within 0.055 ns of the registers'
mean of 3.40 ns) and needed 893 hold buffers to a hold slack of +0.060 ns. The flow's worst
top endpoint is the slices' scan enable, which the flow leaves free and every sign-off mode
but scan shift holds by case analysis.

2. Paths left at the top (tree stage, func mode)
================================================

::

   -1.22  u_tag_alloc/tag_any -> u_arbiter/grant_index, grant_slices (-1.10), slice_granted (-0.94)
   -1.20  u_host_if/fifo_room -> the host FIFO's head clock gate enable (-0.68 for the tail)
   -0.61  u_top_mbist/u_engine/running -> issue_wdata (48 endpoints)
   -0.58  u_tag_alloc/pend_q -> tag_any
   -0.47  u_top_mbist/u_engine/select_2 -> fail_flag
   -0.41  u_slice_3/scan_out -> scan_out
   -0.39  u_power_ctrl/isolate_phy copy -> phy_tx_data

At the slice the calibrated estimate reads short nets high (run r22), so its global-route
figure is pessimistic against sign-off. Neither level was routed in this run.
