.. ---------------------------------------------------------------------------
.. r48_slice_crossing_hold.rst : slice with the crossings' hold uncertainty (W-29)
.. ---------------------------------------------------------------------------

========================================================================
Run r48: the slice with an inter-clock hold uncertainty on its crossings
========================================================================

1. Result
=========

The design review's W-29 traces the flat-timing hold misses of run r45 (scan_shift, -0.325
ns fast, -0.313 ns slow) to the slice's clk and ring_clk crossings, which the slice's
sign-off times with both clock pins at one instant while the top brings them over two
trees with a 5% derate on each. Commit 567fdf8 gives those crossings an inter-clock hold
uncertainty of 0.30 ns in scan_shift and in the implementation mode, so that the slice's
flow and ECO stage keep that much hold of their own.

On a clean clone of commit 567fdf8 the slice was built alone to its sign-off:

- ``ite_slice``: **SIGNOFF PASS** (29 checks pass; not applicable: frozen, rebuilt, levels,
  faults, record) at 01:26, with setup +0.080 ns, hold +0.061 ns, power 53.851 mW, 32,714
  timed endpoints and cell area 1.1743e6 um2 (run r47: +0.073 ns, +0.061 ns, 53.872 mW,
  32,711, 1.1727e6 um2). Sign-off's scan_shift hold now includes the crossings' margin.
  Its figures went to this run's own copy of ``runs/signoff.csv``; the committed file keeps
  run r47's slice, which is the slice of the last whole run.
- Own slice utilization 54.92% (run r47: 54.85%; band 52 to 54%: fail).

The top was not built on this slice, so flat timing, which W-29 is about, was not run
with it.

2. Cost of the margin
=====================

Before the flow ran, a timing session on run r47's slice after its tree (placement
estimates, scan_shift, one corner a session) counted the crossing endpoints under the new
margin: 31 at the fast corner (worst -0.171 ns) and 4 at the slow corner, all from
ring_clk to clk; none from clk to ring_clk. With the margin in the flow's constraints:

.. table:: Table 2-1. Run r48 against run r47's slice

   ===============================================  ===========  ===========
   Figure                                           r47          r48
   ===============================================  ===========  ===========
   standard cells after the tree                    89,773       89,876
   delay and hold cells after the tree              442          545
   cell area after the tree (um2)                   1,157,995    1,159,677
   crossing endpoints under the margin, tree        31 / 4       0 / 0
   (fast / slow)
   global route, worst setup after repair (ns)      -0.309       -0.630
   ECO stage's source, func slow setup (ns)         -0.331       -0.528
   ECO result, func slow setup (ns)                 +0.073       +0.080
   ECO result, hold, every mode, fast (ns)          +0.061       +0.061
   own utilization, routed (%)                      54.85        54.92
   ===============================================  ===========  ===========

The margin cost 103 hold cells and 1,682 um2 (0.15% of the cell area). The routed slice's
setup before the ECO stage read 0.2 ns worse than run r47's; the ECO stage took it to
+0.080 ns, with no slew or capacitance miss left.

3. How it was run
=================

The steps ran beside run r47, at lower priority (``nice 5``) and at thread counts other
than the whole run's: placement and tree at 4 threads (22:40 to 23:05), global route at
6 (to 23:21), ``make slice-final`` at 8 (detailed route to 00:19, ECO stage to 00:36,
views to 00:46), and ``signoff run signoff/ite_slice.toml -D variant=eco -j 8 --record``
into its own folder from 00:46. Since the flow's result depends on the thread count, a
whole run at the pinned counts will not give these figures to the digit.

Figure ``pictures/ite_slice_r48.png`` is this run's routed slice (variant ``eco``), drawn by
``scripts/layout_picture.py`` from its GDS.
