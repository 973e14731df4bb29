.. ---------------------------------------------------------------------------
.. r26_slice_conn_cut_placed.rst : slice connection-manager cuts, placed
.. ---------------------------------------------------------------------------

=======================================================
Run r26: slice connection-manager cuts, placed
=======================================================

1. Result
=========

The slice placed in the whole run of commit 102bc5b read -0.768 ns, TNS -5.65 ns and 21
failing endpoints in the sign-off func mode (placement parasitics with the calibrated wire
values, ideal clocks, slow corner). Every failing path started at a connection manager's
target register. Two rounds of RTL cuts were each placed at 3 threads as variant ``c5``
on the current flow (commit e373f7f, whose SDC change touches hold checks in the
implementation mode only) and read the same way. The first round took the slice to
-0.558 ns, the second to +0.134 ns with no failing endpoint.

No cycle at the slice's ports moves. Both benches pass 14 of 14 with 4000 cycles for
1000 I/Os and a command gap of 1 cycle, as before (W-8 is neither closed nor made worse).
The cuts add 89 registers and 1,622 synthesized cells (75,895 to 77,517, 1,264 of them in
the two connection managers, for the same-target flags), about 8,200 um2 or 0.7% of the
synthesized area with the SRAMs.

2. Causes
=========

The worst path of the whole run's placement ran as follows:

::

   0.39  conn_target_q[2]              (g_phy[1].u_conn)
   2.09  8-bit compare, nand3_1        (slot target against the connection's)
   4.12  o21ai_1                       stream pick, frame_start and frame_slot
   5.40  a221oi_1                      first_dest select keyed by the pick
   6.66  nand4_1, 80 fF, 1.26 ns       the same select's OR, to the stage register
   7.49  stage_data_q[30]              slack -0.768

The compare was only part of it. The request receiver's ``valid_q`` reached the same
endpoint at -0.745 ns through the request that joins the stream pick in its own cycle.
The cause was the late pick driving the frame builder's wide field select. The same pick
also reached the credit and owed counters, because the slot's event chain put the frame
start ahead of the ACK, so the ACK's slot return waited for it (-0.412 ns).

After the first round the worst paths were new: the ERR-lane drop from the matcher's
lane registers through the transmit side's target compares into ``failed_mask`` (-0.558
ns, +0.06 ns in the whole run's placement, on a lane register with a fanout across the
slice), and the lane-error OR from the matcher into the OPEN start condition, which
selected the frame type and so the whole first dword (-0.403 ns to ``stage_data_q[0]``)
and, through the slot's OPEN start, the ACK's return (-0.173 ns to ``owed_q[0]``).

3. Changes
==========

.. table:: Table 3-1. RTL changes

   ==================  ======  ====================================================================
   Unit                Round   Change
   ==================  ======  ====================================================================
   connection manager  1       one registered same-target flag per slot, compared a cycle ahead
                               with the values that the slot's and the connection's target
                               registers take at the next edge
   frame builder       1       the first dword of a direct start selects its fields from the
                               registered picks (OPEN pick, current slot, held stream pick); a
                               request that wins the stream pick as it arrives gives its own
                               destination bits, which the request receiver keeps from beat 2
   OPEN slot           1       the ACK's free no longer waits for the frame start in the chain
   connection manager  2       frame type and the OPEN's protocol bit follow the state alone
   OPEN slot           2       the ACK returns its slot from the ACK alone
   matcher             2       own copy of the lane registers and abort level for the transmit
                               side
   ==================  ======  ====================================================================

Assertions hold each registered copy or early view equal to what it replaces: the
same-target flags to the compare (outside IDLE, for slots whose target was ever loaded,
since the beat registers have no reset and IDLE reloads every flag at the OPEN), the
first dword's slot to the started slot, the kept destination bits to the arriving slot's,
the ACK apart from every other event of its slot, the frames of a stream to SSP, the
OPEN's protocol bit to its slot's, and the lane copy to the lane registers. Each assertion was seen to fire on a bad input (section
5).

