.. ---------------------------------------------------------------------------
.. r27_top_sram_row.rst : top SRAMs in one unturned row, to global route
.. ---------------------------------------------------------------------------

=========================================================
Run r27: top SRAMs in one unturned row, to global route
=========================================================

1. Result
=========

The four top SRAMs were moved from two turned pairs into one unturned row along the north
edge of the west arm, and the top (variant ``row``) was taken from synthesis through
placement, the clock tree and global routing at 3 threads (the tree and global routing at
2) on the slice's tree-stage views of the whole run of commit 102bc5b. Global routing ended
with 37 overflows after its 15 rounds, against 9,768 in that whole run, whose floorplan
has the turned pairs. The worst slack at global route went from -7.07 to -3.13 ns. After
the tree the flow's repair left the same worst slack (-2.04 ns, the slices' scan enable)
but more failing endpoints, and hold repair ended at -0.225 ns instead of +0.060 ns. Every
SRAM supply bar has vias of its net, and ``check_power_grid`` finds every supply net
connected.

``signoff run --early`` on the placed database (``3_place.odb``, with the same slice views)
passed its four checks (lock, sdc, constrained, exceptions), and found the tap rule not
applicable on this kit. The run was not routed further, and the whole sign-off did not
judge it.

2. Floorplan
============

The turned pairs stood 784 um tall across the whole upper band of the west arm, at x = 1.46
to 2.42 mm. Their walls left horizontal wires only Metal5 above them, and the SRAM grid took
Metal5 there too. All of the whole run's overflow lay in that band (x = 1.25 to 2.5 mm,
y = 3.25 to 4.05 mm), and 3,165 of its 5,364 overflowing grid cells had no track at all.

In this run the SRAMs stand unturned (R0) in one row, with their pin edges facing south into
the logic and their top edges on the row grid just under the core's north edge (y = 3927.42
to 4046.20 um). From the west they hold context A, context B, SAS addresses and attributes,
the order of run r13, so that the attribute SRAM of the dispatch frame stays nearest the
central logic. The arm is 3309.9 um wide between the core's west edge and the notch, so the
four 784.48 um macros leave five equal gaps of 34.4 um, at both ends and between the macros.
With the rows' 12.5 um keep-out no row remains in a gap, so the gaps carry wires only. Nothing
lies north of the row, so no wire has to cross a macro.

Unturned, the SRAMs' Metal4 supply bars run north-south, parallel to TopMetal1, and the
TopMetal1 straps of the SRAM grid no longer cross them. The SRAM grid now has Metal5 stripes
30 um apart across the bars (VDD at 3, 33, 63 and 93 um above the macro's edge, VSS 15 um
above each), joined to the Metal4 bars, to the grid's own TopMetal1 straps and through them
to the TopMetal2 straps. The lowest two VDD stripes cross the VDD! bars (up to 38.8 um) and
the upper two the VDDARRAY! bars (from 45.5 um).

The preplacement of the SRAM read registers now also handles a pin edge that runs east-west:
each bit's first registers and scan muxes go into the first row clear of the keep-out south
of the macro, centred on the bit's ``A_DOUT`` pin, or into the next row south when the row
has no room within 24 um of that place. It placed 1,123 cells beside the 256 pins. On the
whole run's turned pairs, the north-south case places the same 1,129 cells at the same sites
as before.

The placed layout is shown in ``pictures/ite_top_r27_placed.png`` (written by
``scripts/placed_picture.py`` from the DEF of ``3_place.odb``).

3. Global routing
=================

Table 3-1 compares the global routing of the whole run of commit 102bc5b (at 7 threads)
with this run (at 2 threads). Both used the same settings, 15 rounds with congestion
allowed.

.. table:: Table 3-1. Top global routing

   ===============================  ===========================  ===========================
   Figure                           turned pairs (102bc5b)       unturned row (r27)
   ===============================  ===========================  ===========================
   overflow, Metal2                 224                          10
   overflow, Metal3                 3,656                        11
   overflow, Metal4                 781                          1
   overflow, Metal5                 5,107                        15
   overflow, total                  9,768                        37
   overflow after round 5, 10, 15   10,902, 9,659, 9,927         1,305, 1,019, 34
   overflowing grid cells           5,364 (3,165 with no track)  24 (13 with no track)
   use of the routing resources     28.1%                        25.2%
   wirelength                       14,989,204 um                13,402,454 um
   global routing time              17 min                       6 min
   ===============================  ===========================  ===========================

The 37 overflows that are left lie at the notch's corner (x = 3.28 to 3.33 mm, y = 2.13 to
2.26 mm), on the host ports' wires and the host interface's nets, none near an SRAM. Most of
the vertical overflow of the early rounds (1,240 after round 5) lay over slice 2 at x = 3.5
to 3.75 mm, on four nets of the power control in the column of the preplaced clamp enable of
slice 2 (x = 3550 um in the south strip), as in the whole run (486 there after round 5), and
it was gone after round 15. Placement also read less congestion: the global placer's
weighted routing congestion ended at 1.124 after 23 routability rounds (1.276 after 21 on
the turned pairs), and the legalized wirelength was 10.39 M um against 11.14 M um.

