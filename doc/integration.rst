.. ---------------------------------------------------------------------------
.. integration.rst : notes for the chip integration team
.. ---------------------------------------------------------------------------

==============================
Heideite-ITE integration notes
==============================

1. Hand-off
===========

The task engine is delivered as the hardened top level ``ite_top``, which contains four
placed copies of the hardened partition ``ite_slice``. ``make handoff`` collects the views of
both levels from the build of one run into ``build/handoff``, with a manifest that names the
run (``HANDOFF_RUN``) and the commit of the clone that built it, and gives each file's size
and sha256. It runs no step of the flow and stops on a missing input. No view is committed.
Each level's views are in a folder of its own, and the power summary, README and manifest
beside them. Table 1-1 lists the files. LEVEL is ``ite_top`` or ``ite_slice``, CORNER is
``slow``, ``typ`` or ``fast``.

.. table:: Table 1-1. Views handed over, for each level

   =========  ========================  ===============================================================
   View       File                      Content
   =========  ========================  ===============================================================
   GDS        ``LEVEL.gds``             the flow's final layout; the top's has the slices and SRAMs
                                        merged in
   LEF        ``LEVEL.lef``             abstract; the slice's as the top reads it, the top's from its
                                        routed database with the notch free on every layer
   Liberty    ``LEVEL_CORNER.lib``      timing of the func mode, one corner a session, from constraints
                                        without input drivers; no power
   netlist    ``LEVEL.v``,              final netlist without supply pins (the flow's), and with them
              ``LEVEL_supplies.v``      (antenna diodes kept, fill left out)
   SPEF       ``LEVEL_CORNER.spef``     the flow's extraction with the kit's rules as ``typ``; ``slow``
                                        and ``fast`` scale its capacitance by 1.12 and 0.88
   SDC        ``LEVEL_MODE.sdc``        each mode's constraints resolved on the routed level:
                                        ``func``, ``scan_shift``, ``mbist``, and ``func_sw_off`` at the
                                        top
   UPF        ``ite_top.upf``           power intent of the top (section 2)
   pin order  ``LEVEL_pins.csv``        every pin with its direction, edge, order, layer, centre and
                                        func clock (section 4)
   power      ``power.csv``             workload power of each rail in func mode, leakage of each
                                        level, static drop, each with its sign-off source
   README     ``README.txt``            corners, modes and the method of each view
   manifest   ``MANIFEST.txt``          every file with its size and sha256, the run and the commit
   =========  ========================  ===============================================================

The hand-off's own README gives the corners and the method of each view. The Liberty views
hold timing alone, with no leakage, internal power or power pins. Sign-off measures power
on the sustained workload in func mode only, so the workload power of the other modes,
including ``func_sw_off`` with slices 2 and 3 off, is not available. The leakage with slices
2 and 3 off follows from the levels' own leakage. The slow and fast parasitics are scaled
from the nominal extraction, because the kit qualifies only its nominal rule set. The SDC
files are resolved at the typical corner, and sign-off picks each mode's reference register
afresh at every corner.

Sign-off status, including any target that is not yet met, is recorded in the README.

2. Supplies and power intent
============================

2.1 Domains and isolation
-------------------------

The top and slices 0 and 1 are on ``VDD`` (domain PD_AON), and slices 2 and 3 are on
``VDD_SW`` (domain PD_SW). ``VSS`` is shared and joined in metal. The engine contains no
power switch, because ``VDD_SW`` is switched by the board regulator. Both rails are 1.20 V,
so no level shifters are needed.

The UPF names both domains, their supply nets, the two power states (all on, and ``VDD_SW``
off) and the isolation that the top's instantiated clamp cells perform. Every output of
slices 2 and 3 passes an AND cell that clamps it to 0, except ``mbist_done``, which passes
an OR cell that clamps it to 1. The clamps are on ``VDD`` in the top, beside the slices'
pins. The phy clamps stand in the south strip and the others in the bus strip (section 7).
No tool may insert isolation cells of its own.

2.2 Supply taps
---------------

Each rail enters on TopMetal2 through five taps, each 20 um long on a 10 um strap of its
net, with a ``VSS`` tap on the nearest ``VSS`` strap beside it. The chip grid connects to
these taps. The top's TopMetal2 straps run east-west at a 100 um pitch. ``VDD`` straps are
centred at y = 31.34 + 100k um (the 20 um strap offset from the core's lower edge at 11.34
um) and ``VSS`` straps 50 um north of them. Over slices 2 and 3 the ``VDD_SW`` and ``VSS``
straps belong to the slices' own grid and lie 2 um further north. Each tap is given a target
point and is placed on the strap of its net nearest to that point.

The target points follow from the floorplan of section 7. The slices span y = 51.34 to
1798.94 um, so their middle is at 925.14 um, and the bus strip above them ends at the notch
edge (y = 2225.85 um), so its middle is at 2012.40 um. A ``VDD`` tap stands over the middle
of slice 0 (300 um east of its west edge) and of slice 1 (600 um east of its west edge),
because the straps of those slices join the top's grid only at their edges. Two ``VDD`` taps
serve the bus strip at 0.25 W and 0.80 W, and the fifth stands at 0.35 W and 0.92 H, south
of the SRAM row. The ``VDD_SW`` taps divide the span of slices 2 and 3 (x = 2793.68 to
5507.28 um) into five equal parts, at x = 2793.68 + (i + 0.5) x 542.72 um for i = 0 to 4.
The middle one lies over the channel between slices 2 and 3, on the TopMetal2 bridge that
joins their straps.

Table 2-1 gives the centres of the taps on the frozen outline (slice 1344.3 x 1747.6 um).
Each ``VSS`` tap has the x of its partner and lies 50 um south of it.

.. table:: Table 2-1. TopMetal2 supply taps, centres in um (frozen outline)

   =====  ==========  =======  =======  =========  ==================================
   Tap    Net         x        y        VSS tap y  Position
   =====  ==========  =======  =======  =========  ==================================
   VDD-1  ``VDD``     320.08   931.34   881.34     over slice 0
   VDD-2  ``VDD``     1989.38  931.34   881.34     over slice 1
   VDD-3  ``VDD``     1381.80  2031.34  1981.34    bus strip, west end
   VDD-4  ``VDD``     1934.52  3731.34  3681.34    west arm, south of the SRAM row
   VDD-5  ``VDD``     4421.76  2031.34  1981.34    bus strip over slice 3
   SW-1   ``VDD_SW``  3065.04  933.34   883.34     over slice 2
   SW-2   ``VDD_SW``  3607.76  933.34   883.34     over slice 2
   SW-3   ``VDD_SW``  4150.48  933.34   883.34     channel between slices 2 and 3
   SW-4   ``VDD_SW``  4693.20  933.34   883.34     over slice 3
   SW-5   ``VDD_SW``  5235.92  933.34   883.34     over slice 3
   =====  ==========  =======  =======  =========  ==================================

These coordinates were computed by running the top's floorplan, macro, row, grid and tap
scripts on the frozen outline, with each slice reduced to its outline and its supply pins.
No run has yet routed this outline. Run r29 was built on an earlier slice of 1350 x 1755 um
and an L of 5550 x 4061 um, from the same formulas, so its taps lay a few micrometres from
these.

2.3 Rail currents
-----------------

Sign-off measures power at the typical corner (1.20 V) on the testbench's sustained workload
in func mode. Its figure for the top, 327.2 mW in run r29, counts each slice at the 51.7 mW
of the slice's own sign-off. ``VDD`` therefore carries the top's own 120.2 mW and slices 0
and 1, and ``VDD_SW`` carries slices 2 and 3. Table 2-2 gives each rail's power and its
current, I = P / 1.20 V, at the workload and at 1.25 times it.

.. table:: Table 2-2. Rail power and current at the workload, run r29

   ==========  ===================================  ==========  ============  ==============
   Rail        Feeds                                Power (mW)  Current (mA)  At 1.25 x (mA)
   ==========  ===================================  ==========  ============  ==============
   ``VDD``     top cells and SRAMs, slices 0 and 1  223.7       186.4         233.0
   ``VDD_SW``  slices 2 and 3                       103.5       86.2          107.8
   ``VSS``     return of both rails                 327.2       272.7         340.8
   ==========  ===================================  ==========  ============  ==============

How the current of a rail divides among its five taps is not reported by any run (not
measured). Sign-off measures no workload power in the other modes, so neither the currents
with ``VDD_SW`` off nor those of scan and MBIST are available (section 1).

2.4 IR drop
-----------

Static IR drop must stay within 2% of the supply at 1.25 times the workload power. Drop is
linear in current, so at the workload the two levels together must stay within 1.6%. The
top's grid, from the taps to the slice pins and top cells, is given 1.1% (13.2 mV), and the
slice's grid, from its TopMetal1 pins to its cells, 0.5% (6.0 mV). The chip grid above the
taps is outside this budget. Table 2-3 gives the sign-off figures of run r29 at the
workload, with the slice's worst drop added to each rail and the sum scaled to 1.25 times
the workload.

.. table:: Table 2-3. Static IR drop, run r29

   ==========  ================  ===============  =============  ================
   Rail        Top, workload     Slice, workload  Sum, workload  Sum at 1.25 x
   ==========  ================  ===============  =============  ================
   ``VDD``     0.930% (11.2 mV)  0.070%           1.000%         1.250% (15.0 mV)
   ``VDD_SW``  0.117% (1.4 mV)   0.070%           0.187%         0.234% (2.8 mV)
   ``VSS``     0.884% (10.6 mV)  0.070%           0.954%         1.193% (14.3 mV)
   ==========  ================  ===============  =============  ================

The limit at 1.25 times the workload is 2% (24 mV) on every rail. The slice's figure is its
worst drop in its own sign-off, taken for every rail because the slice's pins are ``VDD``
and ``VSS`` whichever top rail feeds them. The project's summed check passed in run r29 with
1.000% at the workload and 1.250% at 1.25 times it.

2.5 Current density
-------------------

Supply current density is checked on both levels against 70% of the technology LEF's
DCCURRENTDENSITY at 1.25 times the workload current. The check of run r29 was stopped for
memory and gave no figure. Table 2-4 gives the worst segment of each level and net from run
r28's routed levels, the last that were measured, beside the cells that the closing run will
fill. Run r28 was built before three of the ``VDD`` taps moved to their present places.

.. table:: Table 2-4. Worst share of the current-density limit at 1.25 times the workload current

   ===============  =======  ========================  ==========================
   Level, net       Run r28  Worst segment             Run r29
   ===============  =======  ========================  ==========================
   top, ``VDD``     54.8%    Metal1 rail, 0.44 um      not measured (closing run)
   top, ``VDD_SW``  11.0%    TopVia2, 5 cuts           not measured (closing run)
   top, ``VSS``     33.2%    Metal1 rail, 0.44 um      not measured (closing run)
   slice, ``VDD``   15.4%    Metal1 cell pin, 0.26 um  not measured (closing run)
   slice, ``VSS``   14.8%    Metal1 rail, 0.44 um      not measured (closing run)
   ===============  =======  ========================  ==========================

The wider layers stay lower. In run r28 TopMetal2 read 20.2% and TopMetal1 16.2% of the
limit at the top's ``VDD`` taps.

3. Isolation and power sequences
================================

The clamps, the ring bypass around slices 2 and 3 and the abort of their traffic all follow
one isolate bit, POWER[0] at ring node 0, address 002h. POWER[1] holds slices 2 and 3 in
reset, and POWER[15:8] enables phys. After ``rst_n`` the register reads 0000_0F03h, with
slices 2 and 3 isolated and held in reset and phys 0 to 3 enabled. A 4-phy part therefore
needs no setup of the power control, and ``VDD_SW`` may stay off. In the clk domain each
clamp group takes the isolate bit through its own register copy, so the clamps and
``req_abort`` of slices 2 and 3 switch one cycle after the write of POWER[0] lands. In the
ring domain the bypass and the clamps of the ring outputs switch together, and only while no
ring frame is in slices 2 and 3.

Every ring access of these sequences follows the access rules of the ports document
(*Heideite-ITE ports, formats and registers*), section 8.2. A write of POWER is in force for
every frame whose header enters ``ring_in`` at least 16 ``ring_clk`` cycles after the
write's header. A write of a clk-domain register of the top that arrives while the previous
one is still crossing returns with ack = 0 and is not performed (design review,
*Heideite-ITE design review*, Table 3-1, W-11). Firmware therefore checks the ack of every
POWER write, repeats a write that returns unclaimed, and reads POWER back before it acts on
the regulator.

3.1 Power-down
--------------

Table 3-1 gives the power-down of slices 2 and 3, done over the ring.

.. table:: Table 3-1. Power-down of slices 2 and 3

   ====  ============================================  ==========================================
   Step  Firmware action                               Effect
   ====  ============================================  ==========================================
   1     Clear POWER[15:12].                           Phys 4 to 7 take no new grant. Requests
                                                       that can use only those phys complete with
                                                       code 4. Phys 4 to 7 still receive frames.
   2     Drain. Read STATUS until bits 8:0 read zero,  Responses may still arrive on any phy of a
         or until the drain time of firmware runs      wide port. A response that reaches phys 4
         out. Wait also until no I/O is outstanding    to 7 for an I/O of slices 0 and 1 is lost
         to a target whose wide-port mask includes     if it is still in slices 2 and 3 at step 3
         one of phys 4 to 7, and read and release      (W-4).
         every sense entry of slices 2 and 3 that a
         completion names.
   3     Set POWER[0] (isolate), and POWER[1] in the   The clamps close, the ring bypasses slices
         same write or the next.                       2 and 3, and I/O still outstanding in them
                                                       is aborted. With both bits in one write
                                                       the slices enter reset one cycle before
                                                       their clamps close and hold their reset
                                                       values in that cycle.
   4     Read POWER back, at least 16 ``ring_clk``     Both bits are in force in the clk domain.
         cycles after the write, with bits 1:0 set
         and bits 15:12 clear.
   5     Have the board regulator turn ``VDD_SW``      Slices 2 and 3 lose all state, the ring
         off.                                          side included.
   ====  ============================================  ==========================================

When step 3 finds I/O outstanding in slices 2 and 3, the isolation aborts it. Requests
granted but not reported sent are completed with code 3, and their ITTs and NCQ tags are
freed. Commands reported sent without a response are completed with code 3, and their ITTs
and NCQ tags are quarantined. STATUS[24] is then set and STATUS[25] shows the quarantine. A
late response to a quarantined ITT is dropped and counted in STATUS[23:16]. Once firmware
has cleared the affected targets' task sets, so that no response to an aborted command can
still arrive, it writes RELEASE. A response that arrived after RELEASE could otherwise be
taken for the answer of a new I/O that has been given the released ITT.

A TGT_ATTR write makes every NCQ tag below the target's depth free, quarantined tags
included (design review, W-6). After an abort, and after an NCQ error, firmware therefore
writes RELEASE before it writes TGT_ATTR of an affected target.

The drain of step 2 is longer than the STATUS count because of W-4. The isolation takes the
records of slices 2 and 3 away at the clamps, and a disabled phy still takes inbound frames.
A target on a wide port may answer an I/O of slices 0 and 1 on one of phys 4 to 7, and if
that record is still in slices 2 and 3 when POWER[0] is set, the I/O is never completed. The
isolation abort covers only slices 2 and 3, and the engine has no I/O time-out. Sense
entries still held in slices 2 and 3 at isolation are lost as well.

3.2 Power-up
------------

Table 3-2 gives the power-up of slices 2 and 3. Steps 2 and 3 may be one write.

.. table:: Table 3-2. Power-up of slices 2 and 3

   ====  ============================================  ==========================================
   Step  Firmware action                               Effect
   ====  ============================================  ==========================================
   1     Have the board regulator turn ``VDD_SW`` on   POWER[1:0] still read 11b.
         and wait until it is valid.
   2     Clear POWER[1].                               The clk sides of slices 2 and 3 leave
                                                       reset and reload their held words, which
                                                       are undefined because their ring side lost
                                                       its state.
   3     Clear POWER[0].                               The clamps open, the ring bypass ends at a
                                                       frame boundary, and the slices announce
                                                       their OPEN slots.
   4     Write CONFIG, SAS_ADDR_LO and SAS_ADDR_HI of  The slices hold their own retry limit and
         slices 2 and 3 (nodes 3 and 4).               SAS address. No I/O is outstanding in
                                                       them, as the address rule of the ports
                                                       document requires.
   5     Set POWER[15:12].                             Phys 4 to 7 take grants again.
   ====  ============================================  ==========================================

The regulator's control is outside the engine, and the engine has no input that tells it the
state of ``VDD_SW``. POWER[1:0] must both be in force before ``VDD_SW`` starts to fall, and
``VDD_SW`` must be valid before POWER[1] is cleared. Firmware or the board must keep both
orders. The register sequences, the abort and the release are specified in the ports
document, section 11.

Both sequences were run through ring accesses alone, with every ring response checked, by
the testbench's power_cycle run, which passed in the bench check of run r29. The four-state
power-off simulation of run r29's routed netlists, with every output of slices 2 and 3
unknown while they are off, passed 14 of 14 with no unknown past the clamps.

4. Clocks, resets and pins
==========================

``clk`` (140 MHz) and ``ring_clk`` (50 MHz) are asynchronous to each other; both run at
25 MHz in scan shift. ``clk`` enters at the west end of the notch's south edge, beside the
host ports, and ``ring_clk`` on the west edge. Both resets are active low, may be asserted
asynchronously, and are released inside the engine through synchronizers; no external
release timing is needed. ``rst_n`` does not clear the target tables, so firmware rewrites
the target attributes after it (see the ports document).

Table 4-1 gives the pin sides.

.. table:: Table 4-1. Pin sides of ite_top

   ========================================  ============================================================
   Ports                                     Side
   ========================================  ============================================================
   ``phy_*``                                 south edge, phy 0 at the west end, in the link layers' order
   ``host_*``, ``clk``, ``rst_n``            west end of the south edge of the notch
   ``ring_*``, ``ring_clk``, ``ring_rst_n``  west edge
   ``test_mode``, ``scan_*``, ``mbist_*``    west edge
   ========================================  ============================================================

The port budgets are 2.9 ns for ``host_*``, 3.6 ns for ``phy_*`` and 9 ns for the ring,
input and output, counted from the mean clock arrival at the engine's registers. Every
output comes from a register and every input goes to a register before any logic.

That mean is taken over the top's own registers, and the chip's clock tree must allow for
it as the insertion delay at the ``clk`` and ``ring_clk`` pins, so that the link layers
and the queue manager are clocked at the same time as those registers. Table 4-2 gives it
for run r29, from the flow's extraction (sign-off's own extraction read 3.008 and 1.345 ns
for ``clk``).

