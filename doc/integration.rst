.. ---------------------------------------------------------------------------
.. integration.rst : notes for the chip integration team
.. ---------------------------------------------------------------------------

==============================
Heideite-ITE integration notes
==============================

1. Hand-off
===========

The task engine is delivered as the hardened top level ``ite_top``, which contains four
placed copies of the hardened partition ``ite_slice``. Table 1-1 lists the views. Every view
is built by ``make`` from the repository and the installed tools; none is committed.

.. table:: Table 1-1. Views handed over

   =========  =========================================================================
   View       Content
   =========  =========================================================================
   GDS        ``ite_top`` with the slices and SRAM macros placed
   LEF        abstract of ``ite_top`` (and of ``ite_slice`` for reference)
   Liberty    timing views of ``ite_top`` at the slow and fast corners, one corner a
              file, written from constraints without the clock port's driving cell
   netlist    Verilog netlists of both levels, with the clamp and clock-gate cells
   SPEF       parasitics of both levels at each extraction corner
   SDC        constraints by mode: ``func``, ``func_sw_off``, ``scan_shift``, ``mbist``
   UPF        power intent of ``ite_top`` (section 2)
   pin order  the top's pin sides and order (section 4)
   =========  =========================================================================

Sign-off status, including any target that is not yet met, is recorded in the README.

2. Supplies and power intent
==============================

The top and slices 0 and 1 are on ``VDD`` (domain PD_AON); slices 2 and 3 are on
``VDD_SW`` (domain PD_SW). ``VSS`` is shared and joined in metal. The engine contains no
power switch: ``VDD_SW`` is switched by the board regulator. Both rails enter on TopMetal2
through five taps each, spread over the always-on area for ``VDD`` and over slices 2 and
3 for ``VDD_SW``, with a ``VSS`` tap beside each. The chip grid connects to these taps.

The UPF names both domains, their supply nets, and the isolation that the top's
instantiated clamp cells perform. Every output of slices 2 and 3 passes an AND cell that
clamps it to 0, except ``mbist_done``, which passes an OR cell that clamps it to 1. The
clamps sit in the top on VDD. No level shifters are needed, as both rails have the same
voltage.

The static IR-drop budget at the sustained workload's power is 1.1% for the top's grid
(taps to slice pins and top cells) and 0.5% inside a slice, 1.6% in all, which is the 2%
limit at 1.25 times that power. The chip grid above the taps is outside this budget.

3. Isolation and power sequences
================================

The clamps, the ring bypass around slices 2 and 3 and the abort of their traffic all
follow one isolate bit, POWER[0] at ring node 0, address 002h. A second bit, POWER[1],
holds slices 2 and 3 in reset, and POWER[15:8] enables phys. After ``rst_n`` the register
reads 0000_0F03h: slices 2 and 3 isolated and held in reset, phys 0 to 3 enabled. A 4-phy
part therefore needs no setup of the power control, and ``VDD_SW`` may stay off.

To power down slices 2 and 3, firmware clears the enables of phys 4 to 7, waits until
STATUS[8:0] reads zero, sets the isolate and reset bits, and then has the regulator turn
``VDD_SW`` off. To power up, the regulator turns ``VDD_SW`` on, and once it is valid
firmware clears the reset bit and the isolate bit, writes the SAS address and CONFIG of
slices 2 and 3, and enables phys 4 to 7. The register sequences, the isolation abort that
follows an incomplete drain, and the quarantine release are specified in the ports
document.

The regulator's control is outside the engine. The isolate and reset bits must both be
set before ``VDD_SW`` starts to fall, and ``VDD_SW`` must be valid before the reset bit is
cleared.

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
