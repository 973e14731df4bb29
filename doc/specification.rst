.. ---------------------------------------------------------------------------
.. specification.rst : task engine specification and implementation plan
.. ---------------------------------------------------------------------------

========================================
Heideite-ITE SAS initiator task engine
========================================

1. Design
=========

The task engine binds host I/O requests to SAS initiator tags, sends them as SSP COMMAND
frames or STP Register Host-to-Device FISes on eight 3 Gb/s phys, and returns one
completion for each. It is hardened in IHP SG13G2 at 140 MHz as two levels. The top level
``ite_top`` holds the host interface, dispatch, tag allocation, connection arbitration,
completion and four SRAMs. The partition ``ite_slice`` serves one phy pair, holds two
SRAMs, and is placed four times as ``u_slice_0`` to ``u_slice_3``. Slices 0 and 1 (phys 0
to 3) are on VDD. Slices 2 and 3 (phys 4 to 7) are on VDD_SW, which the board regulator can
turn off for a 4-phy part or to park those phys.

Ports, frame formats, registers and the behaviour seen at them are specified in the
document *Heideite-ITE ports, formats and registers*. This document gives the structure,
budgets, clocking, test, power, floorplan and verification of the implementation.

1.1 Fixed names
---------------

Table 1-1 lists the names that the sign-off configuration and the flow depend on.

.. table:: Table 1-1. Fixed names

   ========  ===================================================================================
   Item      Names
   ========  ===================================================================================
   levels    ``ite_top``, ``ite_slice``
   clocks    ``clk`` 140 MHz (7.142 ns), ``ring_clk`` 50 MHz (20 ns), asynchronous to each other
   modes     ``func`` (both rails on), ``func_sw_off`` (top only, slices 2 and 3 clamped),
             ``scan_shift`` (both clocks at 40 ns), ``mbist`` (``clk`` at 7.142 ns)
   resets    ``rst_n`` (core), ``ring_rst_n`` (ring), active low
   supplies  ``VDD``, ``VDD_SW``, ``VSS``; a slice's own pins are ``VDD`` and ``VSS``
   ========  ===================================================================================

2. Units and memories
=====================

Table 2-1 lists the top level's units in data-flow order.

.. table:: Table 2-1. Units of ite_top

   ================  ==========================================================================
   Unit              Function
   ================  ==========================================================================
   host interface    two-entry skid buffer on ``host_desc``; completion FIFO of 16 x 64 bits
   dispatch          one descriptor every 4 cycles: target lookup, NCQ tag allocation by
                     read-modify-write of the target attributes, entry into the arbiter;
                     retries enter ahead of descriptors; pending-free table of 8 entries
   arbiter           8 request registers with their wide-port masks; one grant a cycle to a
                     phy whose slice has an OPEN-slot credit and a free slice tag, both
                     counted down by the grant itself; prefers a phy with an open connection
                     to the request's target
   tag allocator     ITT = {slice, slot}; four 64-bit free masks; allocation in the cycle after
                     the grant
   request sender    writes the I/O context and sends the 5-beat request on ``req_*``
   response matcher  256-bit awaiting-response mask; validates SSP records and frees their
                     ITTs at once; broadcasts STP records on four lanes and frees the slots
                     and NCQ tags that the slices return; keeps the target and ATA status of
                     ERR records for their code 2 completions
   completion        builds each completion from context A and the record; returns the I/O's
                     NCQ tag; re-dispatches a retryable failure; quarantine of ITTs and NCQ tags
   power control     POWER register in the clk domain, reset by ``rst_n`` only; isolation abort
   clamps            instantiated AND and OR cells on every output of slices 2 and 3
   ring node         top registers, node-field restore, bypass of slices 2 and 3
   MBIST             March C- controller for the four top SRAMs; combines the slices' results
   ================  ==========================================================================

Table 2-2 lists the slice's units.

.. table:: Table 2-2. Units of ite_slice

   ======================  ==================================================================
   Unit                    Function
   ======================  ==================================================================
   request receiver        stores a request in a free OPEN slot and returns its credit; arrival
                           order of the slots
   OPEN slots              ``OPEN_SLOTS`` requests (default 10, range 4 to 12): destination
                           address, protocol, ITT, NCQ tag, command fields, retry counts
   connection manager (2)  OPEN, accept, reject and retry, time-out; oldest request first; SSP
                           frames back to back; one STP FIS at a time with the BSY wait
   frame builder (2)       OPEN address frame, SSP COMMAND frame, Register H2D FIS; CRC-32 at
                           32 bits a cycle
   receive path (2)        inbound OPEN and frames of either phy, CRC check, field capture,
                           sense entry writes
   matcher                 records to the top; (target, NCQ tag) table matched against the
                           four broadcast lanes; retire
   per-tag state           64 x 64 SRAM, one entry a slice tag
   sense buffer            256 x 32 SRAM, 8 entries of 32 dwords held until released
   ring registers, MBIST   slice ring node with node-field countdown; March C- for both SRAMs
   ======================  ==================================================================

Table 2-3 lists the SRAMs. All are ``RM_IHPSG13_1P_*_c2_bm_bist`` macros behind one wrapper
per size, with ``A_DLY`` tied high and the bit mask tied to ones.

