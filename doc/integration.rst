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
In run r37, the closing run, the slice was signed off (SIGNOFF PASS) and the top was not.
The top's ECO stage left 29 signal nets without routing, each driven by a cell that the
stage added. Two of them lie just inside the ``phy_ev_code[0]`` and ``mbist_start`` ports,
after their delay cells, and the others inside the top, at the write data of the context B
and SAS address SRAMs, in the dispatch, completion, attribute, tag allocator, arbiter and
host interface logic, and in the ring node and the power control's ring side. The top's
routing and LVS checks therefore failed on 29 opens, and its parasitics check on the same
nets, which sign-off timed without full parasitics. Its IR check failed on ``VDD`` (section
2.4), its electrical check on a slew of 2.51 ns against 2.507 ns at a return clamp input of
slice 3 and the diode beside it, its clocks check on port skew (section 5.1), and its slack
check on setup (section 4.5). Its DRC check (590 rules of the kit's decks, without the
extra rules and density), antenna, grid, placement, macro and power checks passed, as did
its bench, coverage, mutant, gate-level simulation, equivalence and crossing checks.

Of the project's own checks on run r37, the routed-netlist simulations passed (four-state
reset 25 of 25, scan shift 32 of 32, power-off 14 of 14), as did the summed IR drop and the
slice's current density. The top's current density failed on ``VDD`` (section 2.5), flat
timing failed (section 4.5), and the slice's utilization of 54.85% lies outside its band
(section 7.1). The stricter antenna deck passed on the slice, with 8 markers on 2 gates at
a ratio of 200.65 and none over 220. Its run on the top had not ended when these notes were
brought up to run r37, so the top is not measured by it. The views of run r37's top are
therefore not fit for release as they stand.

The hand-off of release 1.0 takes the top of run r39 instead: run r37's routed top after
the ECO stage of commit 2d316ba, which buffers weak drivers on failing setup paths and
builds the nets that repair adds again inside the router's incremental mode. Judged by
parts in run r37's build, it has no open net: routing, antenna, grid, LVS (11 of 11) and
parasitics pass. Its setup misses by 0.297 ns on 7 endpoints at the slow corner, and its
electrical check keeps the clamp input's slew of run r37. DRC, power and IR were not run on
it; the figures of this document for those are run r37's top, from which it differs in
about 300 rerouted nets and 160 cells. The top is not signed off in release 1.0.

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
edge (y = 2225.85 um), so its middle is at 2012.40 um. A ``VDD`` tap stands at mid-height
over slice 0 (300 um east of its west edge) and over slice 1 (600 um east of its west edge),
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

Run r37 routed the top on the frozen outline, and its final layout has every tap at the
centre that Table 2-1 gives.

2.3 Rail currents
-----------------

Sign-off measures power at the typical corner (1.20 V) on the testbench's sustained workload
in func mode. Its figure for the top, 334.8 mW in run r37, counts each slice at the 53.9 mW
of the slice's own sign-off in the same run. ``VDD`` therefore carries the top's own
119.3 mW and slices 0 and 1, and ``VDD_SW`` carries slices 2 and 3. Table 2-2 gives each
rail's power and its current, I = P / 1.20 V, at the workload and at 1.25 times it.

.. table:: Table 2-2. Rail power and current at the workload, run r37

   ==========  ===================================  ==========  ============  ==============
   Rail        Feeds                                Power (mW)  Current (mA)  At 1.25 x (mA)
   ==========  ===================================  ==========  ============  ==============
   ``VDD``     top cells and SRAMs, slices 0 and 1  227.0       189.2         236.5
   ``VDD_SW``  slices 2 and 3                       107.7       89.8          112.2
   ``VSS``     return of both rails                 334.8       279.0         348.7
   ==========  ===================================  ==========  ============  ==============

How the current of a rail divides among its five taps is not measured, because no check of
run r37 reports it. Sign-off measures no workload power in the other modes, so neither the
currents with ``VDD_SW`` off nor those of scan and MBIST are available (section 1).

2.4 IR drop
-----------

Static IR drop must stay within 2% of the supply at 1.25 times the workload power. Drop is
linear in current, so at the workload the two levels together must stay within 1.6%. The
top's grid, from the taps to the slice pins and top cells, is given 1.1% (13.2 mV), and the
slice's grid, from its TopMetal1 pins to its cells, 0.5% (6.0 mV). The chip grid above the
taps is outside this budget. Table 2-3 gives the sign-off figures of run r37 at the
workload, with the slice's worst drop added to each rail and the sum scaled to 1.25 times
the workload.

.. table:: Table 2-3. Static IR drop, run r37

   ==========  ================  ===============  =============  ================
   Rail        Top, workload     Slice, workload  Sum, workload  Sum at 1.25 x
   ==========  ================  ===============  =============  ================
   ``VDD``     1.294% (15.5 mV)  0.0605%          1.354%         1.693% (20.3 mV)
   ``VDD_SW``  0.123% (1.5 mV)   0.0605%          0.183%         0.229% (2.7 mV)
   ``VSS``     0.849% (10.2 mV)  0.0605%          0.910%         1.137% (13.6 mV)
   ==========  ================  ===============  =============  ================

The limit at 1.25 times the workload is 2% (24 mV) on every rail, and every sum of run r37
is within it. The slice's figure is its worst drop in its own sign-off (0.0605% on ``VSS``,
0.054% on ``VDD``), taken for every rail because the slice's pins are ``VDD`` and ``VSS``
whichever top rail feeds them. The top's ``VDD`` drop exceeds the top's share of 1.1%, so
sign-off's IR check of run r37 failed on it. Its worst point is a clock repeater
(``clkbuf_stray_repeater47352``) at (4526.64, 22.17) um, in the south strip under slice 3,
where the phy clamps of slices 2 and 3 stand on ``VDD``. The project's summed check of run
r37 passed. Since neither level's report gives a drop for each net, it adds the two worst
drops for every rail and read 1.354% at the workload and 1.693% at 1.25 times it.

