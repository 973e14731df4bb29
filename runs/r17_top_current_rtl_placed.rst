.. ---------------------------------------------------------------------------
.. r17_top_current_rtl_placed.rst : top of the current RTL, placed
.. ---------------------------------------------------------------------------

=================================================
Run r17: top of the current RTL, placed
=================================================

1. Result
=========

The top RTL with both rounds of cuts of run r15 was synthesized and placed (variant ``rtl3``)
on the floorplan of run r13 (SRAM pairs with 140 um channels at the west arm's north edge)
with the slice views of run r12, at 3 threads. Legalization ended cleanly (96,554 cells,
average displacement 1.8 um, largest 78 um). Global placement took 29 minutes and stopped at
an overflow of 0.194.

Read with OpenSTA on ``3_place.odb`` (placement parasitics, ideal clocks, slow corner), the
sign-off func mode gives a worst slack of -2.35 ns and a TNS of -451 ns. The register-to-
register paths that the cuts aimed at now miss by 1.16 ns at most. The worst paths are at the
host port and on the clamp control of slices 2 and 3.

2. Paths
========

Func mode, worst path of each group of start and end points:

::

   -2.35  n=51   host_cpl_ready (port) -> u_host_if/out_data[*]
   -2.22  n=4    u_power_ctrl/power[*] -> phy_rx_ready[*] (through the clamps)
   -2.21  n=128  u_power_ctrl/power[*] -> phy_tx_data[*] (through the clamps)
   -1.18  n=2    u_power_ctrl/power[*] -> scan_out[*]
   -1.16  n=1    host_cpl_ready (port) -> u_host_if/fifo_write_ptr[*]
   -1.16  n=1    u_req_sender/lane_state[*] -> u_completion/stat_abort_seen
   -1.04  n=2    u_req_sender/lane_state[*] -> u_tag_alloc/tag_any[*]
   -0.94  n=4    u_completion/abort_wait -> u_completion/word_release[*]
   -0.87  n=1    u_completion/p3_item[*] -> u_completion/stat_quarantine
   -0.82  n=16   u_power_ctrl/power[*] -> u_resp_match/rec_data[*] (return clamps)
   -0.60  n=70   u_dispatch/phase[*] -> u_host_if/g_entry[*].entry_data[*]

In the flow's own mode, where ``scan_en`` and ``test_mode`` are left free so that repair
also sees the shift paths, ``scan_en`` reads up to -3.02 ns into the dispatch's pending-free
masks and the host FIFO. Every sign-off mode but scan shift (40 ns) holds ``scan_en`` by case
analysis, so these paths do not count there, but they lead the flow's figures and its repair.

3. Next
=======

The clamp control drives about 300 clamp cells a slice from one register, across the die,
and the host's completion-ready input reaches 64 data registers through the output stage's
select. Both are cut in the RTL next: a registered copy of the clamp control per slice and
clamp group beside the clamps, within the specification's power-down and power-up sequence,
and an output stage in which the ready input drives one level of enables.
