.. ---------------------------------------------------------------------------
.. r15_top_rtl_cuts.rst : two rounds of top RTL cuts, unplaced figures
.. ---------------------------------------------------------------------------

=============================================
Run r15: two rounds of top RTL cuts, unplaced
=============================================

1. Result
=========

The top's worst paths after the tree in run r10, and at placement in runs r13 and r14, were
cut in the RTL in two rounds. Both rounds were judged on the top synthesized alone with the
slice as a black box (Yosys, ABC at 7142 ps, the slow Liberty, fanout buffering by
``repair_design -pre_placement``), with ideal clocks and no wire load, and by the bench.
Only the first round was placed (run r14); the second was not placed or routed, and the
routed top of run r13 carries neither. All ten bench runs pass at both levels after each
round, with 4000 cycles for 1000 I/Os and a command gap of 1 cycle, and the own RTL checks
pass (reset-X 25 of 25, scan 22 of 22, power-off 14 of 14).

2. Paths
========

Table 2-1 gives the unplaced delay and logic depth of each path before and after the cuts.
Figures under about 0.5 ns apart are within the run-to-run spread of ABC's mapping (the same
dispatch RTL read 3.97 and 4.49 ns in two runs).

.. table:: Table 2-1. Top paths before and after the cuts (unplaced, ns / levels)

   ===================================================  ===========  ===========================
   Path                                                 Before       After
   ===================================================  ===========  ===========================
   record decode to completion FIFO entry gates         2.58 / 11    from a register, 1.58 / 4
   record decode to the completion hold                 3.48 / 14    from a register, 1.54 / 6
   record check to freed flags and dropped count        2.62 / 11    1.97 / 8 (split at cycle 4)
   arbiter request to host FIFO head and tail gates     2.79 / 12    from a register, 2.13 / 8
   drain pick to the host FIFO entry gates              3.06 / 12    from a register, 1.95 / 7
   arbiter grant to its open-connection hint            4.34 / 15    from a register, 2.04 / 6
   drain pick to the pending-free table                 4.22 / 13    2.00 / 6 (entry register)
   completion item selection                            3.77 / 15    2.79 / 12
   owed-tag search                                      4.03 / 15    3.17 / 12
   arbiter grant                                        3.89 / 15    3.51 / 14
   dispatch NCQ tag search in frame cycle 2             3.9 to 4.3   3.7 to 4.5 (not cut)
   ===================================================  ===========  ===========================

3. Changes
==========

The first round registers the record pushes into the completion unit (a cycle after the
checks, with halts kept in order and the hold counting records still in the check), drives
the host completion FIFO's entry gates from the push alone, and takes the arbiter's room
flags, drain valid and open-connection hint from registers. The second round registers the
record check's parts at the end of cycle 4 (the ITT is still freed in cycle 5), puts an entry
register in front of the pending-free table, encodes the NCQ tag and clears it in frame
cycle 3, makes the completion unit's FIFO pointers and lane pick one-hot, keeps its owed-tag
skip mask in a register, searches the arbiter's request classes side by side, and gives each
unit its own hold register. The top's clk chain grew from 9,558 to 9,804 registers.

4. Mutants
==========

The CI rehearsal on a clean clone of the commit with both rounds and the new bench phases ran
the sign-off mutant check at both levels. The slice's check passed. The top's caught 24 of 30
(80%, at least 85%) and 18 of 20 control mutants (70% needed); on the RTL before the cuts, the
new phases had raised it from 22 to 25 of 30. The draw follows the RTL, so the survivors
differ from those of run r09.

5. Open
=======

The dispatch's NCQ search in frame cycle 2 is now the deepest path; the four-cycle frame
leaves it one cycle, so its cut needs a change of the frame. The request sender's context-read
acknowledge still feeds the completion unit's item selection in the same cycle, which is where
the placed worst paths of run r14 run. The unplaced figures leave out wires, which cost 1.5 to
3 ns across the top's west arm.