The cause of run r37's ``VDD`` drop was in the top's grid: the strip of rows south of the
slices took ``VDD`` only through one Metal1 rail in the domain channel. The top's grid now
adds a 4 um TopMetal1 strap of each net that a channel between slices was missing, from the
south strip to the first TopMetal2 strap above the slices, and a ``VDD`` strap in the column
east of the SRAM row joined to the 17 TopMetal2 straps that cross it. Run r41, a top built
with these straps on run r37's slice, read 0.79% on ``VDD`` and 0.856% on its worst rail in
sign-off's IR check, within the top's 1.1%. In the whole run r44, on its routed top before
the ECO stage, sign-off's IR check passed with ``VDD`` at 0.7875% (9.45 mV), ``VSS`` at
0.851% (10.2 mV) and ``VDD_SW`` at 0.123% (1.47 mV), the worst points at the context
SRAMs in the north-west arm. The project's summed check has not been run on it.

2.5 Current density
-------------------

Supply current density is checked on both levels against 70% of the technology LEF's
DCCURRENTDENSITY at 1.25 times the workload current, by a project script on the flow's
extraction. Table 2-4 gives the worst segment of each level and net in run r37.

.. table:: Table 2-4. Worst share of the current-density limit at 1.25 times the workload current, run r37

   ===============  ======  ============================  ========================
   Level, net       Share   Worst segment                 Where (um)
   ===============  ======  ============================  ========================
   top, ``VDD``     92.8%   Metal1 rail, 0.44 um wide     (3288.26, 3900.96)
   top, ``VDD_SW``  17.0%   TopMetal1 stripe, 2.6 um      (5243.78, 924.52)
   top, ``VSS``     23.3%   TopMetal1 stripe, 2.6 um      (321.88, 883.30)
   slice, ``VDD``   13.1%   Metal1 rail, 0.44 um wide     (586.23, 657.72)
   slice, ``VSS``   16.4%   Metal1 cell pin, 0.26 um      (584.70, 662.00)
   ===============  ======  ============================  ========================

The slice passed. The top failed on ``VDD``, whose worst Metal1 rail lies at the east end of
the west arm, just south of the target attribute SRAM and beside the notch edge. Every other
layer of the top's ``VDD`` stays at 24.5% of the limit or less, with TopMetal2 at 22.1% and
TopVia2 at 23.0% at tap VDD-1. Run r28, the last earlier reading of the top, had 54.8% on
the same net, before three of the ``VDD`` taps moved to their present places.

The straps of section 2.4 also feed that rail's region from above. On run r41's top the
project's check passed on every layer, with ``VDD`` at 26.8% on Metal1 (run r37: 92.8%)
and ``VSS`` at 22.0%.

3. Isolation and power sequences
================================

The clamps, the ring bypass around slices 2 and 3 and the abort of their traffic all follow
one isolate bit, POWER[0] at ring node 0, address 002h. POWER[1] holds slices 2 and 3 in
reset, and POWER[15:8] enables phys. After ``rst_n`` the register reads 0000_0F03h, with
slices 2 and 3 isolated and held in reset and phys 0 to 3 enabled. A 4-phy part therefore
needs no setup of the power control, and ``VDD_SW`` may stay off. In the clk domain each
clamp group takes the OR of POWER[0] and POWER[1] through its own register copy, so the
clamps and ``req_abort`` of slices 2 and 3 switch one cycle after the write lands, and the
slices enter reset one cycle after their clamps close. In the ring domain the bypass and the
clamps of the ring outputs follow POWER[0] alone, and switch together only while no ring
frame is in slices 2 and 3.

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
                                                       the slices enter reset one cycle after
                                                       their clamps close.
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
the testbench's power_cycle run, which passed in the bench check of run r37 at both levels
(762 of 762 I/Os completed). The four-state power-off simulation of run r37's routed
netlists, with every output of slices 2 and 3 unknown while they are off, passed 14 of 14.
None of the 6,354 top signals that it judges turned unknown while the slices were off,
phys 0 to 3 completed 12 of 12 I/Os, and after power-up all eight phys completed 16 of
16.

4. Pins and port timing
=======================

4.1 Pin sides
-------------

Every signal pin of the top is placed by the flow's pin script on the routing tracks, on
Metal4 along the south and notch edges and on Metal3 along the west edge, each 0.30 x 0.60
um. The pin order of each level gives every pin's centre (section 1). Table 4-1 gives the
sides and, on the frozen outline, where each group starts.

.. table:: Table 4-1. Pin sides of ite_top

   ========================================  ==========================  ====================================
   Ports                                     Edge and layer              Position
   ========================================  ==========================  ====================================
   ``phy_*``                                 south edge, Metal4          81 pins a phy at a 3.84 um pitch,
                                                                         centred under the phy's half of its
                                                                         slice, phy 0 at the west end (Table
                                                                         4-2)
   ``clk``, ``rst_n``, ``host_*``            south edge of the notch (y  in that order, host ports by name,
                                             = 2225.85 um), Metal4,      at a 3.84 um pitch from x = 3326.40
                                             facing the PCIe controller  to 4082.88 um
   ``ring_clk``, ``ring_rst_n``              west edge, Metal3           northward from y = 3642.24 um at a
                                                                         3.36 um pitch
   ``ring_in_*``                             west edge, Metal3           northward from y = 3237.78 um
   ``ring_out_*``                            west edge, Metal3           northward from y = 2832.90 um
   ``test_mode``, ``scan_*``, ``mbist_*``    west edge, Metal3           northward from y = 2347.38 um
   ``VDD``, ``VDD_SW``, ``VSS``              TopMetal2 taps              Table 2-1
   ========================================  ==========================  ====================================

Table 4-2 gives the span of each phy's pins along the south edge, from the centre of its
first pin to that of its last.

.. table:: Table 4-2. Phy pin spans on the south edge (frozen outline)

   ===  =====  ================  ===============
   Phy  Slice  First pin x (um)  Last pin x (um)
   ===  =====  ================  ===============
   0    0      200.64            507.84
   1    0      872.64            1179.84
   2    1      1570.08           1877.28
   3    1      2242.08           2549.28
   4    2      2974.08           3281.28
   5    2      3646.56           3953.76
   6    3      4343.52           4650.72
   7    3      5015.52           5322.72
   ===  =====  ================  ===============

Every signal pin of run r37's routed top stands where Tables 4-1 and 4-2 place it. In that
layout the nets behind the delay cells of ``phy_ev_code[0]`` and ``mbist_start`` are open
(section 1).

4.2 Port budgets
----------------

