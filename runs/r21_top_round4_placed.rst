.. ---------------------------------------------------------------------------
.. r21_top_round4_placed.rst : fourth round of top cuts and preplacement
.. ---------------------------------------------------------------------------

=========================================================
Run r21: fourth round of top cuts and preplaced cells
=========================================================

1. Result
=========

The paths of run r19 below -0.36 ns were cut in the RTL or shortened by placing their cells
first. The top was synthesized and placed at 2 threads on the current floorplan with the
slice's tree-stage views of run r16 (variant ``r5``). Read with OpenSTA on ``3_place.odb``
in the sign-off func mode (placement parasitics, ideal clocks, slow corner), the worst
slack went from -2.09 to -1.03 ns, the TNS from -206 to -15.1 ns, and the failing endpoints
from 327 to 44 (r19 read again with the same views).

Both benches pass 10 of 10 with 4000 cycles for 1000 I/Os and a command gap of 1 cycle.
The own RTL checks pass (reset-X 25 of 25, scan 22 of 22 with chain 0 nine registers longer,
power-off 14 of 14), and the top mutants score 27 of 30 with 19 of 20 control mutants, the
same survivors as before.

2. Changes
==========

.. table:: Table 2-1. Changes and the paths of run r19 that they cut

   ==============================  ============================================  ==========  ========
   Change                          Path of run r19                               r19 (ns)    r21 (ns)
   ==============================  ============================================  ==========  ========
   clamp enables preplaced         ``isolate_phy`` copies to the phy outputs     -2.08       +1.14
   SRAM read registers preplaced   ``A_DOUT`` to MBIST capture and readers       -0.76       +1.05
   allocator flag                  ``freed_mask`` to ``tag_any``                 -1.17       +0.68
   completion release flags        ``p3_valid`` to ``awaiting_q``                -0.85       +0.70
   own hold copy                   ``hold_sender`` to the retire registers       -0.60       -0.19
   one-hot dispatch phase          ``phase`` to ``pf_masks``, ``pf_targets``     -0.48       +0.06
   ==============================  ============================================  ==========  ========

- Preplacement: ``flow/ite_top/preplace.tcl`` finds, by query, the isolate copy, test-mode
  gate and inverter of each phy clamp group of slices 2 and 3 and puts them in the south
  strip under the middle of the group's ports; it puts the first registers of every SRAM
  read bit (the reader's, the MBIST capture and their scan muxes, 1,123 cells) in the rows
  beside each ``A_DOUT`` pin. The cells are held through global placement and freed for
  legalization and repair by ``release.tcl``. Exclusive regions were tried first: the global
  placer charged each region with 4.02 mm2 of fixed area from outside it on this L-shaped
  die, read a negative utilization and diverged at its first iteration (GPL-0304).
- Allocator: the per-slice free flag no longer ORs the freed-slot masks. Their ITTs reach
  the flag one cycle later from the allocator's registered free mask, so an STP ITT is
  grantable at cycle 9 of the 10 allowed (the specification's Table 3-2).
- Completion: four release flags travel beside the rq, p1, p2 and p3 stages, and the
  abort's in-flight check and the release decoder read them. An assertion holds them equal
  to the stages' kinds.
- Request sender: the context read grant takes a copy of the MBIST hold of its own, held
  equal to the other by an assertion.
- Dispatch: the frame's cycle decodes read a one-hot copy of the phase, held equal to the
  count by an assertion.

3. Paths left
=============

::

   -1.03  u_dispatch/retry_valid -> u_completion/ctx_read_itt, rq_item
   -0.77  u_tag_alloc/tag_any -> u_arbiter/grant_slices, slice_granted, grant_index

The dispatch logic moved north toward the preplaced ``attr_q`` registers, 440 um from the
completion unit. The allocator-to-arbiter path is about 30 levels with X1 cells on long
wires. A plain ``repair_timing -setup`` on this ``3_place.odb`` reaches 0.00 ns with 35
resized cells and 11 buffers, and it also takes run r19's placement to 0.00 ns, so the
placed reading without repair overstates what the flow's tree stage starts from. Only the
phy clamp groups are preplaced; the return and test clamp copies are still placed freely.