.. table:: Table 3-2. Placed slack of the failing endpoints, ns

   ======================================  ==========  ========  ========
   Endpoint (start in the whole run)       Whole run   Round 1   Round 2
   ======================================  ==========  ========  ========
   phy 1 ``stage_data_q[30]`` (target)     -0.768      +0.680    +0.678
   phy 1 ``stage_data_q[11]`` (target)     -0.529      +0.600    +0.501
   ``credit_q[1]`` (target)                -0.412      -0.155    +0.335
   ``owed_q[0]`` (target)                  -0.331      -0.173    +0.309
   phy 0 ``stage_data_q[0]``               +0.246      -0.403    +0.209
   ``failed_mask[44]``                     +1.215      -0.558    +0.783
   worst slack                             -0.768      -0.558    +0.134
   TNS                                     -5.65       -2.87     0.00
   failing endpoints                       21          16        0
   ======================================  ==========  ========  ========

The whole run's figures are from its own flow at its commit. Round 1 and round 2 share
the flow, so their difference is the RTL's alone.

4. Paths left
=============

::

   +0.134  u_request/abort_q -> u_tag_state/data_q[26]
   +0.142  u_matcher/copy_abort -> g_slot[3].u_slot/reason_q[1]
   +0.147  g_phy[0].u_conn/read_ptr_q[0] -> g_phy[0].u_conn/sent_target_q[4]

All are positive. The placed reading has no repair and no clock tree, and the placement
varies from run to run: the ERR-lane path read +0.06 ns in the whole run's placement and
-0.558 ns in round 1 on the same logic. In run r20 the routed slice read -4.153 ns at
sign-off on this family, over nets detoured around the frame builders (run r22), so the
routed figure of these cuts is not known until the slice is routed and judged again.

5. Checks
=========

.. table:: Table 5-1. Checks on the RTL of round 2

   ================================  ========================================================
   Check                             Outcome
   ================================  ========================================================
   slice bench (sign-off)            14 of 14, 4000 cycles, 1000 I/Os, command gap 1
   top bench (sign-off)              14 of 14, 4000 cycles, 1000 I/Os, command gap 1
   own checks on the RTL             reset-X 25 of 25, scan 22 of 22 (slice clk chains
                                     6,429 registers), power-off 14 of 14
   slice mutants (sign-off)          28 of 30 (93%), control 20 of 20, as in run r20
   ten bench runs with assertions    10 of 10 pass, no assertion fired (both rounds)
   seven bad inputs                  each fails its own assertion at its line
   ================================  ========================================================

The sign-off bench builds the RTL without ``--assert``, so it runs none of the RTL's
immediate assertions (W-21). The ten runs were therefore also built the same way with
``--assert`` and run outside the sign-off command, and each new assertion was seen to fail
on a copy of the RTL broken for it: the flags compared with the old connection target,
the held pick replaced by the current slot, the destination bits kept at beat 3, the ACK
reported as a frame start, the abort copy tied low, stream frames typed STP, and slot 0's
protocol left out of the OPEN. The OPEN's protocol assertion was added after the own
checks and the top bench had run, and no logic changed with it. The slice bench and the
ten runs with assertions were run again on the final RTL.

The two surviving mutants lie outside the changed logic. Mutant 9 makes an OPEN slot's
retire match the failed state in place of the done state. A retire follows only a
validated SSP response, which a failed command never gets, and done slots are freed by
the per-tag state writer, so no legal stimulus seems to tell the two apart. Mutant 19
keeps the sense buffer's read enable high during writes. The read data are taken only by
the gated capture register in the cycle after a read, so a write's extra read appears
never to be used. Both are listed misses, and no bench test was written for them in this
run.

Not run: the slice's tree, routing and sign-off on this RTL, the top's placement with the
new slice, coverage and the gate-level checks.