The port budgets count from the mean clock arrival at the top's own registers, which section
5.1 gives for each corner. Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.21 ns of uncertainty, hold at the slow and fast corners with 50 ps. Table 4-3 gives
the delays outside the engine that the chip must meet, as maximum and minimum.

.. table:: Table 4-3. Port budgets of ite_top

   ==============================  ============  ====================  ============  ======================
   Ports                           Clock         Input delay           Output delay  Modes
   ==============================  ============  ====================  ============  ======================
   ``host_*``                      ``clk``       2.9 / 0 ns            2.9 / 0 ns    func, func_sw_off,
                                                                                     mbist
   ``phy_*``                       ``clk``       3.6 / 0 ns            3.6 / 0 ns    func, func_sw_off,
                                                                                     mbist
   ``ring_in_*``, ``ring_out_*``   ``ring_clk``  9.0 / 0 ns            9.0 / 0 ns    func, func_sw_off,
                                                                                     mbist
   ``mbist_*``                     ``clk``       2.857 / 0 ns, 16 / 0  the same      every mode
                                                 ns in scan_shift
   clk chains, even bits           ``clk``       2.857 / 0 ns, 16 / 0  the same      every mode
                                                 ns in scan_shift
   ring chains, odd bits           ``ring_clk``  8.0 / 0 ns, 16 / 0    the same      every mode
                                                 ns in scan_shift
   ``scan_en``                     ``clk``       16 / 0 ns                           scan_shift, held low
                                                                                     in the others
   ``test_mode``                   static                                            held high in
                                                                                     scan_shift, low in the
                                                                                     others
   ``rst_n``, ``ring_rst_n``       async         0 ns, paths inside                  every mode
                                                 held to one period,
                                                 no hold check
   ==============================  ============  ====================  ============  ======================

The test ports get 40% of their clock's period outside, 2.857 ns at 7.142 ns, 8 ns at 20 ns
and 16 ns at the 40 ns of scan shift. Both resets are asserted asynchronously and released
inside the engine through two-stage synchronizers, so no release timing is needed outside.

4.3 Port registers
------------------

Every output comes from a register and every input goes to a register before any logic.
Table 4-4 gives where those registers sit.

.. table:: Table 4-4. Registers at the ports of ite_top

   ================================  ========================================================  ======
   Ports                             First or last register                                    Level
   ================================  ========================================================  ======
   ``host_desc_*``                   the host interface's two-entry skid buffer, with          top
                                     ``host_desc_ready`` from its own register
   ``host_cpl_*``                    the completion FIFO's output stage                        top
   ``phy_*`` inputs                  the first registers of the slice that serves the phy,     slice
                                     reached through the top's port buffers in the south
                                     strip
   ``phy_*`` outputs                 the last registers of that slice, and for phys 4 to 7 an  slice
                                     AND clamp after them in the south strip
   ``ring_in_*``, ``ring_out_*``     the top's ring node and its return register               top
   ``scan_out[0]``, ``scan_out[1]``  the last register of the top's clk and ring chains        top
   ``scan_out[2+2i]``                one chain-end register of the top for slice i, because    top
                                     the slices' scan outputs stand up to 4 mm from the west
                                     edge
   ``scan_out[3+2i]``                the last register of slice i's ring chain, through a      slice
                                     clamp for slices 2 and 3
   ``mbist_*``                       the start register and the done and fail registers of     top
                                     the top's MBIST controller
   ================================  ========================================================  ======

The registers that hold the ``phy_*`` ports are in the slices, so the phy budgets are met by
the slices' registers against the top's reference, not against their own. In run r37 the
mean of each slice's registers, as its timing view places them, lay -0.033 to +0.057 ns
from the top's mean at the slow corner and +0.187 to +0.311 ns after it at the fast corner,
on the flow's extraction (section 5.1). Hold at the phy inputs is therefore tightest at the
fast corner (section 4.5).

4.4 Slice boundary
------------------

The slice's ``req_*`` and ``ret_*`` ports are registered on both sides, with no logic
between a port and its register. The slice's constraints share each period between the two
levels, as Table 4-5 gives.

.. table:: Table 4-5. Shares of the period at the slice's ports

   ==================================  ======================  ==============  ==================================
   Slice ports                         Top's share             Slice's share   Note
   ==================================  ======================  ==============  ==================================
   ``req_*``, ``ret_*``, ``mbist_*``   55%, 3.928 ns           45%, 3.214 ns   the top's share holds the wires to
                                                                               the central logic and, for slices
                                                                               2 and 3, the return clamps
   clk chain, ``scan_*[0]``            55%, 3.928 ns, 22 ns    45%             leads to the top's chain-end
                                       in scan_shift                           register
   ring chain, ``scan_*[1]``           55% of ``ring_clk``,    45%
                                       11 ns, 22 ns in
                                       scan_shift
   ``ring_in_*``, ``ring_out_*``       9 ns                    11 ns           the top's ring budget, carried
                                                                               unchanged
   ``phy_*``                           3.6 ns                  3.542 ns        the top's budget, carried
                                                                               unchanged, since the top adds only
                                                                               the south strip's wire and, for
                                                                               phys 4 to 7, one clamp
   ==================================  ======================  ==============  ==================================

The slice's share is before the 0.21 ns setup uncertainty. Flat timing of both levels
together, a project script, covers the wire and clamp that the top adds at the phy ports.

4.5 Port timing measured
------------------------

Sign-off times each level in every mode at the slow, typical and fast corners, the top
with the slice's timing view. It counts the top's port budgets from its reference register,
the one nearest the mean arrival of the port's clock at the top's registers (section 5.1).
The figures below are the worst slack of run r37's sign-off at each group of endpoints in
func mode, read from its list of timed endpoints, setup at the slow corner and hold at the
fast corner.

Table 4-6 gives the slice boundary from both sides. The slice's side is timed in the
slice's own sign-off against its share of Table 4-5, and the top's side in the top's
sign-off.