.. table:: Table 2-3. SRAMs

   =====  =====  ======  ==================  ========================================
   Level  Count  Size    Macro outline (um)  Use
   =====  =====  ======  ==================  ========================================
   top    2      256x64  784.48 x 118.78     I/O context A and B, by ITT
   top    1      256x64  784.48 x 118.78     target SAS addresses, by target index
   top    1      256x64  784.48 x 118.78     target attributes with the NCQ free mask
   slice  1      64x64   784.48 x 64.36      per-tag connection and retry state
   slice  1      256x32  416.64 x 118.78     sense buffer
   =====  =====  ======  ==================  ========================================

The words of the top SRAMs are given in Table 2-4.

.. table:: Table 2-4. Top SRAM words

   =================  ========================================================================
   SRAM               Word
   =================  ========================================================================
   context A          {13'b0, stp[50], write[49], retry[48:45], ncq_tag[44:40], target[39:32],
                      handle[31:0]}
   context B          {LUN[63:56], opcode[55:48], length[47:32], LBA[31:0]}
   target address     SAS address[63:0]
   target attributes  word of the TGT_ATTR register, given in the ports document
   =================  ========================================================================

3. Pipelines and cycle budgets
==============================

3.1 SRAM reads
--------------

The macros' clock-to-output is 5.15 to 5.3 ns at the slow corner against a 7.142 ns
period. Every ``A_DOUT`` bit is therefore captured by a register placed at the macro's pin
edge with no logic in front of it, and address and control come straight from registers.
A read costs two cycles.

The two target tables keep their words through ``rst_n``. Their enable, address,
write-enable and write-data registers therefore have no reset, and every register on the
way of a table access takes the clocked output of the core reset synchronizer, which
changes only at clock edges. For a ring commit that way starts at the destination side of
the two table-write crossings of the top ring node, which take it on their asynchronous
clear, and goes on through their full flags and dispatch's hand-off registers, which take
it as a synchronous reset. The assertion of ``rst_n`` thus never moves a port register's
input, or the input of a register that hands a commit towards one, between edges, where
reset skew could capture a partly cleared address or a read turned into a write. The other SRAMs are rewritten before they are
read after a reset (contexts at dispatch, per-tag state by its clearing sweep, sense
entries by their frames), so their port registers keep their reset.

3.2 Dispatch frame
------------------

The target attribute SRAM is single-ported and is used in a fixed 4-cycle frame, shown in
Table 3-1. Read data arrive registered, so the dispatch and the free of a frame are
modified in its cycles 2 and 3 and written in the matching write slots of the next frame.
Every modify works on the newest word of its target: the newest of the three results not
yet written is taken in place of the read word when its target matches. A free that follows
a dispatch to the same target is therefore built from the dispatch's result, and a later
read of that target takes the written value. Ring writes to the target tables take a frame
with no dispatch.

Freed NCQ tags wait in a pending-free table of 8 entries, merged by target: a free to a
target that already has an entry ORs its tag into that entry. The completion unit enters
one tag for each I/O that gives its NCQ tag back, once it has read the I/O's context A:
a good STP completion, an STP delivery failure that is not retried, the abort of a request
that was never sent, and the release of a quarantined tag. The arbiter's completion of a
request that has lost its path enters that request's tag, and so does dispatch's completion
of an STP retry, which keeps its tag (ports document, section 5.5). An ERR record enters its
target with an empty mask and a halt mark, so that the halted bit is also set through the
table. One entry drains a frame through the cycle 1 and 3 slots.

A dispatch searches its target's free mask ORed with the target's table entry as it stands
in cycle 1. The allocated tag is cleared from the written word and, when it came from the
entry, from the entry, which stays until it drains. A dispatch that finds no free tag
writes nothing and is tried again in the next frame; a retry that waits behind it is taken
first, because the requests that hold the tag may wait for a retry that can reach dispatch
only after this one. A free enters the table one cycle after the completion unit presents
it, through an entry register that is searched and checked for a halt like a table entry
and counts as an entry in use. The completion unit takes a new item, or a completion from
dispatch or the arbiter that returns an NCQ tag, only while the table can hold every free
that may still reach it. Its room flag is a register, set for the next cycle while the
entries in use, one free for each item in the first three of its four pipeline stages, and
four more fit in the 8 entries. The four are the free pushed in the present cycle, an item
taken in it, and an item and a completion from dispatch or the arbiter taken in the next
cycle. The top raises ``req_rec_hold`` when 5 or more entries are in use. No free is
therefore ever dropped.

.. table:: Table 3-1. Dispatch frame on the target attribute SRAM

   =====  ==========================  ====================================================
   Cycle  SRAM access                 Use
   =====  ==========================  ====================================================
   0      read, dispatch target       attributes and NCQ free mask of the next I/O
   1      read, pending-free target   mask of the table entry that drains in this frame
   2      write, dispatch target      dispatch result of the previous frame (tag cleared)
   3      write, pending-free target  free result of the previous frame (freed tags set)
   =====  ==========================  ====================================================

3.3 Arbiter grant
-----------------

