.. ---------------------------------------------------------------------------
.. r19_top_rtl_round3.rst : third round of top RTL cuts, placed
.. ---------------------------------------------------------------------------

==============================================
Run r19: third round of top RTL cuts, placed
==============================================

1. Result
=========

The worst paths of run r17 were cut in the RTL after the RTL freeze, with run r17's placed
report as the reason. The top was synthesized and placed as in run r17 (variant ``rtl4``, the
floorplan of run r13, the slice views of run r12, 2 threads). Read with OpenSTA on
``3_place.odb`` in the sign-off func mode (placement parasitics, ideal clocks, slow corner),
the worst slack went from -2.35 to -2.08 ns and the TNS from -451 to -206 ns. Both benches
pass 10 of 10 with 4000 cycles for 1000 I/Os and a command gap of 1 cycle, and the own RTL
checks pass (reset-X 25 of 25, scan 22 of 22, power-off 14 of 14).

2. Changes
==========

- Host completion output: every completion is written into the FIFO entry at the write
  pointer, and into the output register as well when the FIFO is empty. The output data
  select then comes from a register, and ``host_cpl_ready`` drives only the load enable of
  the output stage, the read pointer and the count. Cycle counts are unchanged.
- Clamp control: each clamp group of slices 2 and 3 (phy outputs, returns, test outputs) has
  its own register copy of the isolate bit, on the clk scan chain, so that its enable tree
  can start beside the clamps. The clk-domain clamps now close one cycle after POWER[0] is
  written, at the same edge as the core's copy that removes the phys. The interface and the
  specification state the new cycle, and the UPF names the three enables of each slice.
- Completion unit: the direct completion fields are selected by the dispatch's valid flag,
  the abort gate acts on the sixteen group summaries, and the quarantine flag looks up the
  released tag by index.
- Request sender: a register holds the ITT that the grant loaded, in place of the lane
  multiplexer in the check.

3. Paths
========

::

   -2.08  n=64  u_power_ctrl/isolate_phy[*] -> phy_tx_data[*] (through the clamps)
   -1.17  n=1   u_resp_match/freed_mask[*] -> u_tag_alloc/tag_any[*]
   -0.85  n=3   u_completion/p3_valid -> u_resp_match/awaiting_q[*]
   -0.76  n=4   u_attr SRAM read data -> u_top_mbist capture registers
   -0.69  n=4   u_attr SRAM read data -> u_dispatch/attr_q[*]
   -0.60  n=1   u_core/hold_sender -> u_completion/req_retire_valid[*]

The host port's path is gone from the list. The clamp copies did not move to the clamps:
the placer left them beside the power control, whose test-mode gate follows each copy, so
their enable trees still cross about 2 mm of the die (3.5 ns of the 5.42 ns path). The
next step is to place each copy and its gate in the clamp group's region.