.. table:: Table 4-6. Slack at the slice boundary, run r37

   ====================================  ===========  ==========  ==============================================
   Paths                                 Setup, slow  Hold, fast  Worst endpoint
   ====================================  ===========  ==========  ==============================================
   slice, ``req_*`` inputs               +0.526 ns    +0.102 ns   setup ``req_retire_slot[4]``, hold
                                                                  ``req_bcast_target[13]``
   slice, ``ret_*`` outputs              +0.512 ns    +0.113 ns   ``ret_freed_mask[42]`` and ``[33]``
   top, ``req_*`` to slices 0 and 1      +1.291 ns    +0.314 ns   broadcast SActive and target registers
   top, ``req_*`` to slices 2 and 3      +1.403 ns    +0.285 ns   broadcast SActive, retire slot of slice 2
   top, ``ret_*`` from slices 0 and 1    +2.813 ns    +0.107 ns   the response matcher's record and freed-mask
                                                                  registers
   top, ``ret_*`` from slices 2 and 3,   +1.416 ns    +0.085 ns   setup from the clamps' isolation register copy
   through the clamps                                             to ``rec_data[201]``, hold ``rec_data[189]``
                                                                  from slice 2
   ====================================  ===========  ==========  ==============================================

Table 4-7 gives the top's own ports. The phy inputs and outputs are timed through the top's
port buffers and clamps to the slices' registers.

.. table:: Table 4-7. Slack at the ports of ite_top, run r37

   ====================================  ===========  ==========  ==============================================
   Ports                                 Setup, slow  Hold, fast  Worst endpoint
   ====================================  ===========  ==========  ==============================================
   ``host_desc_*`` inputs                +0.057 ns    +0.065 ns   setup ``host_desc_valid`` at a skid entry's
                                                                  clock gate, hold ``host_desc_data[25]``
   ``host_cpl_ready`` input              -0.102 ns    +0.211 ns   the clock gate of the completion output stage
   ``host_cpl_*`` outputs                +1.976 ns    +0.146 ns   ``host_cpl_data``
   ``phy_*`` inputs                      +0.153 ns    +0.044 ns   setup ``phy_rx_data[83]`` into slice 1, hold
                                                                  ``phy_tx_ready[0]`` into slice 0
   ``phy_*`` outputs of phys 0 to 3      +1.268 ns    +0.329 ns   the slices' last registers
   ``phy_*`` outputs of phys 4 to 7      +0.987 ns    +0.317 ns   ``phy_rx_ready[4]`` and ``[5]`` from the clamps'
                                                                  isolation register copies
   ``ring_in_*`` inputs                  +2.809 ns    +0.032 ns   the ring node's address and output registers
   ``ring_out_*`` outputs                +6.618 ns    +0.306 ns   the ring node's return register
   ====================================  ===========  ==========  ==============================================

Note that ``host_cpl_ready`` also reaches the enable of the clock gate in front of the
completion output stage, and that path misses its 2.9 ns budget by 0.102 ns at the slow
corner. Every other port budget is met at run r37's sign-off, and hold at the phy inputs
holds with +0.044 ns at the fast corner. The top's other
setup misses of run r37 lie inside the top: 29 endpoints in all at the slow corner in func,
func_sw_off and mbist, worst -0.579 ns and TNS -5.65 ns, at the host interface's completion
output register, the completion unit's group flags, the request sender's context bits and
the arbiter's hint register. Hold is met at every corner, worst +0.026 ns at the fast
corner.

The project's flat timing times both levels' netlists together on the flow's extraction,
and counts the port budgets from the top register nearest the mean arrival, as sign-off
does. On run r37's routed levels it failed. In func it read -0.171 ns of setup at the slow
corner (6 endpoints, TNS -0.56 ns), on the same paths inside the top as sign-off, and
-0.005 ns of hold at the fast corner at ``phy_tx_ready[0]`` into the frame builder of
slice 0, where sign-off with the slice's timing view reads +0.044 ns. Hold at the phy inputs
at the fast corner is therefore met by sign-off and missed by 5 ps in the flat reading. In
scan shift it read -0.238 ns of hold at the fast corner (TNS -12.26 ns, section 5.2). The 29
open nets of section 1 have no parasitics in the flat session, and the script also failed
its reference sessions on four result lines that it does not parse.

5. Clocks and resets
====================

5.1 Clocks
----------

``clk`` (140 MHz, 7.142 ns) and ``ring_clk`` (50 MHz, 20 ns) are asynchronous to each other.
``clk`` enters at the west end of the notch's south edge and ``ring_clk`` on the west edge.
Each has one tree in the top, which drives the top's registers and the four slice clock
pins, and the ``clk`` tree also drives the top's SRAMs. Each slice clock pin has a trunk of
its own, delayed so that its arrival plus the slice's insertion delay from its timing view
meets the mean arrival at the top's registers. The SRAMs of both levels are clocked ahead of
the registers that they serve.

The port budgets count from the mean arrival at the top's own registers, so the chip's clock
tree must allow for it as the insertion delay at the ``clk`` and ``ring_clk`` pins and clock
the link layers and the queue manager at the same time as those registers. Table 5-1 gives
the arrivals of run r37, midway between early and late arrival, on sign-off's extraction
unless the row says otherwise. The port skew is the largest distance of a port register's
arrival from the mean of its level.

.. table:: Table 5-1. Clock arrival in ns, run r37

   ============================================  ==============  ==============  ==============  ==============
   Figure                                        clk, slow       clk, fast       ring_clk, slow  ring_clk, fast
   ============================================  ==============  ==============  ==============  ==============
   insertion delay, mean of the top's registers  4.288           1.955           4.003           1.825
   the same, flow's extraction                   4.183           2.011           3.944           1.856
   port skew of the top                          0.510           0.190           0.345           0.198
   slices' registers after the top's mean, flow  -0.033 to       +0.187 to       -0.779 to       -0.204 to
                                                 +0.057          +0.311          -0.562          +0.045
   top SRAM clock pins after that mean, flow     -1.003          -0.400
   top's register sinks, flow                    3.078 to 4.437  1.468 to 2.134  3.763 to 4.350  1.763 to 2.067
   slice alone, mean of its registers            2.167           1.004           1.232           0.619
   port skew of the slice alone                  0.217           0.116           0.376           0.230
   slice alone, register sinks, flow             1.875 to 2.817  0.932 to 1.623  1.128 to 1.524  0.604 to 0.904
   ============================================  ==============  ==============  ==============  ==============

The rows marked flow come from the project's clock report on the flow's extraction, which
places each slice's registers by its timing view. The spreads of the sink rows take in every
register of the level and are no launch-to-capture skew. At each slice's registers the
mean of ``ring_clk`` lies 0.81 to 1.08 ns before that of ``clk`` at the slow corner and
0.30 to 0.67 ns before it at the fast corner, by the means that the clock report gives
for each slice, and scan shift meets this distance (section 5.2).