The grant takes one cycle from the arbiter's request registers to its grant registers. The
arbiter, the OPEN-slot credit counters, the free-tag counters and the allocator are placed
together, and the grant feeds only registers. Credits and free-tag counts are counted down
by the grant itself, so two grants on back-to-back cycles never share the last credit or
the last free tag of a slice. The ITT is taken in the next cycle from a free mask that the
count guarantees is not empty. A slice's credit, its free-tag flag and its request lane
are combined into one register for each phy, beside the grant logic, from the values that
their sources will hold in the next cycle. The grant therefore starts from registers of
its own, and no condition comes from another unit in that cycle.

3.4 Response to grantable
-------------------------

A target may answer on any phy of its wide port, so a response can reach a slice that did
not send the command. The receiving slice checks the CRC and sends a record to the top,
which validates SSP records against its awaiting-response mask and broadcasts STP records
to all four slices. Table 3-2 gives the budget from the last dword of a matched response at
the slice's phy port to its ITT being grantable, which holds with all eight phys finishing
in the same cycle. The limit is 10 cycles.

.. table:: Table 3-2. Response-to-grantable budget (clk cycles)

   =====  ==============================================  ==============================================
   Cycle  SSP RESPONSE                                    STP status FIS
   =====  ==============================================  ==============================================
   0      last dword at ``phy_rx_*``                      last dword at ``phy_rx_*``
   1      slice input register                            slice input register
   2      CRC result, record built                        CRC result, record built
   3      ``ret_*`` register (other phy of the slice: 4)  ``ret_*`` register (other phy of the slice: 4)
   4      top record register after the clamp; checked    top record register after the clamp; broadcast
   5      top check register; ITT freed                   slices' broadcast register
   6      ITT grantable                                   slices' freed-slot mask register
   7                                                      top register; ITTs freed
   8                                                      ITTs in the allocator's free mask
   9                                                      ITTs grantable
   =====  ==============================================  ==============================================

The parts of an SSP record's check (its awaiting bit, another record of the same ITT in
that cycle, and a free of that ITT in that cycle) are registered separately at the end of
cycle 4 and combined in cycle 5, where the ITT is freed. The 256-bit lookup and the 256-bit
mask updates therefore fall in different cycles. The allocator decodes the freed ITTs from
these registers itself, beside its masks, and the matcher decodes them again for its
awaiting-response mask, so no 256-bit vector of record frees crosses between the two. The allocator's per-slice free flag takes
a record's ITT in the cycle that it is freed, but takes the ITTs of a freed-slot mask only
from its registered free mask, one cycle later, so that no 64-bit OR of a mask lies on the
path from the return registers to that flag. The ITTs that an isolation abort frees are
taken the same way, one cycle later, since their slices are isolated and take no grant.

The NCQ tags of a good SDB FIS are not freed from its SActive bits. The freed-slot masks
mark each matched I/O as owed a completion, and the completion unit enters the I/O's NCQ
tag into the pending-free table when it has read the I/O's context A, one I/O a cycle
while the host completion FIFO has room. An NCQ tag is therefore allocatable later than its
ITT, by the completion pipeline's latency and one cycle for every I/O ahead of it, and the
10-cycle limit applies to the ITT alone.

A freed ITT whose completion has not yet read context A, and context B for a record that
may be retried, is marked pending, and a new dispatch's context write to it waits for those
reads. A retried I/O is therefore always sent with its own LUN, length and command. The
free-tag counts include pending ITTs, so the allocator may pick one, and the request
sender's context write to it then waits. When such an ITT is owed a good completion or
holds a waiting retry, the completion unit reads its contexts ahead of the other owed ITTs.
A pending bit clears in the cycle in which the read is granted, and that of a record that
may be retried once its retry has gone to dispatch or its completion is built. The request
sender's context writes take priority over the completion's context reads, which read
contexts A and B together.

3.5 Frame rate and line rate
----------------------------

The engine's rates are one dispatch every 4 cycles and, on each phy with an open SSP
connection, one command frame after another with no idle cycle while the link layer
accepts a dword a cycle, as the testbench's link model does. The sign-off goals are at
most 4.0 cycles per I/O and a command gap of 0 cycles in the sustained run.

The command gap is the most cycles, between two command frames of one open SSP connection,
in which the link layer was ready, no dword was offered and the second frame was already
queued in the slice when the first one ended. Because request beats come on consecutive
cycles, a slice may start a frame in the cycle in which the last beat of its request is at
the ``req_*`` port, and the frame's first dword is offered 2 cycles after that beat at the
earliest. A request whose last beat reaches the port before the cycle in which the previous
frame's last dword passes therefore follows it with no idle cycle, and one whose last beat
is at the port in that same cycle follows after one idle cycle.

The top-level testbench does not see the request port. It takes the second frame as queued
only when its first dword follows the first frame's last dword in the next cycle, or, in a
part of the run where no request waits for a credit or a tag, when its descriptor was taken
more than 32 cycles before that last dword (the latency bound of the ports document).
Because of the 2-cycle latency, the first rule holds only for a frame that follows with no
idle cycle, so the workload counts idle cycles through the second rule alone. It prints the
longest other gap as an upper bound. The slice's own testbench places the last beat of each
request to the cycle and checks both cases above (Table 10-1).

