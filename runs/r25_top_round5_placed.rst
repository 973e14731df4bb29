.. ---------------------------------------------------------------------------
.. r25_top_round5_placed.rst : fifth round of top cuts, placed
.. ---------------------------------------------------------------------------

=========================================================
Run r25: fifth round of top cuts, placed
=========================================================

1. Result
=========

The top paths of runs r21 and r24 below -0.36 ns were cut in the RTL in three steps, each
synthesized and placed with ``make top-place`` at 4, 4 and 3 threads (variants ``r5``,
``r5b`` and ``r5c``) on the slice's tree-stage views from a whole run of commit 102bc5b
made at the same time. Each placement
was read as in run r21: OpenSTA on ``3_place.odb`` in the sign-off func mode, placement
parasitics after ``flow/common/layer_rc.tcl``, ideal clocks and the slow corner of cells,
SRAMs and slice view. The RTL before the round, placed by that whole run with the same
views and flow, was read the same way, in place of run r21's figures, which rest on older
slice views.

.. table:: Table 1-1. Placed top, func mode, slow corner

   ==========================  ==========  =========  =================
   RTL                         WNS (ns)    TNS (ns)   Failing endpoints
   ==========================  ==========  =========  =================
   before the round (102bc5b)  -1.167      -24.6      73
   first cut (221d4ae)         -0.698      -16.3      86
   second cut (c81f3ea)        -1.080      -14.4      46
   third cut (12c224e)         -0.226      -1.3       19
   ==========================  ==========  =========  =================

Both benches pass 10 of 10 on the final RTL with 4000 cycles for 1000 I/Os and a command
gap of 1 cycle. The own RTL checks pass: reset-X 25 of 25, scan 22 of 22 (the top's clk
chain 9772 registers, each slice's clk chain 6341, both two more and one more than before),
power-off 14 of 14.

The top mutants on the final RTL score 26 of 30 with 19 of 20 control mutants (1658 s at
4 threads), against 27 of 30 and 19 of 20 in run r21; the draw follows the RTL. One
survivor lies in this round's logic: slice 1's chain-end register never reset. The bench's scan run now takes
the clk chains to all ones at their outputs, drops ``rst_n`` between two clock edges in
test mode and expects every output at zero before the next edge. With that change made by
hand to the RTL the bench fails in that run (clk chain 2 read 1), and it passes on the
design. The mutant check was not run again with the new test. The other survivors are the
dispatch's forwarded word (bit 11 inverted), the allocator's two-free tree, slice 2's sense
reserve and, in control, slice 3's OPEN slot receive flag.

2. Changes
==========

.. table:: Table 2-1. Changes and the paths that they cut

   ==============================  ============================================  ============  ==========
   Change                          Path                                          before (ns)   after (ns)
   ==============================  ============================================  ============  ==========
   one grant register a phy        ``tag_any`` to ``grant_index``,               -1.17         +0.23
                                   ``grant_slices``, ``slice_granted``
   abort frees out of the flag     ``pend_q``, ``quar_q`` to ``tag_any``         -0.31         +0.89
                                                                                               (phy_open)
   late view of the retry          ``retry_valid`` to ``rq_item``,               -1.03 (r21)   +0.45
   register                        ``ctx_read_itt``
   skid entries with pointers      ``fifo_room`` to the head bank's gate         -1.20 (r24,   +1.13
                                   enable                                        after tree)
   paired write registers,         ``running`` to ``issue_wdata``;               -0.47, -0.25  +0.31
   compare beside each SRAM        ``select_2`` to ``fail_flag``
   chain-end registers             slice 3 ``scan_out`` to ``scan_out[8]``       -0.70         +1.43
   pick slot encoded per slice     ``grant_phy`` to ``lane_itt``                 -0.37         +0.75
   drain searched both ways        ``fifo_room`` to ``drain_pick_valid``         -0.39         +1.52
   record frees decoded in the     record checks to ``pend_q``, ``free_q``,      -1.08         +0.74
   allocator                       ``awaiting_q``
   ==============================  ============================================  ============  ==========