.. table:: Table 4-2. Insertion delay at the top's registers, run r29

   ============  ==========  ==========
   Clock         Slow        Fast
   ============  ==========  ==========
   ``clk``       2.923 ns    1.390 ns
   ``ring_clk``  3.543 ns    1.658 ns
   ============  ==========  ==========

The registers that hold the ``phy_*`` ports are inside the slices, which are clocked 0.45 to
0.64 ns (slow) and 0.34 to 0.39 ns (fast) after that mean in run r29, so the phy budgets
are met by the slices' registers against the top's reference, not their own.

5. Test
=======

Ten scan chains are accessible at the top: ``scan_in[0]`` and ``scan_out[0]`` for the
top's ``clk`` domain, ``[1]`` for its ``ring_clk`` domain, and ``[2+2i]`` and ``[3+2i]``
for the ``clk`` and ``ring_clk`` domains of slice i. Scan is run with ``test_mode`` high,
which hands the resets to the ports and holds the clamps open, and with ``VDD_SW`` on.
``scan_en`` opens every clock gate during shift.

Memory BIST is started by a rising edge on ``mbist_start`` with the engine idle and both
rails on. It runs March C- on all twelve SRAMs at the core clock and reports
``mbist_done`` and ``mbist_fail``, which hold until ``mbist_start`` falls. An isolated
slice counts as done and not failed. The run destroys the SRAM contents, so firmware
rewrites the target tables afterwards.

6. Register ring
================

The register ring is 16 bits wide at ``ring_clk``. A ring master sends frames of three
beats (header, upper data, lower data) on ``ring_in_*`` and receives each frame back on
``ring_out_*`` six cycles later, or four while slices 2 and 3 are bypassed. The header
names the node (0 for the top, 1 to 4 for slices 0 to 3) and a 10-bit word address, and
the ack bit of the returned header tells whether the access was performed. Node numbers
follow the position in the ring, so no slice needs strapping. A frame sent while a node is
bypassed, in reset or lacking the register returns with ack = 0, and the master should
treat that as an error. The register maps are in the ports document.

7. Not covered
==============

The engine moves commands and status only; data frames are carried outside it. It has no
time-out for an I/O whose response never arrives: such an I/O holds its tag until
``rst_n`` or an isolation abort. It does not read a SATA drive's NCQ error log; after an
NCQ error firmware recovers the drive, writes RELEASE and then clears the target's halted
bit with a TGT_ATTR write.