The 3 Gb/s line rate is a separate figure. It carries 75 million dwords a second, 0.536
dwords a ``clk`` cycle. A connection that carries one command frame costs at least 26
dwords (the OPEN address frame with SOAF and EOAF, the 14-dword frame with SOF and EOF):
48.5 cycles on one phy, or 6.1 cycles an I/O over eight phys. When a connection carries
several frames, each further frame costs 16 dwords, 29.9 cycles on one phy, or 3.7 cycles
an I/O over eight phys. These are computed figures that leave out ALIGN, credit and CLOSE
primitives; the arbiter's preference for open connections is what lets several frames
share one OPEN.

3.6 Sense writes
----------------

The sense buffer is single-ported and takes one access a cycle. A ring fetch (SENSE_ADDR)
is served first, which bounds its latency, and the write buffers of the two receive paths
share the other cycles in turn. A RESPONSE frame stores at most 32 words, one a cycle from
dword 10, and both phys of a slice may store at once, so each receive path buffers up to
20 words. From the cycle after its first word, a path that holds words is written in at
least every other cycle that serves no fetch. A word therefore finds at most 16 words ahead
of it, and one more for every two fetches served since the frame's first word. The
SENSE_ADDR crossing is a four-phase handshake that takes at least six ``ring_clk`` cycles
(16.8 clk cycles) for each fetch, so at most two fetches fall within one frame's words,
and the 20 places leave room for six. Every stored word is therefore kept, whatever the
timing of the other phy and of the ring. A phy's ``phy_rx_ready`` stays low until its write
buffer is empty, so the buffer never holds words of two frames.

4. Clocks, resets and crossings
===============================

``clk`` enters at the west end of the notch edge, beside the host ports. One top tree
drives the top's registers, its SRAMs and the four slice clock pins, and allows for the
slice's insertion delay from its timing view: each slice clock pin has a trunk of its own
from the root buffer, delayed so that its arrival plus the view's insertion delay meets the
mean arrival at the top's registers. The SRAMs of both levels are clocked ahead of the
registers that they serve, since their clock-to-output binds their read paths and their
inputs have time to spare. ``ring_clk`` enters on the west edge and has its own tree,
built the same way.

Configuration crosses from ``ring_clk`` to ``clk`` as held data qualified by a
synchronized toggle (``ite_cdc_word``), and status crosses back the same way; single
control bits use the two-stage ``ite_sync``. The isolate bit is synchronized into the ring
domain for the ring clamps and bypass. Both resets are asserted asynchronously and released
through a two-stage synchronizer in each level, ``ite_core_reset_sync`` for the top's core
and ``ite_reset_sync`` for the others. The former also has a clocked output, two more
stages sampling its synchronized reset, asserted and released at clock edges, for the
registers on the way of a target table access (section 3.1); the core reset's release waits for
it, so both are released at the fourth clock edge after ``rst_n`` rises. When either reset ends, the clk side reloads
every held configuration word. The power-control register is in the clk domain and reset
by ``rst_n`` only; its reset value isolates slices 2 and 3 and holds them in reset, so a
4-phy part needs no setup. The effect of each reset alone and the port behaviour around a
reset are given in the ports document.

5. Test
=======

Scan, clock gating and MBIST are written in the RTL. Every register except synchronizer
first stages is on a scan chain through a scan mux in its always block, and an asynchronous
reset still takes priority. Chains are stitched in the RTL, one per clock domain per
level and ten at the top, passing the units in placement order; their port bits are listed
in the ports document. Each slice's clk chain ends in one top register on its way to the
test ports on the west edge, which stand up to 4 mm from the slices' scan outputs.

``test_mode`` passes the port resets straight to the flops, holds the clamps open, and
with ``scan_en`` opens every clock gate. Clock gates are ``sg13g2_slgcp_1`` cells behind
``ite_clock_gate`` on wide register banks with a common enable: OPEN slots, context and
descriptor registers, sense staging. Each level has a March C- controller for its own
SRAMs, running through the macros' BIST ports at the core clock. The top starts the slices'
controllers with its own and combines their results, clamped for slices 2 and 3. The top's
four SRAMs stand apart, so its controller compares each SRAM's read word in a register
beside that SRAM and sets its fail bit from these a cycle later, in the cycle that sets its
done bit. Its write word, whose backgrounds all repeat every two bits, comes from two
registers. Scan shift and MBIST are separate sign-off modes.

6. Power intent
===============

6.1 Domains and isolation
-------------------------

The UPF describes two domains: PD_AON on VDD (the top and slices 0 and 1) and PD_SW on
VDD_SW (slices 2 and 3), with VSS shared and joined in metal. The design has no power
switch. Every output of slices 2 and 3, the phy, ``ret_*``, ring, scan and MBIST outputs
included, passes an AND cell (clamp to 0) or, for ``mbist_done``, an OR cell (clamp to 1),
instantiated in the top next to the slice's pins. One isolate bit drives the clamps and the
ring bypass, and the ring node applies it only while no ring frame is in the switched
segment. In the clk domain each clamp group takes the bit, ORed with the hold-in-reset bit,
through its own register copy placed beside it, so the clamps switch one cycle after the
bits, and the switched slices enter reset only once their clamps have closed. The
power-down and power-up sequences, and the isolation abort with its quarantine, are given
in the ports document.

6.2 IR drop and current density
-------------------------------

Static IR drop must stay within 2% of the supply at 1.25 times the sustained workload's
power. Drop is linear in current, so at the workload's own power the two levels together
must stay within 2% / 1.25 = 1.6%. Table 6-1 divides it.