The before figures are those of the placement that first showed each path (the RTL before
the round, run r21 or r24, or an earlier cut), and the after figures are the worst slack at
the path's endpoints in the third placement. Each placement moves the logic and shows
other paths: the first cut left the listed paths positive but showed the scan output of
slice 3, and the second the record frees, at up to -1.08 ns.

- Arbiter: a slice's credit, free-tag flag and request lane are combined into one register
  a phy beside the grant logic, loaded from the next-cycle values of their sources, and
  the slice granted last cycle into another. The grant starts from these registers alone.
  The allocator's ``tag_any`` and the sender's ``lane_busy`` registers are gone. The
  behaviour is unchanged, and assertions hold the copies of each slice and the granted
  copy of the allocator equal.
- Allocator flag: the ITTs that an isolation abort frees reach the free flag a cycle later
  from the free mask, since their slices are isolated and take no grant.
- Completion: dispatch's retry register is read through ``retry_held``, which a push also
  sets, so it is high whenever the retry register is (asserted). A retryable record waits
  one cycle more after dispatch takes a retry, which the ports document now states.
- Host interface: the descriptor skid is two entries written and read under pointers, so
  ``desc_take`` moves a pointer and the count and reaches no clock gate or data select.
  An assertion holds the pointers to the count.
- MBIST at the top (``SPREAD``): the write word comes from two registers, one for the even
  and one for the odd bits, and each SRAM's read word is compared in a register beside its
  capture registers. The fail bit is set in the cycle that sets the done bit, one cycle
  later than before, and the run takes as long. The slices keep the former engine.
- Scan: each slice's clk chain ends in one top register.
- Allocator and arbiter: every slice's pick is encoded to its slot before the granted
  slice selects six bits, and the drain choice is searched with and without the offered
  request and selected by ``drain_ready``.
- Record frees: the allocator decodes the records' ITTs from the matcher's registered
  checks itself, beside its masks, and the matcher decodes them again for its awaiting
  mask. 36 wires cross in place of two 256-bit vectors.

No cycle of Table 3-2 moves (SSP ITT grantable at cycle 6, STP at 9), and the command gap
and the rate are as before. The synthesized top has 84,846 cells against 83,181 before,
10,228 flip-flops against 10,279: the allocator's own record decoders cost about 1,700
cells, and the top MBIST's write pair saves 62 flip-flops.

3. Paths left
=============

The third placement leaves 19 endpoints below zero, none below -0.36 ns. Its ten worst:

::

   -0.226  u_req_sender/lane_state[6] -> u_resp_match/awaiting_q[144]
   -0.200  u_req_sender/lane_state[6] -> u_resp_match/awaiting_q[162]
   -0.186  u_dispatch/attr_q[7]       -> u_dispatch/alloc_clear_q[5]
   -0.180  u_tag_alloc/pend_q[207]    -> u_tag_alloc/pick_valid[3]
   -0.113  u_dispatch/attr_q[7]       -> u_dispatch/alloc_clear_q[2]
   -0.085 .. -0.043  the same to alloc_clear_q[7], [1], [4], [3], [0]

The remaining endpoints are two ``req_retire_slot`` bits (-0.03) and six BIST data pins of
context SRAM B (-0.01), which the two MBIST write registers now drive with 256 pins
between them. The first path is the abort's lane-idle check
into the 128 awaiting bits of slices 2 and 3, the second the NCQ search from the preplaced
attribute read register, the third the allocator's pick search. Each of them, and most
misses of the earlier placements, has one X1 gate driving a long wire (0.1 pF, about
1 ns), which no repair has sized at this stage. As in run r21, the placed reading without
repair overstates what the tree stage starts from. Paths whose logic no cut touched also
moved between placements: the record checks to ``pend_q`` read -0.55 ns in the first
placement and -1.08 ns in the second.

4. Not run
==========

The tree stage, repair, routing and sign-off timing were not run on this RTL, so the
figures of run r24 after the tree, where the clock gate of the former head bank failed,
are not compared. Of the top's sign-off checks only the bench and the mutants ran; its
coverage, gate-level simulation, equivalence and the rest were not run, and the mutant
check was not repeated after the bench's new scan reset check. At the slice only
the bench ran: its RTL is unchanged, and the shared MBIST engine keeps its former logic
with ``SPREAD`` at 0, which the slice's bench exercises but no mutant run has judged.
