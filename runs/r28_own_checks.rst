.. ---------------------------------------------------------------------------
.. r28_own_checks.rst : flat timing and current density read again on r28
.. ---------------------------------------------------------------------------

===============================================================
Run r28: flat timing and current density read again on its data
===============================================================

1. Result
=========

The own flat-timing and current-density scripts were changed (commits 3b9d83f, e9d83f8,
168c8d9 and 53aa35a) and run again on the routed levels of run r28 (``6_final.v``, ``.odb`` and ``.spef`` of both levels, and the workload
power of the slice's sign-off and of the top's power part). No design database was built
for this record. Both scripts, as run in r28, failed on items that they had misread. After
the changes, every driver in the flat session is fully annotated, flat timing still fails
on the timing misses of run r28, and current density passes at both levels.

.. table:: Table 1-1. Own checks on run r28's routed levels

   ================================  ==================================  ==================================
   Figure                            scripts as in run r28               changed scripts
   ================================  ==================================  ==================================
   flat timing, drivers counted      6,459 in every mode and corner      0 in every mode and corner
   without full parasitics
   flat timing, setup WNS, TNS       -4.771 ns, -667.1 ns                -4.771 ns, -705.1 ns
   (func, slow)
   flat timing, hold WNS, TNS        -3.198 ns, -3,118.6 ns              -3.198 ns, -3,078.0 ns
   (func, slow)
   flat timing, hold WNS (func,      -1.605 ns                           -1.605 ns
   fast)
   flat timing, hold WNS (scan       -3.501 ns                           -3.501 ns
   shift, slow)
   current density, top              FAIL: 40 VDD and 14 VDD_SW          PASS: every segment matched,
                                     segments matched no shape           worst Metal1 54.8%
   current density, slice            PASS, worst Metal1 14.8%            PASS, worst Metal1 14.8%
   ================================  ==================================  ==================================

2. Flat timing
==============

The script times both netlists in one OpenSTA session for each mode and corner. Run r28's
annotation report read, in every session:

::

   Found 4008 unannotated drivers.
    clkload0/X
   ...
   Found 2451 partially unannotated drivers.
    input5414/X
     u_slice_0/input4265/A

The 4,008 drivers are the tree's load cells, whose outputs are not connected in the
netlists, so there is nothing to annotate. The script now leaves out an unannotated output
that has no net, and counts every other one.

Of the 2,451 partly annotated drivers, 2,252 drive nets that cross a slice's edge (1,187
from a slice to the top, 802 from the top into one slice, and 263 into another slice or into
several places). OpenSTA joins the slice's part of such a net, read with ``read_spef -path``, to the top's
part at the slice pin, but the script read the top's SPEF a second time after the SDC, to
time the ports' ``set_load``, and that read replaced each joined network with the top's
part alone. The script now reads the SDC first, then the top's SPEF once and each slice's
SPEF after it, and the 2,252 drivers are fully annotated. The setup TNS grows by 38 ns in
func because the slices' side of the crossing wires is now timed; no worst slack changed.

The other 199 drivers are partly annotated in every session. Each of their loads that the
network misses lies past an antenna diode: the slice's SPEF routes 50 of its nets through
the pin of a diode (``sg13g2_antennanp``) that its final netlist leaves out, the reader
drops the resistors at that pin (1,408 such warnings a session, 352 diodes in each of four
slices), and the loads beyond it are timed without wire parasitics. All 199 drivers were
traced to those nets, and the design review lists the fault as W-25.

The flat session now reads netlists that ``flat_netlist.tcl`` writes from each level's
``6_final.odb`` into the own-check folder. It leaves out the masters without a signal pin
(317,348 fill cells in the slice, 1,846,500 in the top) and keeps every other cell, the
352 diodes of the slice included. Against the flow's ``6_final.v`` the slice netlist differs
in exactly the 352 diode instances, and the top netlist, which holds no diode in run r28, is
identical. With these netlists the SPEF reader gives no warning, and the annotation report
reads, in every session:

::

   Found 4008 unannotated drivers.
   Found 0 partially unannotated drivers.

Table 2-1 gives the flat figures on run r28's routed levels before and after the change.
No worst slack moved. Setup TNS loses 0.02 ns and hold TNS gains 0.4 to 5.7 ns, as later
arrivals would give: the loads past the diodes now get the wire delay of their branch, and
every diode adds its pin capacitance (1.1 fF at the slow corner) to its net. The changed
endpoints were not listed one by one.

.. table:: Table 2-1. Flat timing on run r28's routed levels, diodes left out and kept

   ===========  ======  =====  ==========  ======================  ======================
   Mode         Corner  Check  WNS (ns)    TNS, diodes left out    TNS, diodes kept
   ===========  ======  =====  ==========  ======================  ======================
   func         slow    setup  -4.771      -705.046                -705.066
   func         slow    hold   -3.198      -3,078.921              -3,078.044
   func_sw_off  slow    setup  -4.771      -377.435                -377.456
   func_sw_off  slow    hold   -3.198      -3,078.921              -3,078.044
   scan_shift   slow    setup  14.047      0                       0
   scan_shift   slow    hold   -3.501      -9,238.259              -9,232.596
   mbist        slow    setup  -4.771      -705.046                -705.066
   mbist        slow    hold   -3.198      -3,078.921              -3,078.044
   func         fast    hold   -1.605      -1,793.451              -1,793.046
   func_sw_off  fast    hold   -1.605      -1,793.451              -1,793.046
   scan_shift   fast    hold   -1.714      -7,092.598              -7,087.869
   mbist        fast    hold   -1.605      -1,793.451              -1,793.046
   ===========  ======  =====  ==========  ======================  ======================