.. table:: Table 6-1. Static IR-drop budget at workload power

   =====  ==========================================  =====  ========
   Level  Path                                        Share  At 1.2 V
   =====  ==========================================  =====  ========
   top    TopMetal2 taps to slice pins and top cells  1.1%   13.2 mV
   slice  TopMetal1 pins to cells                     0.5%   6.0 mV
   total                                              1.6%   19.2 mV
   =====  ==========================================  =====  ========

Supply current density is checked on both levels against 70% of the technology LEF's
DCCURRENTDENSITY at 1.25 times the workload current, by a project script.

7. Floorplan
============

7.1 Slice outline
-----------------

The slice is a rectangle of width 1 to height 1.3, sized at RTL freeze for 53% utilization
(standard-cell area plus macro area over core area, on the routed slice without fill). The
first estimate uses 20 um\ :sup:`2` a cell:

* cells: 16,000 x 20 um\ :sup:`2` = 320,000 um\ :sup:`2`;
* macros: 784.48 x 64.36 + 416.64 x 118.78 = 50,489 + 49,488 = 99,977 um\ :sup:`2`;
* core: (320,000 + 99,977) / 0.53 = 792,400 um\ :sup:`2`;
* width: (792,400 / 1.3)\ :sup:`1/2` = 781 um, height 1.3 x 781 = 1015 um.

The first-estimate outline is 780 x 1015 um. The 64x64 macro (784.48 um wide) does not fit
across the slice, so both SRAMs stand rotated along the west and east edges with their pins
facing the logic, and the north-south data flow crosses no macro. Signals route on Metal1
to Metal5. The grid is Metal5 (horizontal) and TopMetal1 (vertical), with the supply pins
on TopMetal1. Rotated, the SRAMs' Metal4 supply bars run east-west, parallel to Metal5, so
a macro grid joins them to the TopMetal1 stripes.

The outline was fixed at RTL freeze from the routed slice of run r29, which holds
1,130,848 um\ :sup:`2` of standard cells (fill excluded) and 99,978 um\ :sup:`2` of SRAM.
At 53% this gives a core of 1334.7 x 1740.0 um and, with the 4.8 um and 3.78 um core
margins, a die of 1344.3 x 1747.6 um (2,349,299 um\ :sup:`2`). The top's floorplan adds to
four such slices two 25 um channels, a 60 um channel at the domain boundary, 10 um margins
and 10 um core edges, and the bus strip of section 7.2 above them. The top's die is then an
L whose bounding box is 5527.2 x 4047 um, with a northeast notch of 2210.9 x 1821.2 um
starting at x = 3316.3 um and y = 2225.9 um, and an area of 18.34 mm\ :sup:`2`. The
sign-off limits hold both outlines in a window that allows the die to snap to the site and
row grid.

Phy pins are on the south edge, phy 2i west of phy 2i+1. ``req_*``, ``ret_*``, clocks,
resets, ring and test pins are on the north edge, ring input west of ring output, and all
within the west 280 um of the edge so that slice 2's bus stays west of x = 0.6 W at the
top.

7.2 Top outline
---------------

The top is an L: a rectangle W x H with its northeast corner removed, 0.4 W by 0.45 H, for
the PCIe controller. The four slices stand in a row along the south edge in phy order,
slice 0 at the west end. The width follows from the row:

  W = 4 x 780 (slices) + 2 x 25 (channels inside a domain) + 80 (channel at the domain
  boundary) + 2 x 20 (edge margins) = 3290 um.

The channel between slices 1 and 2 is wider to separate the VDD and VDD_SW regions.
A 40 um strip along the south edge holds the phy port buffers and the clamps of phys 4 to
7. A bus strip above the slices, under the notch edge, carries the host wires and the
north-edge buses of slices 2 and 3 westward past x = 0.6 W and holds their clamps. Top
wires never cross a slice, so this strip is the only path.

The strip is sized from the count of wires crossing x = 0.6 W = 1974 um, at no more than
60% of the Metal3 and Metal5 tracks (both horizontal, pitch 0.42 um). Slice 2 spans
1685 to 2465 um, and its bus pins lie west of 1974 um, so the crossing wires are the host
ports and slice 3's bus (clocks excluded):

* host: 1 + 1 + 128 (descriptors) + 1 + 1 + 64 (completions) = 196;
* slice 3: ``req_*`` 215, ``ret_*`` 210, test, MBIST and resets 11, ring return 18 = 454;
* total 650 wires;
* capacity: 2 layers / 0.42 um x 0.6 = 2.86 wires a micrometre;
* height: 650 / 2.86 = 227 um, taken as 230 um for the first estimate.

H follows from the bottom arm, whose height 0.55 H must hold the south strip, the slice,
the bus strip and margins: 40 + 1015 + 230 = 1285 um, so H is at least 2336 um. The first
estimate is H = 2360 um, which leaves 13 um of margin in the 1298 um arm.