Sign-off's clocks check holds the port skew to 0.5 ns for ``clk`` and 0.6 ns for
``ring_clk``, and to 1.2 ns in scan shift. In run r37 the slice passed at every corner. The
top failed at the slow corner in func, func_sw_off and mbist, where 11 of its 345 ``clk``
port registers lie more than 0.5 ns from the mean. The earliest is the completion output
register behind ``host_cpl_data[46]``, at 3.778 ns, 0.510 ns ahead of the mean. The top
passed at the typical and fast corners, and in scan shift it read 1.145 ns at the slow
corner. The clock-pin slew at the typical corner is 144.9 ps at the top and 84.7 ps in the
slice, against 150 ps.

5.2 Scan-shift clocking
-----------------------

In scan shift both clocks run at 25 MHz (40 ns) from one tester source and reach the
engine's pins in phase, so the two domains are timed as one and need no crossing exceptions.
``test_mode`` is high and static throughout, ``scan_en`` is timed like a chain input, and
every clock gate is open while ``scan_en`` is high. The two clocks do not reach every
register of a slice at the same time, however. In run r37's flat timing at the fast
corner, ``ring_clk`` reached a ring register of slice 0 at 1.481 ns and ``clk`` reached the
synchronizer first stage that it feeds at 2.312 ns, 0.83 ns later. Hold in scan shift missed
by up to 0.238 ns at the fast corner (110 endpoints, most of them on the ``ring_clk`` to
``clk`` paths of the slices' ring nodes) and 0.200 ns at the slow corner. The slice's own
sign-off, which times both clocks from its own pins, met hold in scan shift (section 6.1).
Memory BIST runs at the core clock (``clk`` at 7.142 ns).

5.3 Resets
----------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low, asserted asynchronously and
released through a two-stage synchronizer in each level. The registers in front of the
target tables' SRAM ports take a second output of the top's core reset synchronizer, which
is asserted and released at ``clk`` edges and released with the core reset (ports
document, section 10). In ``test_mode`` the port resets drive the flops directly. The top drives each slice's ``rst_n`` from its own synchronized
core reset, and for slices 2 and 3 also from POWER[1]. Table 5-2 gives what each reset does
alone and what firmware must do after it (ports document, section 10).

.. table:: Table 5-2. Effect of each reset alone

   ==============  ========================================================  ====================================
   Reset           Effect                                                    Firmware afterwards
   ==============  ========================================================  ====================================
   ``rst_n``       Clears the core of the top and every slice, all ITTs,     Rewrite TGT_ATTR of every STP
                   NCQ tags and the quarantine, the completion FIFO, OPEN    target, whose NCQ tags in use at the
                   slots, per-tag state, sense entries and counters. POWER   reset would stay allocated. Clear
                   returns to 0000_0F03h. I/O in flight and completions not  POWER[1:0] and set POWER[15:12]
                   yet taken are lost without a completion, and a frame      again if phys 4 to 7 are to run.
                   being sent is cut without its EOF. Ring-domain held
                   words keep their values and are reloaded.
   ``ring_rst_n``  Clears the ring nodes, every held word and the bypass     Rewrite CONFIG of the top and the
                   state. Frames on the ring are lost, and a write whose     slices and the SAS address of every
                   crossing is under way may or may not take effect. POWER   slice. OPENs sent before the rewrite
                   and all traffic continue. On release the clk sides        carry a zero source address.
                   reload the held words, so the retry limits return to 3
                   and 7 and the slices' SAS addresses to zero.
   POWER[1]        Resets the clk side of slices 2 and 3 as ``rst_n`` does.  Drain slices 2 and 3 first, as for a
                   Their ring side is untouched, and their clk side reloads  power-down (section 3). Set alone,
                   the held words when the bit clears.                       it aborts their I/O as isolation
                                                                             does (ports document, section
                                                                             11.3).
   ==============  ========================================================  ====================================

No port takes a transfer while the logic behind it is in reset. ``host_desc_ready`` stays
low for 2 ``clk`` cycles after ``rst_n`` is released, and ``phy_rx_ready`` for 4, and for
phys 4 to 7 until POWER[1:0] are cleared. The top discards every beat at ``ring_in`` while
``ring_rst_n`` is low and for 8 ``ring_clk`` cycles after its release, and such a frame
never returns. A clk-domain register is not claimed (ack = 0) while its level's clk side is
in reset, and is claimed from the 8th ``ring_clk`` cycle after ``rst_n`` is released. Words
reloaded when a reset ends are in force for every frame that starts at least 32 ``ring_clk``
cycles after the release at the top's port. The testbench's resets run, which applies each
reset alone in mid-traffic with an access in the first cycle after it, passed in the bench
check of run r37 at both levels.

6. Test
=======

6.1 Scan chains
---------------

Full scan is written in the RTL. Every register is on a chain through a scan mux in its
always block, except the first stage of every synchronizer and the second stage of every
reset synchronizer (design review, W-13). The chains are stitched in the RTL, one for each
clock domain of each level, and pass the units in placement order. Scan runs with
``test_mode`` high, which hands the resets to the ports and holds every clamp open, with
``scan_en`` high during shift, which opens every clock gate, and with ``VDD_SW`` on. Table
6-1 gives the ten chains of the top, each with its bit of ``scan_in`` and ``scan_out``.

.. table:: Table 6-1. Scan chains of ite_top

   ==========  =================  ============  ==============================  ===================
   Chain       Ports              Clock         Registers                       Length
   ==========  =================  ============  ==============================  ===================
   0           ``scan_*[0]``      ``clk``       top's clk domain: ring node's   10,647
                                                clk side, power control, MBIST
                                                controller, core
   1           ``scan_*[1]``      ``ring_clk``  top's ring domain: ring node,   436
                                                power control's ring side
   2, 4, 6, 8  ``scan_*[2+2i]``   ``clk``       slice i's clk domain, then the  6,819 each
                                                top's chain-end register
   3, 5, 7, 9  ``scan_*[3+2i]``   ``ring_clk``  slice i's ring domain, through  428 each
                                                a clamp for slices 2 and 3
   ==========  =================  ============  ==============================  ===================

The lengths are those of the RTL, as the testbench's scan_mbist run reads them by shifting
a pattern through each chain. The scan check of run r37 shifted a random pattern through all
ten chains of that run's routed netlists, whose lengths were then 9,772, 432, 6,776 and 428;
no routed netlist of the current RTL has been checked. The slices' clk chains are equal in
length, as are their ring chains. Stage 2 of the reset synchronizers and the SRAM arrays
are outside the chains, so a pattern generator must treat the former as non-scan cells, and
MBIST covers the latter.

Scan shift met timing at both levels in run r37's sign-off. The slice read +10.915 ns of
setup at the slow corner and +0.061 ns of hold at the fast corner. The top read +13.595 ns
of setup, at ``scan_en`` into slice 3, and +0.026 ns of hold, at a top SRAM's write data.
At the top's test ports the fast-corner hold is +0.153 ns at ``scan_in``, +0.083 ns at
``scan_en`` and +0.307 ns at ``scan_out``. The flat timing of both levels together missed
hold in scan shift by 0.238 ns inside the slices (section 5.2). The port budgets of the
chains are given in Table 4-3.

6.2 Memory BIST
---------------

Each level has a March C- controller for its own SRAMs, which runs through the macros' BIST
ports at the core clock. The top's controller starts the slices' controllers with its own
and combines their results, clamped for slices 2 and 3. Table 6-2 gives the ports.

.. table:: Table 6-2. MBIST ports

   ===============  ===  ======================================================================
   Port             Dir  Meaning
   ===============  ===  ======================================================================
   ``mbist_start``  in   level, captured by the top's MBIST controller. A rising edge starts
                         every controller.
   ``mbist_done``   out  AND of all levels' done bits. An isolated slice counts as done.
   ``mbist_fail``   out  OR of all levels' fail bits. An isolated slice counts as not failed.
   ===============  ===  ======================================================================

Table 6-3 gives the SRAMs that each controller covers.

.. table:: Table 6-3. SRAMs under MBIST

   ==========  ============================================================  =============
   Controller  SRAMs                                                         Sizes
   ==========  ============================================================  =============
   top         context A, context B, target SAS addresses and target         4 x 256x64
               attributes, one after another
   each slice  per-tag state, then the sense buffer, all four slices         64x64, 256x32
               together with the top
   ==========  ============================================================  =============

MBIST is run with no traffic. Slices 2 and 3 are tested only with ``VDD_SW`` on and
POWER[1:0] clear. Functional access to the SRAMs is blocked while MBIST runs,
``host_desc_ready`` is low, and the SRAM contents are lost, so firmware writes every
target's address and attributes afterwards. ``mbist_done`` and ``mbist_fail`` stay until
``mbist_start`` falls, and then clear. The MBIST register of node 0 (009h) shows the
combined result and each slice's MBIST register (008h) its own. The run takes about 10,300
``clk`` cycles by the estimate of the ports document (four 256-word SRAMs at 10 operations a
word). The testbench's scan_mbist run measured 30,727 ``clk`` cycles from start to done with
all slices taking part (run r37, on the RTL), about three times that estimate, so the
chip's test program should allow for the measured figure. The same run, which shifts every
chain and runs MBIST to done and fail, passed in the bench check of run r37.

7. Floorplan
============

7.1 Outline
-----------

The slice is a rectangle of 1344.3 x 1747.6 um (1:1.3), fixed at RTL freeze for 53%
utilization, with core margins of 4.8 um east and west and 3.78 um north and south. The top
is an L whose size follows from the slice and from the wires that must pass the notch:

* width: W = 4 x 1344.3 (slices) + 2 x 25 (channels inside a domain) + 60 (channel at
  the domain boundary) + 2 x 10 (margins) + 2 x 10 (core edges) = 5527.2 um;
* bus strip: 1,192 nets cross x = 0.6 W (994 of slices 2 and 3, 198 of the host) at 60% of
  the Metal3 and Metal5 tracks, 2.86 wires a micrometre, so 416.8 um;
* height: the bottom arm, 0.55 H, holds the 11.3 um core edge, the 40 um south strip, a
  slice, the bus strip and 10 um below the notch, so H = (11.3 + 40 + 1747.6 + 416.8 + 10)
  / 0.55 = 4046.7 um, rounded up to 4047 um;
* notch: 0.4 W by 0.45 H, 2210.88 x 1821.15 um, from x = 3316.32 um and y = 2225.85 um.

The L's bounding box is 5527.2 x 4047 um and its area 18.34 mm\ :sup:`2`. The core lies 10
um inside the die edge, rounded up to the 0.48 um site and the 3.78 um row, so it starts at
(10.08, 11.34) um. Both levels of run r37 have exactly these outlines in their final
layouts, and the slice's sign-off measured 1344.3 x 1747.6 um. The utilization of run r37's
routed slice, as the specification defines it, is 54.85% (standard cells 1,172,741 um2 and
macros 99,978 um2 over a core of 2,320,255 um2, fill left out), so the project's check,
which holds it to 52 to 54%, failed. At 53% the same cells would need a slice of
1366.8 x 1776.9 um.

7.2 Regions and slices
----------------------

The four slices stand unturned in one row along the south edge in phy order, slice 0 at the
west end. Table 7-1 gives their positions on the frozen outline.

.. table:: Table 7-1. Slice positions in um (frozen outline)

   =============  ==========  ====  ==================  ================
   Instance       Rail        Phys  x                   y
   =============  ==========  ====  ==================  ================
   ``u_slice_0``  ``VDD``     0, 1  20.08 to 1364.38    51.34 to 1798.94
   ``u_slice_1``  ``VDD``     2, 3  1389.38 to 2733.68  51.34 to 1798.94
   ``u_slice_2``  ``VDD_SW``  4, 5  2793.68 to 4137.98  51.34 to 1798.94
   ``u_slice_3``  ``VDD_SW``  6, 7  4162.98 to 5507.28  51.34 to 1798.94
   =============  ==========  ====  ==================  ================

Run r37's routed top places the slices exactly there. The channels between slices 0 and 1
and between slices 2 and 3 are 25 um wide, and the channel at the domain boundary, between
slices 1 and 2, is 60 um wide. Table 7-2 gives the regions of the top around the slices.

.. table:: Table 7-2. Regions of ite_top

   ===========  ============================  ====================================================
   Region       Extent                        Contents
   ===========  ============================  ====================================================
   south strip  y = 11.34 to 51.34 um across  phy port buffers, phy clamps of slices 2 and 3 with
                the bottom arm                their enable copies placed first under the middle of
                                              each clamp group
   slice row    y = 51.34 to 1798.94 um       four slices and three channels
   bus strip    y = 1798.94 um to the notch   host wires and the north-edge buses of slices 2 and
                edge at 2225.85 um            3 westward past x = 0.6 W, their return and test
                                              clamps, ``VDD`` taps 3 and 5; east of x = 0.6 W
                                              no other cell during global placement
   west arm     x up to 3316.32 um, y from    the rest of the top's logic, placed by the flow, and
                2225.85 um                    the SRAM row along its north edge
   notch        x from 3316.32 um, y from     free on every layer for the PCIe controller
                2225.85 um
   ===========  ============================  ====================================================

The four top SRAMs (784.48 x 118.78 um each) stand unturned in one row along the west arm's
north edge at y = 3912.30 um, with their pin edges facing south into the logic. From the
west they are context B at x = 41.28 um, target SAS addresses at 857.28 um, context A at
1673.28 um and target attributes at 2489.28 um, with gaps of 31.66 um. Context A's read
registers start the completion unit's paths into the allocator, which began 235 of the 269
endpoints under zero at global route with context A at the west end (run r60). Turned pairs across
the arm left global routing with 9,768 overflows (run r28), and the row left 37 (run r27)
and 49 (run r29). In run r37 the SRAMs stand at these positions, and the top's global
route ended with no overflow on any layer.

7.3 Keep-outs and layers
------------------------

Rows are cut 12.5 um east and west and 5 um north and south of every slice and top SRAM, and
a row piece narrower than 10 um is dropped. The keep-out closes the 25 um channels to cells,
so they carry wires only, and leaves 35 um of rows in the 60 um channel. Inside the slice,
rows are cut 10 um around its SRAMs, and pieces narrower than 41 um are dropped so that both
supplies reach every row.

Both levels route signals on Metal2 to Metal5 and never over a slice at the top. The slice's
grid is Metal5 (east-west) and TopMetal1 (north-south), and its supply pins are on
TopMetal1. The top adds TopMetal1 straps over its cells and SRAMs and TopMetal2 straps,
split into a ``VDD`` region and a ``VDD_SW`` region over slices 2 and 3. The top's abstract
obstructs Metal1 to Metal5 over the two arms of the L only, so the notch is free on every
layer, and gives the TopMetal1 and TopMetal2 shapes inside the L as pins and obstructions.

7.4 Slice pins
--------------

The slice's phy pins are on its south edge, local phy 0 on the west half and local phy 1 on
the east half. Its other pins are on its north edge, in bands from west to east given in
Table 7-3 as shares of the slice's width.

.. table:: Table 7-3. North-edge pin bands of ite_slice

   ================================================  ==============  =================================
   Pins                                              Share of width  x from the slice's west edge (um)
   ================================================  ==============  =================================
   ``ring_in_*``                                     0 to 7%         0 to 94.1
   ``test_mode``, ``scan_*``, ``mbist_*``            7 to 12%        94.1 to 161.3
   ``req_*``                                         12 to 48%       161.3 to 645.3
   ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``  48 to 52%       645.3 to 699.0
   ``ret_*``                                         52 to 93%       699.0 to 1250.2
   ``ring_out_*``                                    93 to 100%      1250.2 to 1344.3
   ================================================  ==============  =================================

8. Register ring
================

The register ring is 16 bits wide at ``ring_clk``. A ring master sends frames of three
beats (header, upper data, lower data) on ``ring_in_*`` and receives each frame back on
``ring_out_*`` six cycles later, or four while slices 2 and 3 are bypassed. The header
names the node (0 for the top, 1 to 4 for slices 0 to 3) and a 10-bit word address, and
the ack bit of the returned header tells whether the access was performed. Node numbers
follow the position in the ring, so no slice needs strapping. A frame sent while a node is
bypassed, in reset or lacking the register returns with ack = 0, and the master should
treat that as an error. A write of a clk-domain register of the top that returns unclaimed
while an earlier write is still crossing is repeated (section 3, W-11), and so is a slice's
SENSE_ADDR, SENSE_RELEASE or TAG_ADDR write that its crossing refused (*Heideite-ITE ports,
formats and registers*, section 8.2). The register maps are in the ports document.

9. Known risks
==============

The hand-off sheet names four risks of the floorplan and the pipelines. Table 9-1 gives each
with its design figure and what the closing run, run r37, measured. A figure of another run
names that run.

.. table:: Table 9-1. Known risks of the hand-off sheet

   ===============  ==========================================  ====================================================
   Risk             Design figure                               Measured
   ===============  ==========================================  ====================================================
   return paths     Slices 2 and 3 to the allocator through     Met at run r37's sign-off. The top's 416 return
                    the clamps. A ``ret_*`` register of the     registers of slices 2 and 3 have at least +1.416
                    slice reaches the top's record register,    ns of setup slack (slow corner), with the worst
                    after the clamp, within one period. The     path from the clamps' isolation register copy.
                    top's share is 3.928 ns, and the ITT is     Where a slice pin starts the worst path, the slack
                    freed in the next cycle.                    is +1.672 ns (``ret_freed_mask`` of slice 3). The
                                                                arbiter's credit registers of those slices read
                                                                +2.100 ns, and hold at the return registers +0.085
                                                                ns (fast corner), +0.045 ns in the flat timing.
                                                                The power-off simulation of run r37's routed
                                                                netlists passed 14 of 14 with no unknown past the
                                                                clamps.
   one-cycle grant  The arbiter's request registers to its      Met at run r37's sign-off. The grant registers
                    grant registers in one period, 7.142 ns     (``grant_valid``, ``grant_phy``, ``grant_index``,
                    less 0.21 ns of uncertainty, over eight     ``grant_slices``, ``rr_mask``) have at least +0.756
                    phys and their wide-port masks.             ns of setup slack at the slow corner. The per-phy
                                                                open flags, which the grant updates in the same
                                                                cycle from the allocator's free mask, read +0.106
                                                                ns (``phy_open[7]``). The arbiter's hint register,
                                                                on the request side, misses by 0.100 ns from the
                                                                dispatch frame (section 4.5).
   tag return       Tags grantable within 10 cycles of the      The testbench's burst_return run, with all eight
                    last dword. An SSP ITT is grantable at      phys finishing in one cycle and a 32-bit SActive
                    cycle 6 and an STP ITT at cycle 9, one      mask, requires the first command of each slice at
                    cycle later when the other phy of the same  its phy within 31 cycles of the last dword. In run
                    slice finished in the same cycle            r37's bench check the worst was 26 cycles, and the
                    (specification, Table 3-2).                 worst from a freed tag to the OPEN that used it
                                                                35. The grant cycle shows at no port, so it is
                                                                not measured, and a budget exceeded by up to 5
                                                                cycles is not caught (W-21). NCQ tags have no such
                                                                bound (W-1).
   NCQ free mask    Read-modify-write under back-to-back        The testbench's ncq_frame run (back-to-back
                    dispatch to one target, in a 4-cycle frame  dispatches and frees to one SATA target, a full
                    on the attribute SRAM. A free's write is    pending-free table) completed 192 of 192 I/Os and
                    built from the dispatch's result when the   passed in run r37's bench check. The sustained
                    targets match, and freed tags wait in a     workload ran at 4.00 cycles per I/O (4,000 cycles
                    pending-free table of 8 entries.            for 1,000 I/Os). The dispatch rate to one SATA
                                                                target alone is not measured, because no testbench
                                                                run reports it.
   ===============  ==========================================  ====================================================

The pipeline model of the protocol and pipeline models document checks the read-modify-write
cycle by cycle, with its forwarding, and fails when the forwarding is taken out. It does not
check the cycle at which an STP ITT becomes grantable (W-20).

10. Known weaknesses
====================

The design review (*Heideite-ITE design review*), Table 3-1, lists the weaknesses that
bring-up, the models and reading the RTL found. Table 10-1 gives those that remain, and what
each asks of firmware or of the chip. The rows marked fixed there are left out.

.. table:: Table 10-1. Remaining weaknesses

   ====  ====================================================  ==============================================
   Id    Weakness                                              Asks of firmware or the chip
   ====  ====================================================  ==============================================
   W-1   NCQ tags of a good SDB FIS return only when the       The queue manager takes completions promptly,
         completion unit has read the I/O's context A, one     since the NCQ tags of STP targets come back
         I/O a cycle while the completion FIFO has room. No    only as completions are written. Firmware
         run or model bounds this.                             expects NCQ tags back later than ITTs.
   W-2   A request of a halted target that is already in the   Firmware's recovery of an NCQ error allows for
         arbiter's request registers is still sent, and is     commands to that target that were sent after
         completed by the drive's answer.                      the error.
   W-3   An ERR lane does not clear the slice's BSY hold for   After an NCQ error, the next command to the
         that target.                                          target waits, once the halt is cleared, until
                                                               the drive sends a Register D2H FIS with BSY
                                                               clear.
   W-4   A response on phys 4 to 7 for an I/O of slices 0 and  Firmware drains every target whose wide-port
         1 is lost when isolation is applied before its        mask includes one of phys 4 to 7 before it
         record has left slices 2 and 3.                       isolates (section 3.1).
   W-5   A dropped record keeps its sense entry until          When STATUS[23:16] rises, firmware releases
         firmware releases it.                                 every sense entry that no unreleased
                                                               completion names. Otherwise the phy holds
                                                               ``phy_rx_ready`` low once its entries are used
                                                               up.
   W-6   A TGT_ATTR write frees quarantined NCQ tags.          Firmware writes RELEASE before TGT_ATTR
                                                               (section 3.1).
   W-7   The record carries bits 5:0 of RESPONSE CODE only.    A reserved response code of 40h or above is
                                                               judged by its low six bits and may complete as
                                                               good.
   W-11  A write of a clk-domain register of the top while     Firmware checks the ack of every such write
         its previous write is still crossing returns          and repeats an unclaimed one, or spaces the
         unclaimed.                                            writes by 16 ``ring_clk`` cycles.
   W-12  The arbiter keeps one any-free flag per slice and     Nothing. A slice takes at most one grant in
         holds off the slice that it granted in the previous   two cycles, and the workload still ran at 4.00
         cycle.                                                cycles per I/O (run r37).
   W-13  Stage 2 of each reset synchronizer is on no scan      The chip's test treats these cells as non-scan
         chain.                                                (section 6.1).
   W-18  The record hold to the slices is one signal, so one   Nothing beyond taking completions promptly, as
         slice's full record queue holds back the records of   for W-1.
         all four.
   W-19  The bench's ten runs take nearly their whole CPU      Nothing. It is a gap in verification.
         budget, and the check of the tag pick in tags_full
         rests on the completion FIFO's depth.
   W-20  The allocator's free-flag assertion checks a subset   Nothing. It is a gap in verification (section
         of the freed ITTs, and the pipeline model states no   9).
         cycle at which an STP ITT becomes grantable.
   W-21  Partly fixed. A tag budget exceeded by up to 5        Nothing. It is a gap in verification (section
         cycles is not caught by the sign-off runs.            9).
   W-22  Timing repair on global routes can string             Nothing. It concerns the flow alone.
         single-fanout buffers on one net. Both levels' flows
         keep such chains, since their removal on the slice
         stopped its global route (run r51).
   W-24  The top's mutant check leaves survivors that change   Nothing. It is a gap in verification.
         no port in functional operation.
   W-28  Inputs of the clamps of slices 2 and 3 are reached    With ``VDD_SW`` off, the inputs of these
         through buffers that placement put on the always-on   buffers float, which adds leakage in the
         supply between a switched slice's output and its      always-on domain. The clamp outputs stay held,
         clamp. Run r33's routed top had 84 such inputs. In    so function is not affected. The chip's leakage
         run r37 the power-off check's netlist reading found   budget with ``VDD_SW`` off allows for it.
         121 nets behind buffers or assignments on the
         outputs of slice 3, and none on those of slice 2.
   ====  ====================================================  ==============================================

11. Not covered
===============

The engine moves commands and status only, and data frames are carried outside it. It has
no time-out for an I/O whose response never arrives, so such an I/O holds its tag until
``rst_n`` or an isolation abort. It does not read a SATA drive's NCQ error log. After an
NCQ error firmware recovers the drive, writes RELEASE and then clears the target's halted
bit with a TGT_ATTR write.
