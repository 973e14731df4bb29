.. ---------------------------------------------------------------------------
.. r01_first_synthesis.rst : first synthesis and the OPEN slot count
.. ---------------------------------------------------------------------------

================================================
Run r01: first synthesis and the OPEN slot count
================================================

1. Result
=========

Both levels were synthesized at full size as soon as the RTL was complete, and the workload
run was repeated at three OPEN slot counts. The slice and the top's own logic are several
times the hand-off sheet's estimates of 16,000 and 13,000 cells. OPEN_SLOTS is set to 10,
because 8 slots leave the engine short of its dispatch rate.

2. Cell counts
==============

Table 2-1 gives the counts of the unit synthesis (Yosys, slow library, SRAMs as one cell
each, scan muxes as separate cells) and of the flow's synthesis (ABC_AREA = 1, buffers
included).

.. table:: Table 2-1. Cell counts at the first synthesis

   ==========================  =========  ========================================
   Block                       Cells      Source
   ==========================  =========  ========================================
   slice transmit, 4 slots      9,272     unit synthesis
   slice transmit, 8 slots     13,892     unit synthesis
   slice transmit, 12 slots    18,371     unit synthesis
   slice matcher               12,500     unit synthesis (64 entries, 4 lanes)
   slice, 8 slots              38,770     unit synthesis
   slice, 8 slots              70,398     flow synthesis, 6,164 flip-flops
   top core                    39,438     unit synthesis, 8,151 flip-flops
   top shell                    4,788     unit synthesis, 602 clamp cells
   top own logic               69,800     flow synthesis
   slice, 10 slots, later      43,504     unit synthesis after bring-up, 6,784
                                          flip-flops
   top core, pipelined         47,144     unit synthesis after run r07's RTL change
   top own, pipelined          51,932     top core plus the shell's 4,788
   ==========================  =========  ========================================

The last three rows were taken with the same unit synthesis script after the bring-up and
the top core's pipelining, and are the counts that the specification's size section uses.

The matcher holds 64 (target, NCQ tag) entries matched against four broadcast lanes in one
cycle: 256 target compares and 256 selects of one SActive bit out of 32. The four lanes
are needed for the 10-cycle tag budget with all eight phys finishing together, so the size
follows from the architecture and not from the coding. Every register also carries its own
scan mux, which the flow does not fold into the kit's scan flip-flops.

3. OPEN slot count
==================

Table 3-1 gives the workload run's figures at each slot count, on the same RTL.

.. table:: Table 3-1. Workload run against OPEN_SLOTS

   ==========  ================  ==============  ===============
   OPEN_SLOTS  sustained cycles  sustained I/Os  cycles per I/O
   ==========  ================  ==============  ===============
   8           4000              985             4.06
   10          4000              1000            4.00
   12          4000              1000            4.00
   ==========  ================  ==============  ===============

With 8 slots the dispatch lost frames only when all four slices' OPEN-slot credits were
zero. The goal is at most 4.0 cycles per I/O, so 10 slots are used. The size estimate of
16,000 cells per slice cannot be met with this architecture at any slot count, and the
specification records the corrected size.

4. Not checked
==============

The flow's counts come from a synthesis with 8 slots; the count at 10 slots is taken from
the next slice run.