The central logic (host interface, dispatch, arbiter, allocator, completion) sits in the
southeast part of the west arm, centred near x = 1400 um, midway between the bus pins of
slices 0 (near x = 160 um) and 3 (near x = 2630 um). The longest slice-to-arbiter wires,
those of slices 0 and 3, are then about equal at 1.5 mm (1240 um across and about 300 um
up). Host ports and ``clk``
are at the west end of the notch's south edge, next to that logic. The four top SRAMs stand
unturned in one row along the west arm's north edge (context B, SAS addresses, context A,
attributes from west to east, with gaps of about 34 um), their pin edges facing south into
the logic, so that no macro stands across the arm and no wire has to cross one. Turned
pairs with a shared pin channel, 784 um tall, blocked every east-west track over them but
Metal5 and left global routing with 9,768 overflows (runs r13 and r28); the row left 37
(run r27). The macros' Metal4 supply bars then run north-south, and Metal5 stripes of
their own macro grid cross them and join the TopMetal1 straps above. Ring and test ports, the ring node and the
MBIST controller are on the west edge. The top routes signals on Metal1 to Metal5, never
over a slice, and adds TopMetal2 straps for power, split into a VDD region and a VDD_SW
region over slices 2 and 3. VDD enters through five TopMetal2 taps spread over the
always-on area and VDD_SW through five over slices 2 and 3, each with a VSS tap beside it.

.. code-block:: text

   y=H   +--------------------------------+
         | [ctx B] [SAS] [ctx A] [attr]    |     notch (PCIe controller)
         | ring/test          central     |
         | ports              logic       |
   0.55H +-----------------------------[host, clk]----------------------+
         |  bus strip: buses westward, clamps of slices 2 and 3           |
         | [ slice 0 ] [ slice 1 ] || [ slice 2 ] [ slice 3 ]              |
         |    VDD         VDD      ||   VDD_SW      VDD_SW                 |
         |  phy port buffers, clamps of phys 4 to 7                       |
   y=0   +---phy0-1-----phy2-3--------phy4-5-------phy6-7------------------+
         x=0                                                            x=W

Table 7-1 gives the pin sides of the top.

.. table:: Table 7-1. Top pin sides

   ========================================  ==========================================
   Ports                                     Side
   ========================================  ==========================================
   ``phy_*``                                 south, phy 0 at the west end, in phy order
   ``host_*``, ``clk``, ``rst_n``            west end of the notch's south edge
   ``ring_*``, ``ring_clk``, ``ring_rst_n``  west
   ``test_mode``, ``scan_*``, ``mbist_*``    west
   ========================================  ==========================================

8. Timing budgets
=================

Table 8-1 gives the budgets at the top's ports. Delays count from the mean clock arrival at
the registers.

.. table:: Table 8-1. Top port budgets

   ===========================  ===========  ============  ======================================
   Ports                        Input delay  Output delay  Clock and modes
   ===========================  ===========  ============  ======================================
   ``host_*``                   2.9 ns       2.9 ns        ``clk``; func, func_sw_off, mbist
   ``phy_*``                    3.6 ns       3.6 ns        ``clk``; func, func_sw_off, mbist
   ``ring_in*``, ``ring_out*``  9 ns         9 ns          ``ring_clk``; func, func_sw_off, mbist
   ===========================  ===========  ============  ======================================

Slice ports are registered on both sides with no logic between a port and its register.
The slice's own constraints give the top 55% of the period on ``req_*``, ``ret_*`` and the
MBIST and scan pins (3.93 ns at 7.142 ns), which leaves the slice 3.21 ns less 0.21 ns of
uncertainty. The slice's phy pins carry the top's 3.6 ns, because the top adds only the
south strip's wire and, for phys 4 to 7, one clamp cell; flat timing across both levels,
a project script, covers that delay. Setup is checked at the slow corner (1.08 V, 125 C)
with 5% OCV, hold at the slow and fast corners, with 0.21 ns setup and 50 ps hold
uncertainty.

9. Size
=======