4. Timing
=========

Table 4-1 gives the flow's figures (flow mode: func timing with ``scan_en`` and
``test_mode`` free, slow corner). The tree stage's figures are from the repair table of
``4_1_cts.log`` (its StTNS and EnTNS columns), and the global-route figures from
``5_global_route.rpt``, where the top repairs nothing.

.. table:: Table 4-1. Top timing, flow mode

   ===================================  ===========================  ===========================
   Figure                               turned pairs (102bc5b)       unturned row (r27)
   ===================================  ===========================  ===========================
   tree stage, setup WNS after repair   -2.049 ns (slices' scan      -2.036 ns (same endpoint)
                                        enable)
   tree stage, StTNS, EnTNS             -33.0, -533.6 ns             -204.8, -1,307.4 ns
   tree stage, violating endpoints      1,640 of 8,933               3,387 of 8,562
   left after repair
   tree stage, hold                     +0.060 ns, 893 buffers       -0.225 ns, 1,462 buffers
                                        (-0.847 ns before)           (-1.357 ns before)
   global route, setup WNS, TNS         -7.07 ns, -4,952 ns          -3.13 ns, -1,064 ns
   global route, worst path             MBIST capture to             allocator ``quar_q`` to
                                        ``fail_flag``                ``tag_any``
   ===================================  ===========================  ===========================

Hold repair stopped on the host interface's skid registers (``skid_head``), fed from the
host ports at the notch's corner, where the remaining overflow also lies. Before hold repair
this run's worst hold endpoints were those skid registers, and the whole run's were the
attribute SRAM's ``A_DIN`` pins. Read with OpenSTA at the fast corner in flow mode, the
skid registers' clock arrives at 3.51 ns in this run against 2.03 ns in the whole run,
while the port data starts from the same mean arrival (1.75 and 1.68 ns), so hold buffers
had to cover about 1.5 ns more. Why the tree reaches those registers later was not traced.

The flow's TNS columns count every endpoint, the ports and slice pins among them, and what
made them larger in this run was not traced. Table 4-2 compares only the endpoints inside
the top (registers and SRAM pins), read with OpenSTA in the sign-off func mode (slow
corner, propagated clocks, placement parasitics, ``4_cts.odb``).

.. table:: Table 4-2. Tree stage, sign-off func mode, register and SRAM-pin endpoints

   =======================  ===========================  ===========================
   Figure                   turned pairs (102bc5b)       unturned row (r27)
   =======================  ===========================  ===========================
   failing endpoints        117                          149
   TNS                      -40.0 ns                     -33.6 ns
   worst                    -1.223 ns (``tag_any`` to    -1.800 ns (``free_q`` to
                            the arbiter's grant)         ``tag_any``)
   MBIST engine             69 endpoints, -28.4 ns       none
   SRAM pins                none                         none
   =======================  ===========================  ===========================

The worst paths of both runs are in the tag allocator's ``tag_any`` logic, about 30 levels
of X1 cells (run r21). At global route the path from ``quar_q`` reads a 1.79 ns slew on
the register's output and 2.9 ns on an ``o21ai_1`` that drives 0.2 pF: repair after the tree
works on placement parasitics, and the calibrated wires of global routing read them higher.

5. Power grid
=============

A probe (not part of the repository) counted the vias from Metal4 of each net on each SRAM
supply bar, and ran ``check_power_grid`` on every supply net. Table 5-1 gives its readings
on the floorplan database and on ``5_1_grt.odb``.

.. table:: Table 5-1. SRAM supply bars and grid

   ==================================  ===============================================
   Check                               Reading (both databases)
   ==================================  ===============================================
   ``VSS!`` bars, 68 a macro           every bar 4 vias of VSS
   ``VDD!`` bars, 68 a macro           64 lower bars 2 vias, 4 full-height bars 4 vias
                                       of VDD
   ``VDDARRAY!`` bars, 64 a macro      every bar 2 vias of VDD
   bars without a via of their net     0 of 800
   ``check_power_grid``                VDD, VSS and VDD_SW: all shapes connected
   ==================================  ===============================================

At global route the cells that the tree and its repair added have no supply net yet (12,430
supply pins in this run, 11,508 in the whole run of commit 102bc5b); the final report's
``global_connect`` joins them. The sign-off grid check reads the final database and was
not run.

6. Not run
==========

- Detailed routing, finishing and sign-off were not run on this floorplan, so its DRC and
  LVS figures and the sign-off grid and macros checks are not known.
- ``make top-place`` was not run as written: its rule for the slice's early views needs the
  slice's ``4_cts.odb`` in the same build, which this build does not hold. The same ORFS
  command (the Makefile's ``TOP_FLOW``) was run by hand with the copied views.
- No second floorplan was run. The remaining overflow and the hold miss lie at the host
  ports' corner, which this change did not touch.
- The specification's floorplan section still describes the turned pairs, and the change
  has had no design review.
