.. ---------------------------------------------------------------------------
.. interface.rst : ports, formats and registers of the task engine
.. ---------------------------------------------------------------------------

==========================================
Heideite-ITE ports, formats and registers
==========================================

1. Design
=========

The task engine is hardened as two levels. The top level ``ite_top`` faces the host
queue manager, the eight SAS link layers and the register ring. It contains four
instances of the slice ``ite_slice`` (``u_slice_0`` to ``u_slice_3``), each serving one
phy pair. This document gives everything that is seen at the ports of both levels and
through the registers, to the level of detail that a testbench checks.

1.1 Conventions
---------------

Per-phy fields are packed vectors with phy n in bits ``[n*W +: W]``. Slice i serves the
top's phys 2i (its local phy 0) and 2i+1 (its local phy 1). A transfer on a
valid/ready pair takes place at a rising clock edge at which both are high. Cycle n is the
clock period that begins at rising edge n; a value placed on a port in cycle n is sampled
by the receiving register at edge n+1. Reserved fields are driven as zero and ignored on
input. All multi-byte frame fields follow the byte order of their standard, described in
section 6.

Every output of both levels is driven by a register, through a clamp cell for the
outputs of slices 2 and 3. Every input is captured by a register before any logic, in
the level that uses it: the top's ``phy_*`` inputs go straight to the slices' input
registers, and the ``req_*`` and ``ret_*`` ports are registered on both sides with no
logic between a port and its register.

2. Top-level ports
==================

Table 2-1 lists the ports of ``ite_top``.

.. table:: Table 2-1. Ports of ite_top

   ===================  ===  =====  ============  ============================================================
   Port                 Dir  Width  Clock         Meaning
   ===================  ===  =====  ============  ============================================================
   ``clk``              in   1                    core clock, 140 MHz (7.142 ns); 25 MHz in scan shift
   ``rst_n``            in   1      async         core reset, active low, asserted asynchronously
   ``ring_clk``         in   1                    register ring clock, 50 MHz (20 ns), asynchronous to ``clk``
   ``ring_rst_n``       in   1      async         ring reset, active low, asserted asynchronously
   ``host_desc_valid``  in   1      ``clk``       a descriptor is offered
   ``host_desc_ready``  out  1      ``clk``       the engine takes the descriptor at this edge
   ``host_desc_data``   in   128    ``clk``       descriptor (Table 5-1)
   ``host_cpl_valid``   out  1      ``clk``       a completion is offered
   ``host_cpl_ready``   in   1      ``clk``       the queue manager takes the completion
   ``host_cpl_data``    out  64     ``clk``       completion (Table 5-2)
   ``phy_tx_valid``     out  8      ``clk``       outbound dword offered, one bit a phy
   ``phy_tx_ready``     in   8      ``clk``       the link layer takes the dword
   ``phy_tx_data``      out  256    ``clk``       outbound dword, 32 bits a phy
   ``phy_tx_sof``       out  8      ``clk``       first dword of a frame
   ``phy_tx_eof``       out  8      ``clk``       last dword of a frame (the CRC)
   ``phy_tx_type``      out  16     ``clk``       frame type, 2 bits a phy (Table 4-1)
   ``phy_close``        out  8      ``clk``       one-cycle request to close the open connection
   ``phy_rx_valid``     in   8      ``clk``       inbound dword
   ``phy_rx_ready``     out  8      ``clk``       receive credit: a frame may start in this cycle
   ``phy_rx_data``      in   256    ``clk``       inbound dword, 32 bits a phy
   ``phy_rx_sof``       in   8      ``clk``       first dword of a frame
   ``phy_rx_eof``       in   8      ``clk``       last dword of a frame (the CRC)
   ``phy_rx_type``      in   16     ``clk``       frame type, 2 bits a phy (Table 4-1)
   ``phy_ev_valid``     in   8      ``clk``       one-cycle link event
   ``phy_ev_code``      in   24     ``clk``       event code, 3 bits a phy (Table 4-2)
   ``ring_in_valid``    in   1      ``ring_clk``  ring beat offered
   ``ring_in_first``    in   1      ``ring_clk``  header beat of a ring frame
   ``ring_in_data``     in   16     ``ring_clk``  ring beat
   ``ring_out_valid``   out  1      ``ring_clk``  ring beat returned
   ``ring_out_first``   out  1      ``ring_clk``  header beat of a returned frame
   ``ring_out_data``    out  16     ``ring_clk``  returned ring beat
   ``test_mode``        in   1      static        test mode: resets from the ports, clamps open
   ``scan_en``          in   1      static        scan shift enable, both clock domains
   ``scan_in``          in   10     per chain     scan chain inputs (Table 12-1)
   ``scan_out``         out  10     per chain     scan chain outputs (Table 12-1)
   ``mbist_start``      in   1      ``clk``       level; a rising edge starts memory BIST
   ``mbist_done``       out  1      ``clk``       BIST finished on every SRAM of the engine
   ``mbist_fail``       out  1      ``clk``       BIST found a fault in some SRAM
   ===================  ===  =====  ============  ============================================================

3. Slice ports
==============

Table 3-1 lists the ports of ``ite_slice``. The slice has one parameter, ``OPEN_SLOTS``
(default 10, range 4 to 12), which the top does not override. Its phy ports carry two phys
with the same meaning as at the top. The clock, reset and test ports are connected by the
top as described in sections 10 and 12.

.. table:: Table 3-1. Ports of ite_slice

   =====================  ===  =====  ============  =============================================================
   Port                   Dir  Width  Clock         Meaning
   =====================  ===  =====  ============  =============================================================
   ``clk``                in   1                    core clock from the top's tree
   ``rst_n``              in   1      async         core reset from the top (section 10)
   ``ring_clk``           in   1                    ring clock
   ``ring_rst_n``         in   1      async         ring reset from the top's synchronized ring reset
   ``phy_tx_valid``       out  2      ``clk``       as at the top, local phys 0 and 1
   ``phy_tx_ready``       in   2      ``clk``
   ``phy_tx_data``        out  64     ``clk``
   ``phy_tx_sof``         out  2      ``clk``
   ``phy_tx_eof``         out  2      ``clk``
   ``phy_tx_type``        out  4      ``clk``
   ``phy_close``          out  2      ``clk``
   ``phy_rx_valid``       in   2      ``clk``
   ``phy_rx_ready``       out  2      ``clk``
   ``phy_rx_data``        in   64     ``clk``
   ``phy_rx_sof``         in   2      ``clk``
   ``phy_rx_eof``         in   2      ``clk``
   ``phy_rx_type``        in   4      ``clk``
   ``phy_ev_valid``       in   2      ``clk``
   ``phy_ev_code``        in   6      ``clk``
   ``req_valid``          in   1      ``clk``       request beat
   ``req_first``          in   1      ``clk``       first beat of a request
   ``req_data``           in   32     ``clk``       request beat data (Table 7-1)
   ``req_retire_valid``   in   1      ``clk``       retire the per-tag state of a slot
   ``req_retire_slot``    in   6      ``clk``       slot to retire
   ``req_bcast_valid``    in   4      ``clk``       one STP broadcast lane a bit; lane j carries slice j's record
   ``req_bcast_target``   in   32     ``clk``       target index, 8 bits a lane
   ``req_bcast_sactive``  in   128    ``clk``       SActive mask, 32 bits a lane
   ``req_bcast_flags``    in   8      ``clk``       2 bits a lane: bit 0 ERR, bit 1 BSY clear
   ``req_rec_hold``       in   1      ``clk``       stop sending records
   ``req_abort``          in   1      ``clk``       level: abort and hold all traffic state cleared
   ``ret_credit``         out  2      ``clk``       OPEN slots freed in this cycle (0 to 2)
   ``ret_sent_valid``     out  2      ``clk``       per local phy: a command was delivered
   ``ret_sent_slot``      out  12     ``clk``       slot of that command, 6 bits a local phy
   ``ret_rec_valid``      out  1      ``clk``       record offered (no handshake)
   ``ret_rec_data``       out  64     ``clk``       record (Table 7-3)
   ``ret_freed_valid``    out  1      ``clk``       answer to a broadcast
   ``ret_freed_mask``     out  64     ``clk``       slots completed good by the broadcast
   ``ret_failed_mask``    out  64     ``clk``       slots failed by an ERR lane
   ``ring_in_valid``      in   1      ``ring_clk``  ring beat from the previous node
   ``ring_in_first``      in   1      ``ring_clk``
   ``ring_in_data``       in   16     ``ring_clk``
   ``ring_out_valid``     out  1      ``ring_clk``  ring beat to the next node
   ``ring_out_first``     out  1      ``ring_clk``
   ``ring_out_data``      out  16     ``ring_clk``
   ``test_mode``          in   1      static        as at the top
   ``scan_en``            in   1      static        as at the top
   ``scan_in``            in   2      per chain     bit 0 ``clk`` chain, bit 1 ``ring_clk`` chain
   ``scan_out``           out  2      per chain     bit 0 ``clk`` chain, bit 1 ``ring_clk`` chain
   ``mbist_start``        in   1      ``clk``       from the top's ``mbist_start`` register
   ``mbist_done``         out  1      ``clk``       BIST finished on both slice SRAMs
   ``mbist_fail``         out  1      ``clk``       BIST found a fault in a slice SRAM
   =====================  ===  =====  ============  =============================================================