The hand-off estimate is 16,000 cells for each slice and 13,000 for the top's own logic.
The sign-off configuration plans twice each, 32,000 and 26,000 logic cells, and its size
check allows synthesis 1.5 times that, 48,000 and 39,000 cells. ``OPEN_SLOTS`` was to be
set within 4 to 12 to bring the slice nearest its estimate. No slot count does so (the
slice's transmit unit alone is 9,272 cells at 4 slots and 18,371 at 12, run r01), so
``OPEN_SLOTS`` is set to 10, the smallest count at which the workload run meets 4.0 cycles
per I/O. With 8 slots it gave 4.06, with 10 and 12 slots 4.00 (run r01).

Table 9-1 gives the corrected sizes. Unit synthesis (Yosys, slow library) counts each SRAM
as one cell and each scan mux as a cell of its own, without buffers. The flow's synthesis
includes buffers.

.. table:: Table 9-1. Synthesized size

   ====================  =======  ==========  ===========================================
   Block                 Cells    Flip-flops  Source
   ====================  =======  ==========  ===========================================
   slice, 10 slots       43,504   6,784       unit synthesis of the RTL of commit 7d64e30
   slice, 8 slots        70,398   6,164       flow synthesis with buffers, run r01
   top core, pipelined   47,144   8,749       unit synthesis of the RTL of commit 7d64e30
   top shell             4,788                unit synthesis, run r01 (602 clamp cells)
   top own logic         51,932               top core and top shell
   top own logic         101,942  11,109      flow synthesis with buffers of the RTL of
                                              commit 083f92a (run r65), SRAMs and slices
                                              left out
   ====================  =======  ==========  ===========================================

The unit counts are of an earlier RTL, and the mends of the port defects have added logic
since. No unit count of the present RTL has been made.

The estimates do not hold because the architecture needs wide parallel logic that they did
not allow for. Each slice's matcher compares its 64 (target, NCQ tag) entries against four
broadcast lanes in one cycle, which the 10-cycle budget requires, and the top keeps its
tag state in 256-bit masks (free, pending, awaiting response, owed, quarantine) with wide
searches over them. Every register also carries its own scan mux in the RTL, which the flow
does not fold into a scan flip-flop.

At RTL freeze the planned sizes were corrected to the frozen RTL's synthesized counts,
buffers and ties aside: 69,000 cells for each slice (ten OPEN slots, the 64-entry matcher on
four lanes, a scan mux in front of every register) and 77,000 for the top's own logic
(256-bit tag masks, four broadcast lanes, scan muxes). The sign-off limits plan these
counts, and its size check allows 1.5 times each. The routed levels of run r29 hold 68,728
slice cells and 76,006 top cells by the sign-off count, so both are within the corrected
plan. The hand-off sheet's estimates of 16,000 and 13,000 cells stand as the first estimate
only. The outlines of runs r02 (slice, 1215 x 1579.5 um) and r03 (top, 5010 x 3742 um) were
sized from the synthesized areas, not from the first estimates of section 7.

10. Verification
================

The specification and a reference model (``model/ite_ref_model.sv``) come before the RTL.
The top-level testbench is written from the specification, not from the RTL, and checks
every completion against the reference model. A slice is tested where it stands in the
top's testbench. The slice has two testbenches of its own, for cases that the top cannot
place to the cycle. ``ite_slice_gap_tb`` adds the command gap at each request phase, and
``ite_slice_tb`` checks port rules of the slice alone: ERR and BSY clear lanes against a
command under way, waits under load, ``req_abort``, and ring frames. Both are extra benches
of the slice's sign-off configuration, so the sign-off coverage and mutant checks run them
and the bench check does not. Table 10-1 lists the runs of all three testbenches. Their
results are recorded with the runs and in the README, not here.

.. table:: Table 10-1. Testbench runs

   =============  =============================================================================
   Run            Covers
   =============  =============================================================================
   workload       all eight phys at full command and response rate; prints
                  ``FIGURE sustained_cycles``, ``FIGURE sustained_ios`` and
                  ``FIGURE command_gap_cycles``; gives the activity for power and IR drop
   wide_port      wide-port targets answering on another phy or slice, SSP and STP; under
                  steady load to one wide-port target, no I/O is sent while one accepted
                  more than 32 I/Os before it still waits
   burst_return   all eight phys finishing in one cycle, a 32-bit SActive mask; the first
                  command of each slice within 31 cycles of the last dword (10-cycle budget,
                  second phy, 20 cycles from grant to OPEN) and every reused ITT within its
                  bound; afterwards the drive of the SATA target holds all 32 NCQ tags again
   ncq_frame      back-to-back dispatches and frees to one SATA target; pending-free table full
   resets         each reset alone in mid-traffic, after odd and even write counts, with an
                  access in the first cycle after each reset ends; repeated ring resets at
                  different phases, each followed by a sense-data read of reloaded words
   power_cycle    power-down with drain and with a forced abort, release, power-up and resume,
                  through ring accesses alone with every ring response checked
   tags_full      all 256 ITTs in use, one free ITT per slice, ITT reuse with retries; the
                  last free ITT of slice 2 taken by a waiting request while its completion is
                  still owed
   stp_bsy        queued commands to one STP target with the link model enforcing BSY
   errors         OPEN rejects and time-outs, NAK, CRC errors, NCQ error and halt, sense data
                  held and released, dropped records; a reject in the last OPEN slot of a
                  full slice; an NCQ error on the upper slice tags of slice 3; every OPEN
                  slot of slice 2 rejected, with the OPEN count checked; while records are
                  held, an SDB behind a held RESPONSE on phy 4 and an SDB on phy 3 that frees
                  its command ahead of a later ERR SDB of its drive on phy 2; last, 120-byte
                  sense data on both phys of slice 0 at a dword a cycle during SENSE_ADDR
                  fetches
   scan_mbist     scan shift of a random pattern through every chain, the ring chains of
                  all four slices unloaded alike after both resets, the slices' clk chains
                  unloaded 64 idle cycles after both resets and compared in pairs (slice 0
                  with 1, 2 with 3), and MBIST with done and fail
   port_bounds    checks that each start from an idle engine and print a ``CHECK`` line: the
                  OPENs of ITTs freed by SDBs of all four slices in one cycle, the i-th by
                  cycle 31 + i; a target on phys 0 and 1 served on phy 1 while phy 0 holds an
                  inbound connection, and commands on every phy with masks of 0FFh; a command
                  to a target on phys 2 and 3 taken while a connection of ours to it waits for
                  an ACK and requests of slice 2 wait for credits, sent in that connection,
                  once on each phy; the ATA status of each drive's ERR record in its own code 2
                  completions; ring frames with ack set passed unchanged at the top's node and
                  the slices' nodes; ring beats discarded for 8 ring cycles after
                  ``ring_rst_n``; POWER[0] and POWER[1] in one write during traffic of slices 2
                  and 3; ``rst_n`` asserted between clock edges while the target tables are
                  read and written; isolation landing from 8 cycles before to 1 after the last dword of
                  an answer to an I/O of slice 2 or 3 (RESPONSEs through slices 1 and 3 with
                  POWER 0000_0F03h and 0000_FF02h, an SDB from 12 cycles before), each I/O
                  completed once with code 0 or 3 and a dropped RESPONSE counted; the same span
                  around the failing event of a delivery failure in slice 2 (OPEN rejected
                  without retry) and in slice 3 (NAK with a retry limit of zero), each I/O
                  completed once with code 5 or 3 and its ITT freed; isolation with both POWER
                  values in the cycles around a grant to slice 3
   port_rules     checks that each start from an idle engine after a core reset and print a
                  ``CHECK`` line: the slices' clk chains, filled with ones and unloaded right
                  after ``rst_n`` alone in test mode, holding the same bits in all four
                  slices; POWER[1] set and cleared twice, then 30 I/O on phy 4; BUSY
                  answers while a drive holds its BSY clear and while all 64 ITTs of slice 0
                  are in use; an SDB at phy 7 43 cycles ahead of an ERR D2H at phy 1 with the
                  records held back; the wait of each command on a busy phy, from acceptance
                  to its frame, within 1207 cycles; ERR records of three drives held back and
                  released together, after which every drive is halted; with completions
                  held, 24 SSP I/O answered as far as the top takes them and then ERR SDBs of
                  36 drives 1 to 12 cycles apart, after which every I/O completes, each
                  code 2 completion with its own drive's status
   command_gap    slice testbench: one SSP connection with ``phy_tx_ready`` high and six
                  command frames. The last beat of each next request comes 4, 3, 2, 1 and 0
                  cycles before the cycle of the previous frame's CRC dword, and the next SOF
                  must come in the cycle after that dword, or one cycle later in the last
                  case. OPEN and command frames are compared dword by dword with the
                  reference model, with the sent reports and credits
   err_lane       slice testbench: an ERR lane for an STP target in each cycle from the BSY
                  clear that releases command B to 6 cycles after B's sent report, on each
                  lane, with and without BSY clear. B and the delivered command A must be in
                  ``ret_failed_mask`` two cycles after the lane, and every OPEN-slot credit
                  must come back
   bsy_clear      slice testbench: a further BSY clear from 8 cycles before to 1 cycle after
                  the cycle in which the last dword of command B's FIS passes, with
                  ``phy_tx_ready`` high and with the CRC dword held. Command C may be opened
                  only after a BSY clear that came after that cycle. The cases with
                  ``phy_tx_ready`` high are repeated on local phy 1
   open_wait      slice testbench: a SATA drive with 4, 8 and 12 commands outstanding, and an
                  SSP target with 3 to 12 outstanding beside one I/O to a second SSP or SATA
                  target on the same phy. Each request's OPEN, or its frame in an open
                  connection, must come within 20 cycles of its first beat plus, for each
                  request ahead in the slice, 5 cycles, its time on the link, a 16-cycle idle
                  connection and 20 cycles
   abort_record   slice testbench: first an SDB FIS whose record is taken from behind a
                  RESPONSE record that ``req_rec_hold`` holds on the same phy must leave with
                  every field of Table 7-3 of the interface, and the RESPONSE record must
                  follow once the hold falls. Then ``req_abort`` for 2 to 30 cycles, the hold
                  falling in the first or the last cycle of the abort, once after two status
                  FISes, whose records pass ``req_rec_hold``, and once after two RESPONSE
                  frames, whose records it holds back and which must still be held when the
                  abort rises. No record may appear from the rise of ``req_abort`` to 60 cycles
                  after it falls, and a status FIS after the abort gives its record
   abort_close    slice testbench: ``req_abort`` rising from 3 cycles before to 2 cycles after
                  the cycle in which the last dword of a held OPEN passes, with event 1 from 1
                  to 6 cycles after that cycle. An accepted connection must be closed while
                  ``req_abort`` is high, and no frame may be sent
   sense_release  slice testbench: all eight sense entries held, then SENSE_RELEASE writes of
                  entries 0 to 2 and of all eight, their headers 3, 4, 5, 6, 8 and 16 ring
                  cycles apart. Exactly the entries whose writes returned with ack set must be
                  freed
   ring_ack       slice testbench: CONFIG, SAS_ADDR_HI and SENSE_RELEASE writes and ID and
                  CONFIG reads that reach the slice node with ack set must pass unchanged, and
                  writes with ack clear must be performed
   =============  =============================================================================

Two Murphi models are run by ``make model``: the connection and tag protocol at message
level, and the dispatch and return pipeline cycle by cycle. Their sizes, what they leave
out and their results are in the model-checking document.

Each level has a sign-off configuration. Besides the sign-off command's checks, project
scripts cover scan shift through every chain, a four-state reset simulation, a four-state
power-off simulation of the netlist with slices 2 and 3 forced unknown, flat timing,
utilization, current density, and a stricter copy of the kit's antenna deck on each level's
GDS, in which an antenna ratio up to 220 against the limit of 200 may stand. Sign-off status
is recorded in the README.
