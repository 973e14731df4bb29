.. ---------------------------------------------------------------------------
.. r38_top_eco_signoff_parasitics.rst : top ECO on sign-off's parasitics
.. ---------------------------------------------------------------------------

==========================================================
Run r38: top ECO on sign-off's parasitics, top of r33
==========================================================

1. Result
=========

The top's ECO stage (``make top-eco``) now extracts the routed top as sign-off does, reads
the SDC after the parasitics, checks one corner a session, and swaps delay cells on
failing setup paths for faster cells where hold keeps its margin. Run on a copy of run
r33's routed top (variant ``r33``, the slice's routed views of run r33) at 4 threads, the
stage and its check took 23 minutes. Its check reads the source as sign-off read run r33's
top and accepted the result:

::

   mode corner             setup        eco       hold        eco  verdict
   func fast               1.924      2.149     -0.099      0.031  pass
   func slow              -0.447     -0.324      0.052      0.176  pass
   func_sw_off fast        1.988      2.213     -0.099      0.031  pass
   func_sw_off slow       -0.423     -0.324      0.052      0.176  pass
   mbist fast              1.924      2.149     -0.099      0.031  pass
   mbist slow             -0.447     -0.324      0.052      0.176  pass
   scan_shift fast         8.580      8.580     -0.099      0.031  pass
   scan_shift slow       -16.335    -16.335      0.043      0.176  pass

The incremental detailed route ended with no violation, and after one more round of diodes
no net was over the antenna ratio (the source had 4). The source column equals sign-off's figures of run r33 (setup -0.447 ns, hold -0.099 ns,
scan-shift setup -16.3 ns). The result was not judged by sign-off: the closing run
(r37) runs this stage on its own top.

2. Cause
========

Sign-off failed run r33's top on 35 endpoints at the slow corner, most of them phy inputs
into the slices, such as this one:

::

   phy_rx_sof[4] (in)                  3.600 input external delay
   hold45608/X (sg13g2_dlygate4sd3_1)  0.809
   input5714/X (sg13g2_buf_1)          0.235
   u_slice_2/phy_rx_sof[0] (ite_slice)           slack -0.4475 (VIOLATED)

The same endpoint had 0.626 ns of hold at the fast corner. The delay cell came from the
flow's hold repair, which times the slices' clock pins with 0.20 ns more hold uncertainty
than sign-off (see the SDC's implementation mode). The former stage did not touch it: its
setup repair sizes up and buffers, and reads the flow's extraction with the SDC read
before the parasitics and both corners loaded, which times the port budgets from another
register than sign-off (the slice's lesson of run r35). Its trial on the same top read
func setup -0.427 -> -0.356 ns.

3. Fix
======

- Extraction as sign-off: the source is extracted with the kit's cut resistances and
  scaled per corner (C_UNIT 1.12 and 0.88 PF), by the slice's extraction step. The
  check extracts the result the same way.
- The SDC is read after the parasitics, so that the port budgets' reference register is
  the one that sign-off picks. A probe session in this order, with sign-off's SPEF of run
  r33, read -0.449 / -0.099 ns and phy_rx_sof[4] at -0.45 / +0.63 ns.
- After the setup repair, each delay cell (``sg13g2_dlygate4sd1_1`` to ``sd3_1``) on a
  failing setup path is replaced by the next faster cell (down to ``sg13g2_buf_2``) while
  setup at its output gains and hold there stays at the hold margin plus 0.1 ns. This run
  swapped 11 cells; a probe on the source before repair swapped 18 and left no phy input
  under 0.16 ns of setup, with hold 0.24 ns or more at each cell.
- The check times each mode and corner in its own session, as sign-off does.

The stage's log shows a worst setup of -8.277 ns right after the swaps, which a fresh
session on the swapped database did not read (-0.335 ns, 17 endpoints); the hold repair
that follows times the design again and read -0.335 ns.

4. Check on a bad input
=======================

``make top-eco-check-bad`` on the same result, with the new extraction, puts a delay cell
before the result's worst func endpoint that is a cell pin. The check read it at -0.871
ns in func, func_sw_off and mbist at the slow corner, failed it on setup and renamed the
weakened database, as it must (exit 0 of the target, 15 minutes at 2 sessions a time).

5. Left open
============

- Func setup stays at -0.324 ns on top-internal paths (the allocator's ``pend_q[192]``,
  the host interface's ``out_data[25]`` and its output clock gate), which sizing alone
  does not close.
- Scan-shift setup (-16.3 ns) is the scan_en buffer chain of run r33's top, which the
  SDC change of commit 6b8be50 addresses in the flow; the stage does not touch it.