4. Link-layer interface
=======================

4.1 Transmit and receive streams
--------------------------------

Each phy has one outbound and one inbound dword stream. Table 4-1 gives the frame types,
which are the same in both directions.

.. table:: Table 4-1. Frame types on phy_tx_type and phy_rx_type

   ====  ===========================================================
   Code  Frame
   ====  ===========================================================
   0     OPEN address frame (outbound ours, inbound the target's)
   1     SSP frame
   2     STP frame (one FIS)
   3     not used; an inbound frame of type 3 is dropped and counted
   ====  ===========================================================

On transmit, a dword passes when ``phy_tx_valid`` and ``phy_tx_ready`` are both high.
Once raised, ``phy_tx_valid`` stays high with data, ``sof``, ``eof`` and type unchanged
until the dword passes, and it never depends on ``phy_tx_ready`` in the same cycle. After
event 7 the slice may withdraw an offered dword and cut the frame under way, and the link
layer drops a frame without EOF. The first dword carries ``phy_tx_sof``, the CRC dword
carries ``phy_tx_eof``, and the type is the same on every dword of a frame. The link layer
may hold ``phy_tx_ready`` low in any cycle. A slice sends the SSP command frames of one open connection back to back: when
the last dword of one frame passes and another frame is queued for that connection, the
first dword of the next frame is offered in the following cycle.

On receive there is no per-dword handshake. ``phy_rx_ready`` is a credit for the start of
a frame: the link layer raises ``phy_rx_sof`` only in a cycle in which ``phy_rx_ready``
is high, and once a frame has started the slice takes every dword that the link layer
marks valid until ``phy_rx_eof``. Gaps with ``phy_rx_valid`` low are allowed inside a
frame. ``phy_rx_ready`` of a phy is low while the slice's clk side is in reset or aborted,
while the phy's record queue of two entries is full, a frame under way counting as one
(section 7.2), while no sense entry is claimed for that phy (section 6.5), while the
phy's write buffer to the response buffer still holds sense words of an earlier frame, and
while the top stops inbound frames to the phy (below). It is high at the latest 8 cycles
after none of these holds.

The top stops inbound frames so that its record queues (section 7.2) and the ATA status
that it keeps for code 2 completions (section 7.4) never overflow, however long the host
holds completions back and however many ERR records arrive. It holds ``phy_rx_ready`` low
at its ports, on both phys of a slice from the cycle after that slice's record queue holds
2 or more entries, and on all eight phys from the cycle after 5 or more ERR records are
kept or being stored. Both counts include the records in the top's input register of
``ret_rec_*``, and the stop ends in the cycle after its count is below the level. After
the stop starts, at most 6 more entries reach a slice's queue of 8: the record in the
slice's port register, three records sent before the slice sees ``req_rec_hold``, and the
status FIS records of frames already started. At most 20 more ERR records reach the store
of 28: one in each slice's port register and two for each phy, in its record queue or
under way. These records keep their order (section 7.2).

4.2 Link events
---------------

Table 4-2 lists the event codes. An event is a one-cycle pulse on ``phy_ev_valid``; a phy
reports at most one event a cycle.

.. table:: Table 4-2. Link event codes on phy_ev_code

   ====  ======================================================================================
   Code  Event
   ====  ======================================================================================
   0     not used; ignored
   1     OPEN_ACCEPT for our OPEN
   2     OPEN_REJECT of the retry class (RETRY, or our OPEN lost arbitration to an inbound one)
   3     OPEN_REJECT of the no-retry class (NO DESTINATION, BAD DESTINATION,
         PROTOCOL NOT SUPPORTED and the like)
   4     OPEN time-out
   5     ACK (SSP frame) or R_OK (STP frame) for the oldest unacknowledged frame
   6     NAK or R_ERR for the oldest unacknowledged frame
   7     connection closed, by either side, outbound or inbound
   ====  ======================================================================================

4.3 Connections
---------------

A phy holds at most one connection at a time. To open one, the slice sends an OPEN
address frame and then waits for event 1, 2, 3 or 4. After event 1 it may send frames.
It asserts ``phy_close`` for one cycle to end an SSP connection when every frame of the
connection has been answered by event 5 or 6 and the connection takes no further frame,
because no request for the same target is waiting on that phy or because an older request
that it cannot carry is waiting (below). It may keep such an idle connection open for up
to 16 cycles for a further request to that target. An STP connection carries one FIS and
is closed after its event 5 or 6, so that the drive can open its own connection for the
status FIS. After ``phy_close`` the slice waits for event 7 before it sends the next OPEN
on that phy. Event 7 may also arrive without ``phy_close`` when the other side closes.

The slice serves the requests of each phy oldest first, by the cycle of their first
request beat. A request can start an OPEN while it is queued and, for STP, not held for a
BSY clear. Each OPEN goes to the oldest request that can start one on its phy. An open SSP
connection takes a further frame for the oldest waiting request of its target, and only
while no older request that it cannot carry (for another target, or an STP command) can
start an OPEN on that phy. From the cycle after a request can start an OPEN, or can join
the open connection to its target, no request whose first beat reached the slice after its
own is sent on its phy before it, so a request waits only for the requests ahead of it.

Inbound, the link layer delivers the target's OPEN address frame (type 0) and then the
frames of that connection, until event 7. Inbound and outbound connections never overlap
on one phy, although an inbound OPEN may start in the cycle of the outbound connection's
event 7. The slice starts no OPEN on a phy while an inbound connection is open there;
if its OPEN collides with an inbound OPEN, the link layer resolves the collision and
reports event 2 for ours.

Table 4-3 gives the slice's action on each outcome of an OPEN or a frame. The slot is the
slice tag of the request (section 7.1); a retry-class reject or time-out of an OPEN affects
only the request on whose behalf the OPEN was sent, and other requests for the same target
are tried with their own OPEN.

.. table:: Table 4-3. Outcomes at the link layer

   ==============================  ===================================================================
   Outcome                         Action of the slice
   ==============================  ===================================================================
   event 1 (accept)                sends the queued frames of that target and protocol
   event 2 (reject, retry class)   sends the OPEN again while the request's reject count is below
                                   the slice CONFIG limit; else record kind 2, reason 2
   event 3 (reject, no retry)      record kind 2, reason 1
   event 4 (time-out)              record kind 2, reason 3
   event 5 (ACK or R_OK)           ``ret_sent`` for the frame's slot, OPEN slot freed (``ret_credit``)
   event 6 (NAK or R_ERR)          record kind 2, reason 4, OPEN slot freed
   event 7 with frames unanswered  each unanswered frame as event 6
   ==============================  ===================================================================

The number of OPEN attempts for one request is at most the CONFIG limit plus one. A lost
arbitration counts as a reject. Every OPEN slot freed by a failure is also returned on
``ret_credit``.

4.4 STP commands
----------------

STP commands to a target are granted only on its home phy, the lowest-numbered enabled phy
of its wide-port mask (section 5.4). That phy's connection manager sends one Register
Host-to-Device FIS, waits for its R_OK, and holds further commands to the same target until
a BSY clear for that target arrives on a broadcast lane (``req_bcast_flags`` bit 1, from
any slice). A FIS answered by R_ERR, or left unanswered when the connection closes, was not
taken by the drive, so the hold for it ends. An ERR lane does not clear the hold; only a
D2H FIS with BSY = 0 does. The BSY clear and the R_OK may arrive in either order; a BSY
clear counts when it reaches the slice after the last dword of the FIS was sent. SSP and STP traffic to different targets is
independent.

5. Host interface
=================

5.1 Handshakes
--------------

Both host streams are valid/ready. ``host_desc_ready`` and ``host_cpl_valid`` come from
registers. The queue manager may hold ``host_cpl_ready`` low for any time; no completion
is lost, and the engine stops taking descriptors when it runs out of tags or buffer space.
The sustained rate is one descriptor every 4 cycles, with a two-entry skid buffer at the
port. ``host_desc_ready`` is low while the top's clk side is in reset and while MBIST runs.

5.2 Descriptor
--------------

Table 5-1 gives the descriptor format.

.. table:: Table 5-1. Descriptor, host_desc_data[127:0]

   ======  ===================================================================
   Bits    Field
   ======  ===================================================================
   7:0     target index
   15:8    LUN
   23:16   SCSI operation code (SSP); for STP the command is READ FPDMA QUEUED
           (60h) or WRITE FPDMA QUEUED (61h) by the write bit
   24      write
   31:25   reserved
   47:32   transfer length in blocks
   63:48   reserved
   95:64   LBA[31:0]
   127:96  host handle, returned in the completion
   ======  ===================================================================

5.3 Completion
--------------

Table 5-2 gives the completion format, and Table 5-3 its codes. Every accepted descriptor
gets exactly one completion, except I/O lost to ``rst_n`` (section 10).

.. table:: Table 5-2. Completion, host_cpl_data[63:0]

   =====  =====================================================================
   Bits   Field
   =====  =====================================================================
   31:0   host handle
   39:32  ITT of the last attempt that was granted; zero when the I/O completes
          in dispatch (codes 4 and 6)
   43:40  code (Table 5-3)
   51:44  SCSI STATUS of the RESPONSE (SSP), ATA status of the ERR record
          (code 2, section 7.4); zero for a good STP completion and for codes 3 to 6
   52     sense data held
   55:53  sense entry
   57:56  slice that received the RESPONSE (SSP completions); zero otherwise
   61:58  retries used
   63:62  reserved
   =====  =====================================================================

.. table:: Table 5-3. Completion codes

   ====  ====================================================================
   Code  Meaning
   ====  ====================================================================
   0     good: SSP STATUS GOOD with no failing response code, or STP command
         reported complete by an SDB FIS without ERR
   1     SSP STATUS other than GOOD, or a response code other than 00h or 08h
   2     ATA error: failed by an ERR record of its target
   3     aborted by isolation of slices 2 and 3
   4     no path: target invalid, or no enabled phy in its wide-port mask
   5     delivery failed: OPEN rejected without retry, or retries used up
   6     target halted after an NCQ error
   ====  ====================================================================

A completion with the sense bit set names an entry that the slice holds until firmware
writes its SENSE_RELEASE register. Firmware reads the sense data over the ring (section 9)
and then releases the entry.

5.4 Dispatch, tags and grants
-----------------------------

Descriptors are dispatched in order of arrival, one every 4 cycles, and a retried I/O is
dispatched ahead of any descriptor that waits. Dispatch reads the target attributes
(Table 8-3). An I/O whose target is invalid, or whose wide-port mask holds no enabled phy,
completes at once with code 4; an I/O to a halted target completes at once with code 6. A
target that is halted and has no enabled phy in its mask gives code 4. An
I/O to an STP target takes the lowest-numbered free NCQ tag below the target's depth; when
none is free it waits in dispatch, and so do the descriptors behind it.

A phy is enabled when its bit in POWER[15:8] is set and, for phys 4 to 7, slices 2 and 3
are neither isolated nor held in reset. The arbiter holds 8 request registers and grants
at most one request a cycle, to a phy that satisfies every one of these rules:

* the phy is enabled and in the request's wide-port mask (for STP, it is the home phy);
* the phy's slice has an OPEN-slot credit and a free slice tag;
* no request waits without bound while an eligible phy exists.

Which of several eligible requests is chosen is otherwise free. The arbiter tracks two
states of each phy from its ports. An inbound connection starts with the first dword of
an inbound OPEN address frame and ends with event 7. A connection of ours starts with a
grant to the phy or the first dword of our OPEN address frame, and ends with event 2, 3 or
4, or with event 7 while no inbound connection is open. A state change at the ports applies
to grants from the second cycle after it. Of the granted request's eligible phys, the arbiter takes
the first class that holds one:

1. a phy with a connection of ours whose last grant was for the same target, and with no
   inbound connection;
2. a phy with neither connection;
3. a phy with no inbound connection;
4. any eligible phy.

Within classes 2 and 3, of the two phys of one slice the one that the slice was not
granted last is taken; otherwise the lowest-numbered phy of the class is taken.

A request whose mask loses its last enabled phy (phy enable change or isolation) is
completed with code 4, and its NCQ tag is returned. A request that is already in the request registers when its
target becomes halted is granted and sent like any other (Table 13-1). The ITT of a granted
request is {slice[1:0], slot[5:0]} where slot is the lowest-numbered free slice tag of the
granted phy's slice. While no request waits for an OPEN-slot credit or a slice tag, the
last beat of a descriptor's request is at its slice's ``req_*`` port at most 32 cycles
after the descriptor is taken.

5.5 Retry
---------

A delivery failure (record kind 2, reasons 2 to 4) and an SSP STATUS of BUSY (08h) or TASK
SET FULL (28h) are retried while the I/O's retry count is below CONFIG[3:0] of the top. A
retry re-enters dispatch with the I/O's own context fields and the count plus one. The
failed attempt's ITT is freed when its record arrives, and the retry draws a new ITT. An
STP retry keeps the failed attempt's NCQ tag, which the drive never received, until the
retry's own completion, or returns it when it completes in dispatch (codes 4 and 6). A retry
that is not allowed completes with code 5 for a delivery failure and code 1 for a SCSI
status, and an STP I/O's NCQ tag is then freed when the completion has read its context A.

Dispatch holds one retry at a time, and a record that may be retried never holds back the
records behind it. Its retry goes to dispatch at once only while dispatch holds no retry, no
other retry waits and no new request waits for the context of a freed ITT. Otherwise the
retry waits at the failed attempt's ITT, which stays pending with its contexts unchanged.
Waiting retries go to dispatch one at a time: first one whose ITT a new request waits for,
and the others only while no new request waits. While a new request waits for a pending
ITT, dispatch takes no new descriptor.
Reject without retry (reason 1) is never retried. The engine has no time-out of its own for
an I/O whose response never arrives.

6. Frames
=========

6.1 Byte order and CRC
----------------------

SAS frames (OPEN address frame and SSP frames) carry byte 0 of the frame in bits 31:24
of the first dword, byte 1 in bits 23:16, and so on, as the SAS-2 standard numbers them.
STP frames carry SATA FIS dwords in the layout of the Serial ATA specification, byte 0 of
each dword in bits 7:0. The link layer serializes the dwords on ``phy_tx_data`` as its
protocol requires; the engine reorders nothing.

Every frame ends with a CRC-32 dword. On STP connections the link layer sends each FIS with
the Serial ATA CRC in place of this dword, and presents each inbound FIS with this CRC after
checking its Serial ATA CRC. The Serial ATA CRC is seeded 52325032h and not inverted, so a
link layer that forwards the dword as it stands fails every FIS. The CRC uses polynomial 04C11DB7h and seed FFFFFFFFh,
and is computed over every dword before it, exactly as the dwords appear on
``phy_tx_data``. Each dword enters the CRC register bit 31 first, with no reflection, and
the register's final value is inverted and sent as the last dword. This equals the
CRC-32/BZIP2 of the dwords' bytes taken from bits 31:24 down to bits 7:0. On receive, a
frame is good when the CRC computed in the same way over its dwords before the last equals
the last dword. As a check, the CRC of the single dword 00000000h is 38FB2284h.

6.2 OPEN address frame
----------------------

Table 6-1 gives the outbound OPEN address frame, 8 dwords with type 0. Byte 0 is the SAS
standard's bit 7 INITIATOR PORT set, PROTOCOL in bits 6:4 (0 SSP, 1 STP) and ADDRESS
FRAME TYPE 1h in bits 3:0.

.. table:: Table 6-1. OPEN address frame, outbound

   =====  =====  ===============================================================
   Dword  Bits   Content
   =====  =====  ===============================================================
   0      31:24  81h (SSP) or 91h (STP)
   0      23:16  features and connection rate, 00h
   0      15:0   INITIATOR CONNECTION TAG = {00h, target index}
   1      31:0   destination SAS address [63:32]
   2      31:0   destination SAS address [31:0]
   3      31:0   source SAS address [63:32] (slice SAS_ADDR_HI)
   4      31:0   source SAS address [31:0] (slice SAS_ADDR_LO)
   5      31:0   zero (zone group, pathway blocked count, arbitration wait time)
   6      31:0   zero
   7      31:0   CRC
   =====  =====  ===============================================================

For example, an SSP OPEN to target index 05h at 5000C500_12345678h from
50014380_0000AB10h is 81000005h, 5000C500h, 12345678h, 50014380h, 0000AB10h, 0, 0 and
CRC 3D040D1Ch.

6.3 SSP COMMAND frame
---------------------

Table 6-2 gives the SSP COMMAND frame, 14 dwords with type 1: the 24-byte frame header,
the 28-byte COMMAND information unit with a 16-byte CDB, and the CRC. The hashed addresses
are bits 23:0 of the SAS addresses.

.. table:: Table 6-2. SSP COMMAND frame

   =====  =====  ===========================================================
   Dword  Bits   Content
   =====  =====  ===========================================================
   0      31:24  FRAME TYPE 06h
   0      23:0   HASHED DESTINATION SAS ADDRESS = destination address [23:0]
   1      31:24  zero
   1      23:0   HASHED SOURCE SAS ADDRESS = slice SAS address [23:0]
   2      31:0   zero (control flags, fill bytes)
   3      31:0   zero
   4      31:16  TAG = {00h, ITT}
   4      15:0   TARGET PORT TRANSFER TAG FFFFh
   5      31:0   DATA OFFSET, zero
   6      31:24  LUN byte 0, zero
   6      23:16  LUN byte 1 = descriptor LUN
   6      15:0   zero
   7      31:0   zero (LUN bytes 4 to 7)
   8      31:0   zero (task attribute SIMPLE, priority 0, no additional CDB)
   9      31:24  CDB byte 0, operation code
   9      23:0   zero (CDB flags, LBA[63:48])
   10     31:16  zero (LBA[47:32])
   10     15:0   LBA[31:16]
   11     31:16  LBA[15:0]
   11     15:0   zero (transfer length [31:16])
   12     31:16  transfer length [15:0]
   12     15:0   zero (group number, control)
   13     31:0   CRC
   =====  =====  ===========================================================

The CDB is laid out as READ(16) and WRITE(16): operation code in byte 0, LBA in bytes 2
to 9, transfer length in bytes 10 to 13. The operation code is the descriptor's, sent
unchanged. For example, ITT 47h, LUN 2, operation code 88h, LBA 00ABCDEFh and length 0010h
to an address ending in 345678h from one ending in 00AB10h give dwords 06345678h,
0000AB10h, 0, 0, 0047FFFFh, 0, 00020000h, 0, 0, 88000000h, 000000ABh, CDEF0000h,
00100000h and CRC 639B609Ch.

6.4 STP Register Host-to-Device FIS
-----------------------------------

Table 6-3 gives the Register Host-to-Device FIS, 5 FIS dwords and the CRC with type 2.

.. table:: Table 6-3. Register Host-to-Device FIS

   =====  =====  =======================================
   Dword  Bits   Content
   =====  =====  =======================================
   0      7:0    FIS type 27h
   0      15:8   80h (C bit set, port multiplier port 0)
   0      23:16  command, 60h (read) or 61h (write)
   0      31:24  FEATURES[7:0] = transfer length [7:0]
   1      23:0   LBA[23:0]
   1      31:24  DEVICE 40h
   2      7:0    LBA[31:24]
   2      23:8   zero (LBA[47:32])
   2      31:24  FEATURES[15:8] = transfer length [15:8]
   3      7:0    COUNT[7:0] = {NCQ tag, 000b}
   3      31:8   zero (COUNT[15:8], ICC, control)
   4      31:0   zero
   5      31:0   CRC
   =====  =====  =======================================

For example, a write with NCQ tag 3, LBA 01234567h and length 0008h gives 08618027h,
40234567h, 00000001h, 00000018h, 0 and CRC 5751B1C5h.

6.5 Inbound frames
------------------

The receive path checks the CRC of every inbound frame. A frame with a bad CRC is dropped
and counted in COUNTERS[7:0]; one of a type or kind not listed below is dropped and counted
in COUNTERS[15:8]. Dwords that arrive without a preceding ``phy_rx_sof`` (after a reset,
for example) are discarded. Table 6-4 lists the fields used.

.. table:: Table 6-4. Inbound frames and the fields used

   ============================  ======  ============================================================
   Frame                         Dwords  Fields used
   ============================  ======  ============================================================
   OPEN address frame (type 0)   8       dword 0 bits 7:0: target index of the connection
   SSP RESPONSE (type 1, 07h)    13 on   dword 0 [31:24] FRAME TYPE 07h; dword 4 [31:16] TAG, whose
                                         bits 15:8 must be zero and bits 7:0 are the ITT; dword 8
                                         [9:8] DATAPRES and [7:0] STATUS; dword 10 SENSE DATA LENGTH;
                                         dword 12 on: response data (DATAPRES 01b, dword 12 [7:0]
                                         RESPONSE CODE) or sense data (DATAPRES 10b)
   Register D2H FIS (type 2)     6       dword 0 [7:0] 34h, [23:16] status (bit 7 BSY, bit 0 ERR),
                                         [31:24] error
   Set Device Bits FIS (type 2)  3       dword 0 [7:0] A1h, [23:16] status (bit 0 ERR), [31:24]
                                         error; dword 1 SActive
   ============================  ======  ============================================================

Other SSP frame types (DATA, XFER_RDY and the like) and other FIS types are dropped and
counted. An SSP RESPONSE whose TAG has a non-zero upper byte is dropped and counted. STP
FISes take their target index from the OPEN address frame of their connection; after an
inbound OPEN with a bad CRC, the STP FISes of that connection are dropped and counted.

Each good RESPONSE or status FIS gives one record to the top (Table 7-3). A status FIS
record is sent ahead of RESPONSE records. When the two phys of a slice finish frames of one
kind in the same cycle, local phy 0's record is sent first and local phy 1's in the next
cycle.

A RESPONSE frame with DATAPRES 10b is stored in a sense entry. Each receive path claims a
free entry before a frame may start on its phy (``phy_rx_ready``) and fills it from dword
10 of the frame: entry word 0 is the SENSE DATA LENGTH, word 1 the RESPONSE DATA LENGTH,
and words 2 to 31 the first 120 bytes of sense data. Longer sense data is truncated. A
frame that needs no entry, or fails its CRC, leaves the claimed entry free. The entry is
held from the record until SENSE_RELEASE names it.

7. Top to slice interface
=========================

7.1 Requests
------------

A request is 5 beats on consecutive cycles, with ``req_valid`` high on each and
``req_first`` on beat 0. Requests may follow each other without a gap. The top sends a
request to a slice only against an OPEN-slot credit, so the slice never refuses one. The
slot is the slice tag, ITT[5:0]; the slice's OPEN slots are a separate, smaller resource.
A slice has no input that gives its position, so beat 0 also carries the slice number,
ITT[7:6], which the slice places in the TAG of the SSP COMMAND frame. Table 7-1 gives the
beats.

.. table:: Table 7-1. Request beats, req_data

   ====  ================================================================================
   Beat  Content
   ====  ================================================================================
   0     {4'b0, slice[27:26], write[25], retry[24:21], ncq_tag[20:16], target[15:8],
         slot[7:2], stp[1], phy[0]}, where phy is the local phy granted
   1     destination SAS address [63:32]
   2     destination SAS address [31:0]
   3     LBA[31:0]
   4     {LUN[31:24], operation code[23:16], transfer length[15:0]}
   ====  ================================================================================

7.2 Retire, broadcast, hold and abort
-------------------------------------

``req_retire_valid`` with ``req_retire_slot`` clears the per-tag state of an SSP slot. The
top sends it for every SSP response that it validates, no later than the first beat of
a new request for the same slot. When both reach the slice in one cycle, the retire takes
effect first. The slice clears STP slots itself when they appear in its freed or failed
mask, and failed deliveries when it sends their kind 2 record.

An STP record from slice j is broadcast on lane j (``req_bcast_valid[j]``, target in
``req_bcast_target[8j +: 8]``, SActive in ``req_bcast_sactive[32j +: 32]``, flags in
``req_bcast_flags[2j +: 2]``), so the records of all four slices go out in one cycle.
Table 7-2 gives the flags.

.. table:: Table 7-2. Broadcast flags, per lane

   ===  ===================================================================================
   Bit  Meaning
   ===  ===================================================================================
   0    ERR: fail every command of that target held by the slice, whatever the SActive bits
   1    BSY clear: a D2H FIS with BSY = 0 arrived for that target
   ===  ===================================================================================

Each slice matches every valid lane against its STP commands (target, NCQ tag). On a lane
without ERR, a command whose FIS was answered by R_OK and whose NCQ tag bit is set in
SActive is freed. On a lane with ERR, every STP command of the lane's target that the
slice holds fails, whether queued in an OPEN slot, with its OPEN or FIS under way, waiting
for its R_OK, or reported sent. A command that reached the drive after the drive had
entered its error state, and that the drive dropped, fails in the same way. The OPEN slot
of a failed command is freed and returned as a credit, and a command that has started its
OPEN keeps its slot until the link layer has answered that OPEN or its FIS. After event 1
for the OPEN of a failed command the slice sends no FIS and closes the connection, a FIS
already started is sent whole, and the event 5 of a failed command's FIS gives no
``ret_sent``. The slice ORs the results of all lanes into ``ret_freed_mask`` and
``ret_failed_mask`` (bit n is slot n). When any bit of ``req_bcast_valid`` is high at the
slice port in cycle c, ``ret_freed_valid`` is high in cycle c+2 with the masks, which may
be zero. It is low in every other cycle.

Status FIS records take effect in the order in which the last dwords of their frames
reached the phy ports, whichever slices received them and whatever the hold. When lanes of
one cycle meet on a command, a lane without ERR that frees it takes effect first, and an
ERR lane of that cycle does not fail it. Two status FISes of one target whose last dwords
reach the ports in the same cycle or in consecutive cycles may take effect in either order.

``req_rec_hold`` stops RESPONSE records and delivery failures. Such a record may still
appear on ``ret_rec_valid`` in the cycle in which ``req_rec_hold`` rises and in the next
one; from the second cycle after the rise none appears until ``req_rec_hold`` has been low
for one cycle. A held record waits in its phy's record queue, and a phy whose queue is full
takes no new frame (section 4.1). A status FIS record is never held: it leaves the slice as
it would with the hold low, which keeps the order above. The top keeps a record queue of 8
entries for each slice, in which each RESPONSE record that it validates, each delivery
failure and each ERR record of the slice takes one entry, which an ERR record frees once
the records ahead of it have left. It raises the hold when 5 or more of its 8 pending-free
entries are in use (a free in the table's entry register counts as one), when a slice's
queue holds 2 or more entries (counting every record of that slice that has reached the top
and is not yet in the queue), or while it keeps the ATA status of an ERR record (section
7.4).

``req_abort`` is a level. The top drives it high to slices 2 and 3 while POWER[0] or
POWER[1] is set (section 11) and holds it low to slices 0 and 1. While it is high the
slice ignores request beats, retires and broadcasts, sends no frame, closes any open
connection, frees every OPEN slot and all per-tag state, drops every record not yet sent
and every inbound frame under way, holds ``phy_rx_ready`` low and sends nothing on
``ret_*`` from the second cycle after ``req_abort`` rises. A frame under way when ``req_abort``
rises may be cut without its EOF, and the link layer then drops it and closes the
connection. Sense entries stay held through the abort. An inbound connection open at the
abort stays open at the link layer, and its frames after ``req_abort`` falls are taken
with its target. The top completes the I/O of that slice itself (section 11). When
``req_abort`` falls the slice announces its OPEN slots again (section 7.3).

7.3 Credits, sent reports and records
-------------------------------------

The top's OPEN-slot credit count of each slice is zero after reset and while the slice is
isolated or held in reset. The slice announces its slots: after its clk-side reset ends,
once its held words CONFIG, SAS_ADDR_LO and SAS_ADDR_HI have been reloaded into the clk
side, and after ``req_abort`` falls, it returns ``OPEN_SLOTS`` credits on ``ret_credit``,
two a cycle, before it returns any other credit. The wait for the held words keeps the
first OPEN after a reset from carrying a source address of reset value. It then returns one
credit for every OPEN slot freed. A credit and a grant in one cycle both apply to the
count.

``ret_sent_valid[p]`` with ``ret_sent_slot[6p +: 6]`` reports that the command of that slot
on local phy p was answered by ACK or R_OK. It appears two cycles after event 5 at
``phy_ev_valid``. The top then sets the slot's ITT in its awaiting-response mask.

``ret_rec_valid`` is a one-cycle record with no handshake. Table 7-3 gives the format.

.. table:: Table 7-3. Record, ret_rec_data[63:0]

   =====  =====================================================================================
   Bits   Field
   =====  =====================================================================================
   1:0    kind: 0 SSP RESPONSE, 1 STP status FIS (SDB or D2H), 2 delivery failure in the slice,
          3 reserved
   9:2    kind 0: ITT from the frame's TAG; kind 1: target index (inbound OPEN's connection
          tag); kind 2: {2'b00, slot}, the top adding the slice from the port it came on
   17:10  kind 0: SCSI STATUS; kind 1: ATA status; kind 2: reason (1 reject without retry,
          2 reject retries used up, 3 OPEN time-out, 4 NAK or R_ERR, 5 aborted)
   25:18  kind 0: {RESPONSE CODE[5:0], DATAPRES[1:0]}, response code zero unless DATAPRES is
          01b; kind 1: ATA error
   26     sense data held in the sense buffer
   29:27  sense entry
   30     kind 1: BSY clear (D2H FIS with BSY = 0)
   31     kind 1: ERR bit of the ATA status
   63:32  kind 1: SActive of an SDB FIS, zero for a D2H FIS
   =====  =====================================================================================

Reason 5 is not sent, because an aborted slice sends nothing; the code is kept reserved
for it.

7.4 Record handling at the top
------------------------------

The top takes the records of all four slices in one cycle. An SSP record is validated
against the awaiting-response mask in the cycle it arrives: if the ITT is awaited, the ITT
is freed from a register in the next cycle and a retire goes to the owning slice
(ITT[7:6]); otherwise the record is dropped and counted in STATUS[23:16]. A record that
reaches the top in the same cycle as the sent report of its ITT is validated. The link
layer delivers the last dword of a response no earlier than the event 5 of its command, so
this order always holds.

An STP record is broadcast (section 7.2). With ERR, the slots in the failed masks are
completed with code 2, their ITTs and NCQ tags are quarantined, and the target's halted bit
is set. Each such completion carries the ATA status of the last ERR record of the I/O's
target that the top has taken. The top keeps the target and status of every ERR record from
its check cycle until no code 2 completion is owed or being built and 7 cycles have passed
without a new ERR record, and holds ``req_rec_hold`` high while it keeps one. When an ERR
record of a target arrives while code 2 completions from an earlier one of that target are
still owed, those completions carry the later record's status. Without ERR, the ITTs of the slots in the freed masks are freed in the cycle the
masks arrive, and their I/Os are owed a good completion. The NCQ tags are not taken from
the record's SActive bits: the completion unit returns each I/O's NCQ tag to the
pending-free table when it reads the I/O's context A, one I/O a cycle while the completion
FIFO has room. A delivery failure (record kind 2) frees its ITT like an SSP record, and its
NCQ tag returns the same way.

The ITT of a matched response is grantable again at most 10 clk cycles after the
response's last dword is at ``phy_rx_*``, for every response, with all eight phys
finishing in one cycle. The pipeline gives 6 cycles for an SSP RESPONSE and 9 for an STP
status FIS, plus one when the other phy of the same slice finished in the same cycle (the
cycle-by-cycle budget is in the specification's section on pipelines). Grantable means
that a grant in that cycle may use the ITT. An NCQ tag has no such bound: it may be used
by a dispatch from the frame after it has entered the pending-free table. A request
granted to a phy with no connection open or being opened has the first dword of its OPEN
address frame offered at most 20 cycles after the grant, plus 5 cycles for every request
sent to the same slice ahead of it.

8. Register ring
================

8.1 Ring frames
---------------

The ring carries frames of three 16-bit beats on consecutive cycles: a header with
``*_first`` high, then data[31:16], then data[15:0]. Frames may follow each other without
a gap. A beat with ``*_first`` high always starts a new frame, and a frame cut short is not
performed. Table 8-1 gives the header.

.. table:: Table 8-1. Ring header beat

   =====  ==============================================
   Bits   Field
   =====  ==============================================
   15:14  op: 1 read, 2 write, 0 and 3 none
   13:11  node: 0 top, 1 to 4 slices 0 to 3, 5 to 7 none
   10     ack: set by the node that performs the access
   9:0    word address
   =====  ==============================================

The path is ring_in, top node, slice 0, slice 1, slice 2, slice 3, bypass multiplexer,
return register, ring_out. Every node delays every beat by one ring_clk cycle, so a beat
that enters ``ring_in`` in cycle c leaves ``ring_out`` in cycle c+6, or c+4 while slices 2
and 3 are bypassed. The header returns with its op, node and address as sent.

A node performs a frame that arrives with ack = 0, names it, and has a readable (op 1) or
writable (op 2) register at the address; it then sets ack. A read replaces both data beats
and a write passes them unchanged. Any other frame passes unchanged, so a frame that nobody
claims returns with ack = 0: an unknown node or address, a write to a read-only register,
a read of a write-only one, a clk-domain register while that level's clk side is in
reset (section 10), a write of a clk-domain register of the top while its previous write
is still crossing, and a slice command that its crossing cannot take (section 8.2).

A slice has no position input. The top hands slice 0 a frame for node 1 to 4 with the
node field unchanged, and a frame for node 0 or 5 to 7 with the node field zero. Each slice
performs a frame whose node field at its ``ring_in`` is 1, passes on a non-zero node field
decreased by one and a zero node field unchanged, so no slice claims a frame for another
node. The top keeps the node field of every header that it hands to slice 0 and puts it
back into the header before ``ring_out``, so a frame returns with the node field as sent,
whether or not slices 2 and 3 are bypassed.

8.2 Crossings and access rules
------------------------------

Held words (``RW held``) live in the ring domain and are copied into the clk domain by a
held-data and toggle crossing. Clk-domain values are read through a mirror that the clk
side refreshes continuously. When either reset of a level ends, its clk side reloads every
held word from the ring side. A write takes effect in the clk domain, and a read of a
clk-domain value shows it, for any frame whose header enters ``ring_in`` at least 16
ring_clk cycles after the write's header did. The same spacing applies from a SENSE_ADDR
write to the SENSE_DATA read that returns the fetched dword. A clk-domain change that no
ring write caused (STATUS, COUNTERS, MBIST) shows in any read whose header enters
``ring_in`` at least 16 ring_clk cycles after the change, and the words reloaded when a
reset ends are in force for every frame and retry decision that starts at least 32 ring_clk
cycles after the release at the top's port. A master that waits for each frame to return
before it sends the next needs only to add that spacing after writes.

A slice's SENSE_ADDR, SENSE_RELEASE and TAG_ADDR are commands. Each crosses one write at a
time and keeps one more waiting behind it, and a write that arrives while one is waiting is
not performed and returns with ack = 0. A write is taken when its header enters ``ring_in``
at least 16 ring_clk cycles after the header of the last write taken by the same register
and at least 32 after the release of ``ring_rst_n`` at the top's port, and so is a second
write on the next frame.

A slice's SAS_ADDR_HI and SAS_ADDR_LO cross as one 64-bit word. A write of either sends
the whole address that the ring side then holds, and the reload when a reset ends brings
both halves, so the clk side changes all 64 bits in one cycle. An OPEN takes both halves
of its source address from the address in force when its dword 3 is built, and an SSP
frame takes its hashed source address when its dword 1 is built. An OPEN under way while
the address changes, by a write or by a reload, therefore carries the old or the new
address whole. Between the write of one half and the write of the other, the slice sends
the new half with the old one, so firmware writes the address only while the slice has
no I/O outstanding.

8.3 Top registers
-----------------

Table 8-2 gives the registers of node 0. Unused bits read as zero and are ignored on write.

.. table:: Table 8-2. Top registers (node 0)

   ====  ===========  =======  ==========  ============================================================
   Addr  Name         Access   Reset       Fields
   ====  ===========  =======  ==========  ============================================================
   000h  ID           RO       17E0_0001h
   001h  CONFIG       RW held  0000_0003h  [3:0] retry limit
   002h  POWER        RW clk   0000_0F03h  [0] isolate slices 2 and 3; [1] hold slices 2 and 3 in
                                           reset; [15:8] phy enable mask; reset by ``rst_n`` only
   003h  STATUS       RO clk               [8:0] outstanding I/O of slices 2 and 3; [23:16]
                                           dropped records, saturating; [24] isolation aborted
                                           some I/O; [25] quarantine not empty
   004h  RELEASE      WO clk               any value: release every quarantined ITT and NCQ tag
   005h  TGT_INDEX    RW held  0000_0000h  [7:0] target index for the table writes
   006h  TGT_ADDR_LO  RW held  0000_0000h  staging for address bits [31:0]
   007h  TGT_ADDR_HI  WO clk               commits {value, TGT_ADDR_LO} as the SAS address of TGT_INDEX
   008h  TGT_ATTR     WO clk               commits [17:0] of the attribute word of TGT_INDEX
   009h  MBIST        RO clk               [0] ``mbist_done``, [1] ``mbist_fail`` as at the top's ports
   ====  ===========  =======  ==========  ============================================================

STATUS[8:0] counts the ITTs of slices 2 and 3 that are granted and neither freed nor
quarantined.
STATUS[24] is set by an isolation abort that completed at least one I/O and is cleared by
RELEASE and by ``rst_n``. The counter STATUS[23:16] is cleared by ``rst_n``.

The target tables are SRAMs addressed by target index. Table 8-3 gives the attribute word.
A TGT_ATTR write sets ``ncq_free`` to ones in bits 0 to ``ncq_depth_minus1`` and zeros
above, and clears ``halted`` unless bit 17 of the written value is set. The tables keep
their contents through both resets. Their accesses stop at a ``clk`` edge after
``rst_n`` asserts (section 10), so no row is written with another row's word, and a table
write under way at the assertion is either completed or lost. The tables are undefined
after power-up and after MBIST, so firmware writes every target's attributes (``valid`` = 0
for an unused index) before the first descriptor, and again for every STP target after
``rst_n``, whose NCQ tags in use at the reset would stay allocated otherwise. Firmware
writes the attributes of a target only while it has no I/O outstanding, and after an NCQ
error writes RELEASE before TGT_ATTR, because the reload makes every tag below the depth
free, quarantined tags included.

.. table:: Table 8-3. Target attribute word

   =====  ================  =======================================================
   Bits   Field             Meaning
   =====  ================  =======================================================
   0      valid             target exists
   1      stp               target is a SATA device behind STP
   9:2    wide_mask         phys of the target's wide port, bit n = phy n
   11:10  rate              recorded for firmware; not used by the engine
   16:12  ncq_depth_minus1  NCQ depth less one
   17     halted            set by an NCQ error; dispatch completes I/O with code 6
   31:18  zero
   63:32  ncq_free          bit k set: NCQ tag k free (written only by the engine)
   =====  ================  =======================================================

8.4 Slice registers
-------------------

Table 8-4 gives the registers of node 1+i for slice i.

.. table:: Table 8-4. Slice registers (node 1 to 4)

   ====  =============  =======  ==========  ======================================================
   Addr  Name           Access   Reset       Fields
   ====  =============  =======  ==========  ======================================================
   000h  ID             RO       17E5_0001h
   001h  CONFIG         RW held  0000_0007h  [3:0] OPEN reject retry limit
   002h  SAS_ADDR_LO    RW held  0000_0000h  initiator SAS address [31:0]
   003h  SAS_ADDR_HI    RW held  0000_0000h  initiator SAS address [63:32]
   004h  SENSE_ADDR     WO clk               [7:0] = {entry[2:0], word[4:0]}: fetch one sense dword
   005h  SENSE_DATA     RO clk               the last fetched dword
   006h  SENSE_RELEASE  WO clk               [2:0] entry freed for reuse
   007h  COUNTERS       RO clk               [7:0] CRC errors, [15:8] dropped frames, [23:16] OPEN
                                             rejects (events 2 and 3); saturating, cleared by the
                                             slice's clk reset
   008h  MBIST          RO clk               [0] done, [1] fail of the slice
   009h  TAG_ADDR       WO clk               [5:0] slot: fetch the per-tag state word of the slot
   00Ah  TAG_DATA_LO    RO clk               [31:0] of the last fetched per-tag state word
   00Bh  TAG_DATA_HI    RO clk               [63:32] of the last fetched per-tag state word
   ====  =============  =======  ==========  ======================================================

A SENSE_RELEASE of an entry that is not held has no effect. A fetch from an entry that is
not held returns its stale contents. TAG_DATA_LO and TAG_DATA_HI return, with the spacing
of a SENSE_ADDR fetch, the per-tag state word {35'b0, local phy[28], stp[27], NCQ
tag[26:22], target[21:14], retry[13:10], OPEN rejects[9:6], reject reason[5:3], state[2:0]}
of the slot (state 0 delivered, 1 receiving, 2 queued, 3 opening, 4 sending, 5 sent, 6
failed). OPEN rejects are the retry-class rejects (event 2, lost arbitration included)
counted against the limit. The word is zero after a retire, a failure record, a broadcast
match and the slice's clk reset, and after ``req_abort`` it is stale until the slot's next
request.

9. Reading sense data
=====================

For a completion with the sense bit set, firmware writes SENSE_ADDR of the named slice
with {entry, word} for word 0, reads SENSE_DATA, repeats for the words it needs (word 0
holds the sense data length), and writes SENSE_RELEASE with the entry. A RESPONSE whose
record the top drops still holds its entry; firmware that sees STATUS[23:16] rise releases
every entry that no unreleased completion names.

10. Resets
==========

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-stage
synchronizer in each level; in ``test_mode`` the port reset drives the flops directly. The
top drives each slice's ``rst_n`` from its own synchronized core reset, and for slices 2
and 3 also from POWER[1] (the slice is in reset while the bit is set, from one cycle after
its clamps have closed, section 11). Each slice's ``ring_rst_n`` comes from the top's
synchronized ring reset.

The logic that drives the ports of the target tables' SRAMs takes a second output of the
top's core reset synchronizer, which is asserted and released only at ``clk`` edges, so
the assertion of ``rst_n`` never moves an SRAM port register's input between edges. It
asserts at the second rising edge after ``rst_n`` falls and clears that logic at the
third, so the table accesses go on for three edges and stop at the fourth. It is two
further stages behind the core reset's synchronizer, whose release waits for it, so both
are released at the fourth rising edge of ``clk`` after ``rst_n`` rises, after a pulse
of any length.
Table 10-1 gives what each reset does alone.

.. table:: Table 10-1. Effect of each reset alone

   =====================  ===================================================================
   Reset                  Effect
   =====================  ===================================================================
   ``rst_n``              Clears the core of the top and every slice: dispatch, arbiter, all
                          ITTs and NCQ tags, quarantine, completion FIFO, OPEN slots, per-tag
                          state, sense entries and counters. POWER returns to 0000_0F03h
                          (slices 2 and 3 isolated and held in reset, phys 0 to 3 enabled).
                          I/O in flight is lost without a completion, and completions not yet
                          taken are lost. A frame being sent is cut without its EOF; the link
                          layer closes the connection. Ring-domain held words keep their
                          values and are reloaded into the clk side when the reset ends.
   ``ring_rst_n``         Clears the ring nodes, every held word and the bypass state; frames
                          on the ring are lost, and a write whose crossing is in progress may
                          or may not take effect. POWER and all traffic continue. When the
                          reset ends the clk sides reload the held words, so the retry limits
                          return to 3 and 7 and the slices' SAS addresses to zero until
                          firmware writes them again.
   POWER[1], slices 2, 3  Resets the clk side of slices 2 and 3 as ``rst_n`` does; their ring
                          side is untouched. The top treats both slices as isolated while
                          the bit is set, and aborts their I/O (section 11.3). When released,
                          their clk side reloads the held words.
   =====================  ===================================================================

No port takes a transfer while the logic behind it is in reset. Table 10-2 gives the port
behaviour from the assertion of a reset until the stated cycle after its release at the
top's port.

.. table:: Table 10-2. Ports during and after reset

   ===============================  ============================================================
   Port                             Behaviour
   ===============================  ============================================================
   ``host_desc_ready``              low while ``rst_n`` is low and in the first 2 clk cycles
                                    after release; a descriptor offered then is not taken
   ``host_cpl_valid``               low from assertion until a completion exists
   ``phy_tx_valid``, ``phy_close``  low from assertion until the slice has work
   ``phy_rx_ready``                 low while ``rst_n`` is low and in the first 4 clk cycles
                                    after release (top and slice synchronizers); for phys 4 to 7
                                    also until POWER[1:0] are cleared
   ``ret_*``, ``req_*``             idle; after the slice's reset the credit announcement
                                    comes first
   ring, any register               while ``ring_rst_n`` is low and for the first 8 ring_clk
                                    cycles after release the top discards every beat at
                                    ``ring_in``; such a frame never returns
   ring, clk-domain register        not claimed (ack = 0) while that level's clk side is in
                                    reset, including a header in the first ring_clk cycle
                                    after ``rst_n`` is released; claimed from the 8th cycle
   ring, held word or ID            answers during ``rst_n``
   ===============================  ============================================================

11. Power domains
=================

Slices 2 and 3 (phys 4 to 7) are on VDD_SW; the top and slices 0 and 1 are on VDD. Every
output of slices 2 and 3 passes a clamp cell in the top: an OR to 1 for ``mbist_done`` and
an AND to 0 for every other output. The OR of POWER[0] (isolate) and POWER[1] (hold in
reset) is copied into a register beside each clk-domain clamp group (phy, return and test
outputs of each slice) and into the core. All copies load on the clk edge after the write,
so the clk-domain clamps, ``req_abort`` of slices 2 and 3, the top's zero credit count of
both slices and the removal of their phys from the enabled set switch together, one cycle
after either bit is set and one cycle after both are clear. A slice's clear reaches its
outputs on untimed paths, so POWER[1] puts slices 2 and 3 into reset one cycle after all
their clk-domain clamps have closed, and no top register takes an output of a slice while
it clears. When POWER[1] clears, the slices leave reset at the next clk edge, and their
outputs keep their reset values until their own reset synchronizers release. In the ring
domain POWER[0] drives the clamps of the slices' ring outputs, the bypass multiplexer and
a gate that holds slice 2's ``ring_in_valid`` low; these switch together, and only while
no ring frame is in slices 2 and 3. A slice behind closed clamps counts as MBIST done and
not failed. ``test_mode`` holds every clamp open.

11.1 Power-down
---------------

The power-down of slices 2 and 3 is done over the ring in this order:

1. Clear POWER[15:12]. Phys 4 to 7 take no new grants; requests that can use only those
   phys complete with code 4. Frames are still received on phys 4 to 7.
2. Read STATUS until bits [8:0] read zero, or until firmware's drain time runs out.
   Responses may arrive on any phy of a wide port.
3. Set POWER[0] (isolate). POWER[1] may be set in the same write. The slices then enter
   reset one cycle after their clamps close.
4. Set POWER[1] (hold in reset).
5. Have the board regulator turn VDD_SW off.

When step 3 finds I/O outstanding in slices 2 and 3, the isolation aborts it. Requests
granted but not reported sent are completed with code 3 and their ITTs and NCQ tags are
freed. Commands reported sent without a response are completed with code 3 and their ITTs
and NCQ tags are quarantined, STATUS[24] is set, and STATUS[25] shows the quarantine. A
late response to a quarantined ITT is dropped and counted. Once firmware has cleared the
affected targets' task sets, so that no response to an aborted command can still arrive,
it writes RELEASE. A response that arrives after RELEASE could otherwise be taken for the
answer of a new I/O that has been given the released ITT.

The isolation takes the records of slices 2 and 3 away at the clamps, and a disabled phy
still takes inbound frames. A response that reaches phys 4 to 7 for an I/O of slices 0
and 1 (a target on a wide port) is lost if its record is still in slices 2 and 3 when
POWER[0] is set, and that I/O is never completed, because the isolation abort covers only
slices 2 and 3 and the engine has no I/O time-out. Sense entries held in slices 2 and 3 are
lost as well. Before step 3 firmware therefore waits until no I/O is outstanding to a
target whose wide-port mask includes one of phys 4 to 7, and reads and releases every
sense entry of slices 2 and 3 that a completion names.

11.2 Power-up
-------------

1. Have the board regulator turn VDD_SW on and wait until it is valid (POWER[1:0] still 11b).
2. Clear POWER[1]. The slices' clk sides leave reset and reload their held words, which are
   undefined because the ring side lost its state.
3. Clear POWER[0]. The clamps open, the ring bypass ends at a frame boundary, and the
   slices announce their OPEN slots.
4. Write CONFIG, SAS_ADDR_LO and SAS_ADDR_HI of slices 2 and 3.
5. Set POWER[15:12] to enable phys 4 to 7.

Steps 2 and 3 may be one write. Sense entries held in slices 2 and 3 at power-down are
lost.

11.3 Hold in reset without isolation
------------------------------------

POWER[1] set while POWER[0] is clear closes the clk-domain clamps of slices 2 and 3, puts
them into reset and aborts their I/O as the isolation of step 3 of section 11.1 does, with
the same completions, quarantine, STATUS bits and RELEASE. I/O outstanding in slices 2 and
3 is therefore completed with code 3, and a response for an I/O of slices 0 and 1 that is
still in slices 2 and 3 is lost. To avoid the abort, firmware drains slices 2 and 3 first,
as in steps 1 and 2 of section 11.1. After an abort it writes RELEASE once the affected
targets' task sets are cleared. The ring clamps and the ring bypass follow POWER[0] alone,
so the slices' ring nodes stay in the ring, and their clk-domain registers are not claimed
while their clk side is in reset (Table 10-2). When POWER[1] clears, the slices reload
their held words and announce their OPEN slots, and phys 4 to 7 are enabled again by their
bits in POWER[15:8].

12. Test
========

Table 12-1 gives the scan chains. Each chain holds one clock domain of one level and
passes the units in placement order. Every register except synchronizer first stages is
on a chain. During shift both clocks run at 25 MHz, ``test_mode`` and ``scan_en`` are high
and every clock gate is open.

.. table:: Table 12-1. Scan chains of ite_top

   ======  ============  ====================================================
   Chain   Clock         Registers
   ======  ============  ====================================================
   0       ``clk``       top clk domain
   1       ``ring_clk``  top ring domain
   2 + 2i  ``clk``       slice i clk domain (slice ``scan_in[0]``), then one
                         top register at the chain's end
   3 + 2i  ``ring_clk``  slice i ring domain (slice ``scan_in[1]``)
   ======  ============  ====================================================

A rising edge on ``mbist_start`` starts March C- on every SRAM of the engine: the top's
four one after another, and each slice's two one after another, all slices together with
the top. Functional access to the SRAMs is blocked while MBIST runs, and their contents are
lost. ``mbist_done`` is the AND of all levels' done bits and ``mbist_fail`` the OR of their
fail bits; both stay until ``mbist_start`` falls, and then clear. The run takes about
10,300 clk cycles (estimate, four 256-word SRAMs at 10 operations a word). MBIST is run
with no traffic.

13. Requests that meet
======================

Table 13-1 gives the outcome wherever two requests can meet on one address or resource.

.. table:: Table 13-1. Concurrent requests and their outcome

   ===========================================  =================================================================
   Case                                         Outcome
   ===========================================  =================================================================
   records of several slices in one cycle       all taken in that cycle; the order of their completions is free
   two records with one ITT in one cycle        the lower-numbered slice's record is validated, the other dropped
                                                and counted
   two phys of one slice finish together        a status FIS record first; for two of one kind local phy 0's
                                                record first, local phy 1's one cycle later
   phys of different slices finish together     as records of several slices; the 10-cycle budget holds
   STP records of four slices in one cycle      four broadcast lanes in one cycle; no freed tag is dropped
   NCQ free and dispatch in one frame           the free's cycle 3 write is built from the dispatch's cycle 2
                                                write, and the tag is allocatable from the next frame; no tag is
                                                given to two I/Os or lost
   free for a target in the pending-free table  the masks are ORed into that entry
   TGT_ATTR write and a dispatch to the target  the write takes a frame with no dispatch; earlier frames use the
                                                old word and later ones the new word; requests already in the
                                                arbiter keep their wide-port mask
   TGT_ADDR write and a request to the target   the request carries the old or the new address; order free
   retry and new descriptor ready together      the retry is dispatched first
   ITT reused before its completion ran         the new context write waits until the completion has read
                                                context A, and context B for a record that may be retried
   retire and new request for one slot          retire first, then the request
   sent report and response record together     the record is validated
   credit and grant for one slice together      both are applied to the count
   phy enable change and a grant together       the grant may use the old mask
   inbound OPEN and a grant to that phy         the grant may use the phy; the request's OPEN waits until the
                                                inbound connection ends
   our OPEN and an inbound OPEN on one phy      resolved by the link layer; ours gets event 2
   BSY clear and R_OK of one STP command        either order; the next command waits for both
   SENSE_RELEASE and a new sense frame          the entry is free once the release takes effect; until then a phy
                                                without a claimed entry holds ``phy_rx_ready`` low
   SENSE_ADDR to an entry being filled          data may be partial; firmware reads only entries that a
                                                completion names
   sense frames on both phys of a slice and     the fetch is served first; every sense word of both frames is
   SENSE_ADDR fetches                           stored, at a dword a cycle on each phy and with any fetch spacing
                                                that the ring allows
   RELEASE and a new quarantine in one cycle    the new entry stays quarantined
   isolation with a ring frame in slices 2, 3   the bypass waits until the frame has left slice 3; the frame is
                                                performed and returned normally
   isolation during request beats to slice 2/3  the request is aborted and completed with code 3
   isolation abort and a record of an I/O of    exactly one completion: the record's, or code 3 with the record
   slice 2/3                                    dropped and counted; order free
   ERR broadcast and a request on its way       a request of that target in the request registers or already
                                                granted is still sent; the drive's answer completes it
   CONFIG written while a retry is decided      the decision uses the limit in force in its cycle; order free
   ``ring_rst_n`` during a held-word write      the write may or may not take effect
   ===========================================  =================================================================