The diodes also count as loads in the fanout report that each session writes beside its
figures. In func at the slow corner 39 more drivers in each slice exceed the fanout limit
of 8 (worst 15 on a matcher gate), where the flow's netlist showed them within it. The flat
script judges timing and annotation only, so this does not change its verdict.

3. Current density
==================

The script runs the tool's grid analysis on each supply net and judges every segment of
the solver's current file, at 1.25 times the workload current, against the width of the
net's wire under it or the cuts of its via. In run r28 the top failed on 54 segments that
matched no shape, all of them TopMetal1 to TopMetal2 vias: 40 on VDD, where the macro grid's
TopMetal1 stripes over the top's SRAM row meet the TopMetal2 straps, and 14 on VDD_SW,
where the straps meet the slices' TopMetal1 supply pins. The solver joins such a via's two
layers at nodes that it already holds on each, up to 5 um off the cuts, while the script
looked for a via only at the segment's midpoint and its two nodes. One of them, with the
via that it belongs to:

::

   TopMetal1,1728.2600,3325.6850,TopMetal2,1723.0800,3331.3400,7.776e-04
   via6_7_4000_10000_5_2_1960_1960, 10 cuts, x 1726.26 to 1730.26, y 3326.34 to 3336.34

The script now takes such a segment as the net's via that overlaps both the wire under its
first node and the wire under its second, the one nearest the midpoint. All 54 are matched
this way (10 cuts at the SRAM row, 5 at the slices' pins), and none is the worst of its
layer. A segment with no such via still fails.

The script also set aside, without judging them, the Metal1 segments that lie in a standard
cell but off the grid's rails (22,250 on VDD and 17,395 on VSS at the top, 27,566 and
14,526 at the slice). They run in the cells' own supply pins, and each is now judged against
the narrower side of the pin rectangle under it; one in a cell but on no pin shape fails
as unmatched. Table 3-1 gives the worst segment of each level and net.

.. table:: Table 3-1. Worst share of the limit at 1.25 times the workload current

   ===================  ====================  ====================  ========================
   Level, net           rails (Metal1)        cell pins (Metal1)    vias
   ===================  ====================  ====================  ========================
   top, VDD             54.8%, 0.440 um       24.0%, 0.260 um       TopVia2 28.0%, 5 cuts
   top, VDD_SW          no Metal1             no Metal1             TopVia2 11.0%, 5 cuts
   top, VSS             33.2%, 0.440 um       18.8%, 0.260 um       TopVia2 11.4%, 5 cuts
   slice, VDD           12.2%, 0.440 um       15.4%, 0.260 um       Via1 to Via4 2.6%
   slice, VSS           14.8%, 0.440 um       12.9%, 0.260 um       Via1 to Via4 2.9%
   ===================  ====================  ====================  ========================

The wider layers stay lower (TopMetal2 20.2% and TopMetal1 16.2% at the top's VDD taps).
The solver's current files were identical, byte for byte, to those of run r28 at both
levels. A first run at the top was stopped by the machine's memory limit (10.3 GB) while it
read VSS, and a second run ended:

::

   VDD: 641.000 mW on the net in the analysis, drop 6.783 % unscaled; 820971 segments, 22250 of them in standard cells' own pins and 40 vias joined off their nodes
   VDD_SW: 318.000 mW on the net in the analysis, drop 0.120 % unscaled; 9212 segments, 0 of them in standard cells' own pins and 14 vias joined off their nodes
   verdict      PASS

4. Bad inputs
=============

``make flat-timing-bad`` times two bad inputs in func at the slow corner alone, side by
side, and a run of fewer modes or corners never passes. Both fail on the count of drivers
without full parasitics, which reads 0 with every SPEF read. Both were run again with
the netlists that keep the diodes, and both still fail. Table 4-1 gives the counts.

.. table:: Table 4-1. Bad inputs on run r28's routed levels

   ====================================  ===========================  ========================
   Bad input                             figure                       verdict
   ====================================  ===========================  ========================
   slice SPEF without nets, for all      344,303 (342,036 without     FAIL
   four slices                           any, 2,267 partly)
   slice 2 left without its SPEF         86,145 (85,509 without any,  FAIL
                                         636 partly; 86,294 and 785
                                         with the diodes left out)
   hot workload at the slice             Metal1 480.6%, cell pins     FAIL
   (``make current-density-bad``)        604.7%, vias up to 114.3%
   ====================================  ===========================  ========================

The current-density target has no bad input with a segment that matches no shape. Outside
the repository, a Metal2 segment and a Metal4 to Metal5 via segment with no shape under
them were added to the slice's VDD current file and read by the script with the analysis
left out; it counted both as unmatched and failed.

5. Not run or not checked
=========================

- No design was rebuilt; the figures are those of run r28's databases and SPEF files, and
  the SDC of this commit, whose sign-off modes equal run r28's.
- Flat timing reads netlists written again from the final databases, not the flow's
  ``6_final.v``. They were compared with the flow's netlists by a plain text diff only,
  which showed the 352 diode instances and nothing else.
