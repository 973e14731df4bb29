.. ---------------------------------------------------------------------------
.. r04_bench_bringup.rst : testbench bring-up on the RTL
.. ---------------------------------------------------------------------------

=======================================
Run r04: testbench bring-up on the RTL
=======================================

1. Result
=========

All ten testbench runs pass on the RTL in the sign-off command's bench check
(``signoff run signoff/ite_top.toml --only lock,design,bench``), in 123 s including the
Verilator build. The workload run gives 4.00 cycles per I/O (goal 4.0) and a command gap
of 1 cycle (goal 0).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 123 s
   figures: bench_sustained_cycles=4000 bench_sustained_ios=1000 bench_command_gap_cycles=1

2. Faults found
===============

Table 2-1 lists the faults that the runs found in the RTL on the way, with their fixes.

.. table:: Table 2-1. RTL faults found by the testbench

   ================================================  ==============================================
   Symptom                                           Cause and fix
   ================================================  ==============================================
   no grant was ever made                            credit counters overflowed; they now start at
                                                     zero and the slices announce their slots
   command carried an ITT of another slice           request beat 0 lacked the slice number
   ITT freed while free (assertion)                  delivery-failure records lacked the slice
                                                     number; the top adds it from the port
   completion with another I/O's handle              context interlock released too early on reuse
   sense entry read back without its length words    receive path wrote sense from word 0
   host_desc_ready high during MBIST                 skid buffer ignored the MBIST hold
   response code 04h completed as good               record's response code was dropped
   STATUS[24] cleared by un-isolation                now cleared by RELEASE only
   clk register claimed just after rst_n fell        ring side learnt of the reset through a
                                                     synchronizer; it is now cleared at once
   bad-TAG RESPONSE not counted                      upper TAG byte was never checked
   first OPEN after rst_n with half an address       credits announced before held words crossed
   3 to 4 idle cycles between inbound frames         receive credit waited for the record queue
   ================================================  ==============================================

The bench itself was corrected where it disagreed with the specification: the good STP
completion status, the retry count of a repeated BUSY answer, the quarantine release in its
bookkeeping, and a bound that assumed eight OPEN slots.

3. Command gap
==============

The gap of 1 cycle comes from 8 of 1730 frame pairs. In each, the next command's request
reaches the slice one cycle before the previous frame's last dword, and its first dword
leaves two cycles after that dword instead of one. A request that arrives a cycle earlier
follows without a gap.

4. Not checked
==============

Coverage, mutants and gate-level simulation were not part of this run.
