.. ---------------------------------------------------------------------------
.. r09_rtl_timing_cuts.rst : RTL cuts of the worst paths at both levels
.. ---------------------------------------------------------------------------

===================================================
Run r09: RTL cuts of the worst paths at both levels
===================================================

1. Result
=========

The worst placed paths of both levels were cut in the RTL, and the slice (variant ``base``)
was placed again on the new RTL. The slice's placed worst slack moved from -2.41 ns (run r06)
to -0.45 ns, which is just outside the -0.36 ns (5% of the period) allowed at placement. All
ten testbench runs pass at both levels with unchanged workload figures (4000 cycles for 1000
I/Os, command gap 1), and the RTL scan check passes its 22 items.

2. Changes
==========

Table 2-1 lists the changes and the paths they cut.

.. table:: Table 2-1. RTL changes

   ==============================  ==============================================================
   Unit                            Change
   ==============================  ==============================================================
   slice request receiver          ``count == 4`` kept in a register that the last beat reads
   slice connection manager        lowest queued slot of the connection picked a cycle ahead
   slice frame builder             first dword of a direct start from its own small multiplexer
   slice connection manager        ACK queue write spelled out per entry (see section 4)
   top tag allocator               each slice's next tag held one-hot; one 128-bit search a slice
   top response matcher            freed slices reported as a 4-bit flag, not by a 64-bit OR
   ==============================  ==============================================================

3. Figures
==========

Table 3-1 gives the slice's placed timing at the slow corner in func mode, with ideal clocks
and placement parasitics, and after the tree and capped repair.

.. table:: Table 3-1. Slice timing before and after the cuts

   =========================  ===========  ===========
   Stage                      r06          r09
   =========================  ===========  ===========
   placed WNS / TNS (ns)      -2.41 / -84  -0.45 / -1.7
   after the tree and repair  -0.90        -0.47
   =========================  ===========  ===========

The worst placed path now starts at the connection manager's target register and ends at
the frame builder's stage register, 26 cells deep (it was about 40). The top core, synthesized
alone and unplaced, went from 5.86 ns and 26 levels to 3.13 ns and 19 levels on the allocator's
pick, and the free-flag path of run r07 left the worst list.

4. Mutant check
===============

With no mutant on, seven of ten runs failed on the RTL as the mutant check rewrites it. The
first register to differ was the connection manager's ACK queue (``fifo_q``), written through
``fifo_written[write_ptr_q*4 +: 4]``. The rewrite prints that write as a part-select with a
negative offset, which the check's simulator reads as zero for every pointer but 0 (it warns
``SELRANGE`` at each of the eight places), while the RTL, Yosys's gates and Icarus give the
written value. Spelled out per entry, the write is the same logic and leaves no such select.
The check then ran: the slice's bench caught 23 of 30 mutants (limit 85%) and 13 of 20 control
mutants (limit 70%), which are listed misses until the bench improves.
