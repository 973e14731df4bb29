.. ---------------------------------------------------------------------------
.. r10_top_clock_tree.rst : top clock tree, gate moves and slice routing
.. ---------------------------------------------------------------------------

========================================================
Run r10: top clock tree, clock-gate moves, slice routing
========================================================

1. Result
=========

The first whole run of both levels (variant ``base``) started from the RTL of run r09. Three
faults of the flow stopped it or spoiled its timing, and each got a fix in the flow's
settings before the run went on: a 5.8 ns top clock tree, clock gates moved away from their
enable logic by the tree builder, and slice global routing that ended with overflow.

2. Top clock tree
=================

With buffers every 100 um, the top's register tree was about 30 ``sg13g2_buf_16`` stages deep
from the ``clk`` port to the leaves, so the registers saw 5.8 ns of insertion delay. Each
stage cost 0.11 ns of intrinsic delay and about 3 ps of wire. About 2.5 ns of the depth are
delay buffers that balance the registers against the slice's own tree, whose view gives
2.1 to 2.6 ns at the slow corner, as the plan requires.

::

   clkbuf_1_1_0_clk_regs/X (sg13g2_buf_16)   0.128   2.660
   clkbuf_1_1_1_clk_regs/X (sg13g2_buf_16)   0.128   2.788
   ...
   clkbuf_leaf_994_clk_regs/X (sg13g2_buf_16) 0.126  5.836

The buffer distance is now 400 um, and the register tree is 10 to 11 levels deep.

3. Clock gates moved by the tree builder
========================================

After the tree, the worst path ran from ``host_desc_valid`` to the enable of the host
interface's head clock gate, whose cell the tree builder had moved 2.3 mm, from
(2489, 3119) to (3871, 2234) um, next to its sinks. The enable net was left unbuffered:

::

   u_core/u_host_if/_10049_/Y (sg13g2_a22oi_1)  0.396 pF  5.044 ns slew  3.555 ns

The hook after the tree now runs slew and capacitance repair before timing repair. It found
eight long wires, four slew and seven capacitance violations.

Table 3-1 gives the top's setup after the tree at the slow corner in func mode, with
placement parasitics.

.. table:: Table 3-1. Top setup after the tree

   ===============================  ========  =========
   Tree                             WNS (ns)  Worst endpoint
   ===============================  ========  =========
   100 um buffers                   -6.04     head clock gate enable
   400 um buffers                   -5.67     head clock gate enable
   400 um, slew repair first        -3.92     completion FIFO entry clock gate enable
   ===============================  ========  =========

The remaining worst paths end at clock-gate enables, which are clocked before the registers
that they gate, so every gate loses the depth of its own subtree. This is a design fault that
the RTL must mend (registered enables, or fewer and larger gated groups).

4. Slice global routing
=======================

On the RTL of run r09 the slice's global routing ended after 84 minutes and 30 rounds with 39
overflows of one track each, scattered over the transmit logic and next to the SRAMs, and the
flow stopped (``GRT-0116``). The same outline routed without overflow on the older RTL (run
r08). The slice now allows the router to go on with congestion after ten rounds, so that the
detailed router takes the last overflows.
