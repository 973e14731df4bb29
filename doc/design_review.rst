.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in review and their fixes
.. ---------------------------------------------------------------------------

==========================
Heideite-ITE design review
==========================

1. Result
=========

Before design work, the architecture in the specification was reviewed against the
requirements in two rounds. Each round worked concrete cases through the architecture and
kept only faults that a failing case could show. Every fault below was found real and
fixed in the specification, and no requirement was relaxed. The last column names the
testbench runs (``+test=NAME``) and model variants that show each fix, or the run that
stands in for it.

All ten testbench runs pass on the RTL (run r04): workload, wide_port, burst_return,
ncq_frame, resets, power_cycle, tags_full, stp_bsy, errors and scan_mbist. Both Murphi
models pass, the protocol model with 2.8 million states and the pipeline model with
80 thousand, and each of their fixes, switched off, is caught (model-checking document).

1.1 First round
---------------

Table 1-1 lists the faults of the first round.

.. table:: Table 1-1. First round

   =====  ============================================  ========  ============================================  ========================================
   Id     Failing case                                  Severity  Fix                                           Covered by
   =====  ============================================  ========  ============================================  ========================================
   DR-1   A wide-port target answers on phy 0 for a     high      OPENs carry the target index as connection    wide_port; protocol model
          command sent on phy 3, or one SDB FIS                   tag; the receiving slice sends a record; SSP
          completes NCQ tags sent from two slices;                is validated at the top against a 256-bit
          with match state per slice the response is              awaiting mask, STP status is broadcast to
          dropped or completes the wrong I/O, and tags            all slices
          leak
   DR-2   Four slices return at once while a dispatch   high      ITTs are freed as records reach the top, all  burst_return (ITTs); pipeline model,
          write is due, or an SDB completes 32                    ITTs of an SDB in one cycle; a freed ITT      FIX_CONTEXT_B
          commands; freeing at the context A read took            holds off a new context write until its
          10 to 15 cycles, and about 47 for the 32nd              completion has read the context; NCQ tags
          tag                                                     changed later (section 2)
   DR-3   A free's cycle 3 write, built from stale      high      the cycle 3 write is built from the cycle 2   ncq_frame; pipeline model, FIX_FORWARD
          data, frees the NCQ tag that the cycle 2                write when targets match; later reads take
          dispatch just allocated; the next dispatch              written values; pending frees are read by
          gets the same tag                                       the next dispatch
   DR-4   ``ring_rst_n`` alone reset the power-control  high      power control in the clk domain, reset by     resets, power_cycle
          bits, isolating slices 2 and 3 in                       ``rst_n`` only; drain before isolation; an
          mid-traffic and freeing NCQ tags still held             abort quarantines sent ITTs and NCQ tags
          by a drive                                              until released over the ring
   DR-5   Clamp and ring bypass were separate ring      medium    one isolate bit drives clamps and bypass,     power_cycle
          writes; between them the ring carries slice             applied only while no ring frame is in
          3's clamped output and the ring fails                   slices 2 and 3
   DR-6   After one domain's reset alone, the clk copy  medium    when either reset ends, the clk side reloads  resets
          of a held word took reset or old values                 every held word
          depending on the count of earlier writes
   DR-7   With one free ITT in slice 0, grants in two   medium    per-slice free-tag counts are counted down    tags_full; pipeline model,
          successive cycles both see a has-free bit               by the grant itself, like the OPEN-slot       FIX_GRANT_COUNT
          and the second finds no ITT                             credits
   DR-8   Two commands to one SATA drive in one STP     medium    one command FIS at a time; the next waits     stp_bsy; protocol model, FIX_HOME_PHY
          connection: the second FIS goes out while               for R_OK and the BSY-clearing D2H FIS
          the drive is busy
   DR-9   With H = 2120 um the bottom arm (1166 um) is  medium    bus strip sized from the wires crossing x =   top floorplan run r03 (bus strip 417 um
          shorter than south strip, slice and bus                 0.6 W at 60% of the Metal3 and Metal5         for 1,192 crossing nets); routing not
          strip (1175 um)                                         tracks; H follows (first estimate 2360 um)    done; the VDD_SW and VSS grid check
                                                                                                                failed in r03 and is open
   DR-10  Rotated slice SRAMs have Metal4 supply bars   medium    a macro grid joins the SRAMs' Metal4 bars to  slice run r02 (grid and placement);
          parallel to the Metal5 stripes, so the grid             the TopMetal1 stripes                         routing not done, so the sign-off grid
          reaches none of them                                                                                  and macros checks have not run
   DR-11  At the 3 Gb/s line rate one frame a           medium    the engine's rates are stated for a link      workload, 4.00 cycles per I/O and a
          connection costs about 6 cycles an I/O over             model that takes a dword a cycle; the line-   command gap of 0 cycles (bench check
          eight phys, so the 4-cycle rate rests on the            rate figure is stated separately              at commit 3aeecb8; 1 cycle in run r29);
          link model                                                                                            slice testbench command_gap; line rate
                                                                                                                in the specification, section 3.5
   =====  ============================================  ========  ============================================  ========================================

1.2 Second round
----------------

Table 1-2 lists the faults of the second round.

.. table:: Table 1-2. Second round

   =====  ============================================  ========  ============================================  ========================================
   Id     Failing case                                  Severity  Fix                                           Covered by
   =====  ============================================  ========  ============================================  ========================================
   R2-1   A retried I/O is sent with another I/O's      high      the ITT stays pending until the completion    tags_full, errors; pipeline model,
          LUN, length and command after its ITT was               has read context A and, for a record that     FIX_CONTEXT_B
          reused                                                  may be retried, context B; a retry re-enters
                                                                  dispatch with its own context fields
   R2-2   An NCQ error FIS with ERR and no SActive bit  high      an ERR record is broadcast with the ERR       errors; protocol model, FIX_NCQ_ERROR
          completes nothing, and the target's tags                flag; every slice fails all entries of that
          stay allocated until dispatch stops                     target; the top completes them with code 2,
                                                                  quarantines their tags and halts the target
                                                                  until firmware releases it
   R2-3   With VDD_SW off, eight requests for phys 4    high      an I/O with no enabled phy in its wide-port   power_cycle; protocol model, FIX_NO_PATH
          to 7 fill the request registers and stop                mask completes at once with code 4, in
          phys 0 to 3                                             dispatch and in the arbiter
   R2-4   SATA BSY is tracked per phy, although         medium    each STP target has a home phy; its           stp_bsy, wide_port; protocol model,
          commands and replies use several slices                 connection manager waits for a BSY clear      FIX_HOME_PHY
                                                                  from any slice, carried on the broadcast
                                                                  lanes
   R2-5   Simultaneous SATA completions lose NCQ tags   high      four broadcast lanes, one for each slice's    burst_return, ncq_frame; pipeline model,
          and miss the 10-cycle budget                            record; freed NCQ tags enter a pending-free   FIX_FREE_TABLE
                                                                  table merged by target, and records are held
                                                                  when 5 of its 8 entries are used
   R2-6   The response buffer loses sense data before   medium    sense entries are held until firmware         errors; protocol model, FIX_SENSE_HOLD
          the host can read it                                    releases them; a phy receives no frame while
                                                                  no entry is free for it
   =====  ============================================  ========  ============================================  ========================================

2. Changes after review
=======================

One fix was changed during bring-up and has not been reviewed again. The NCQ tags of a
good SDB FIS are no longer freed from its SActive bits in one cycle (DR-2, R2-5). Each
returns to the pending-free table when the completion unit has read the I/O's context A,
one I/O a cycle, as the specification's section on the response budget states. The ITTs
keep the budget of DR-2, which burst_return asserts. The NCQ tags are back to the kind of
latency that DR-2 found (the review estimated about 47 cycles for the 32nd tag of one SDB
FIS), and longer while the host holds completions back. No run or model checks a bound on
it, and this is a listed weakness.

The mends of defects found at the ports after release 1.0 changed the design in ways that
have not been reviewed again and that the two Murphi models do not describe. A slice now
opens and streams its requests oldest first. The arbiter prefers an idle phy of a wide
port. POWER[1] alone isolates slices 2 and 3 as POWER[0] does, and their reset waits for
their clamps. Status FIS records pass the record hold in their port order, the top keeps
the ATA status of each ERR record by target, and a retry that cannot go to dispatch waits
at its ITT instead of at the head of its record lane. The testbench runs port_rules,
port_bounds and the slice testbench's runs check each at the ports.

3. Known weaknesses
===================

Bring-up, the models and reading the RTL against the specification found the weaknesses
in Table 3-1. Each is a listed open point of the design unless its row says it is fixed.

.. table:: Table 3-1. Known weaknesses

   ====  ==========================================================================  =========================
   Id    Weakness                                                                    Where it shows
   ====  ==========================================================================  =========================
   W-1   NCQ tags of a good SDB return only after the completion reads context A     section 2 above
   W-2   a request of a halted target already in the arbiter is still sent, and is   model rule 4
         completed only by the drive's answer
   W-3   an ERR lane does not clear the slice's BSY hold for that target             model rule 4
   W-4   a response for an I/O of slices 0 and 1 that arrives on phys 4 to 7 while   interface, power-down
         isolation is applied is lost; firmware must drain such targets first
   W-5   a dropped record keeps its sense entry until firmware releases it           model rule 1
   W-6   a TGT_ATTR write frees quarantined NCQ tags, so firmware writes RELEASE     model rule 6
         before TGT_ATTR
   W-7   the record carries bits 5:0 of RESPONSE CODE only                           record format
   W-8   fixed after run r30: a request whose last beat reached the slice one        run r04; workload in the
         cycle before the previous frame's CRC dword passed left one idle cycle,     bench check, slice
         because the stream pick saw it only after that beat had passed the input    testbench command_gap
         register. The pick now takes a request from its fourth beat on, and its     in the coverage check's
         first dword leaves 2 cycles after the last beat. The workload's gap of 1    runs, commit 3aeecb8
         at commit c5f112e (8 of 1730 frame pairs, both levels) came from pairs
         whose last beat is at the port in the cycle of the CRC dword, which the
         specification allows one idle cycle. Its measure now follows the 2-cycle
         latency and reads 0 at both levels, with no pair counted. The slice
         testbench places every phase to the cycle. On the RTL of commit ef187c4
         it fails at the last beat one cycle before the CRC dword, whose follower
         starts one cycle late
   W-9   fixed in run r10: the arbiter's hint read a pushed slot's old payload,      run r10
         which has no reset; the power-off simulation on RTL now passes 14 of 14
   W-10  fixed after run r30: when both phys of one slice received RESPONSE frames   errors run, 120-byte
         with 120 bytes of sense data at a dword a cycle, the 16-place write buffer  sense case (bench check
         of one or both receive paths overflowed, and their completions returned     at commit 818e328)
         with the sense bit clear. No ring fetch was needed when the two frames'
         sense words started within 17 cycles of each other, one fetch at 18 cycles
         and two at 19. Each receive path now buffers 20 words (specification,
         section 3.6). The errors run ends with this case (two such frames on each
         phy of slice 0 while SENSE_ADDR fetches of another entry of slice 0 cross
         the ring, every completion and entry checked against the reference
         model). Before the fix it failed with a completion naming sense entry 0
         of slice 0 while that entry was still held; it passes at both levels
   W-11  a write to a clk-domain register of the top while its previous write is     RTL reading
         still crossing returns unclaimed and is not performed, as the interface
         states in section 8.1
   W-12  the arbiter keeps one any-free flag per slice and holds off the slice it    RTL reading
         granted in the previous cycle, where the plan counts free tags per slice
   W-13  stage 2 of each reset synchronizer is on no scan chain                      crossings run
   W-14  fixed after run r16: the top's invariant assertions fired at the first      sign-off gatesim
         clock edge from a random power-up state, before a reset held low from
         power-up had acted (seed 2), and the bench's ring monitor sampled at
         time 0, where a clock set from its power-up value gave an edge (seed 3,
         ones); assertions now hold only out of reset, and the bench's clocks and
         resets start at their idle values
   W-15  fixed after run r49: the held stream pick is the oldest candidate of the    RTL reading
         previous cycle, checked against the slot state, and an arriving request
         joins only when no pick is held and nothing older waits, so the pick no
         longer rests on how a slot becomes queued during a connection
   W-16  fixed after run r49: each OPEN of a slice went to its lowest-numbered       bench probe; slice
         queued OPEN slot, and so did each further frame of a connection, while a    testbench run open_wait;
         new request takes the lowest free slot. A request in a higher slot could    the open_wait checks of
         wait without bound. In a probe of the slice alone, an STP command behind    port_rules
         one other command of its drive was passed over by all 400 that followed,
         and with five SSP targets on one phy one request waited through 556 OPENs.
         Both picks now take the oldest request by an arrival order of the OPEN
         slots, and a connection takes no request of its target younger than a
         waiting request that it cannot carry. *Heideite-ITE ports, formats and
         registers*, section 4.3, states the order
   W-17  fixed: the arbiter's preference for a phy whose last grant was for the      port_bounds, check
         same target holds only while a connection of ours is open, being            wide_phys and
         opened or granted on that phy and no inbound one is; otherwise an idle      check wide_join
         phy of the wide port goes first (ports document, section 5.4)
   W-18  the record hold to the slices is one signal, so one slice's full record     bench probe
         queue holds back the records of all four slices; the interface's record
         section does not state it
   W-19  the bench's ten runs take about 38 to 40 s of CPU against the 40 s          sign-off bench note
         budget, and load alone can pass it; the check of the tag pick in tags_full
         relies on the completion FIFO's depth, and would pass without testing the
         owed-ITT case if more pipeline stages absorbed the held answers
   W-20  the tag allocator's per-slice free flag takes a freed-slot mask's ITTs      RTL reading
         one cycle late, so its assertion now checks the flag against a subset of
         the freed ITTs only; the pipeline model states no cycle at which an STP
         ITT becomes grantable, so the model does not check the 9-cycle figure
   W-21  partly fixed: the RTL's assertions are left out wherever the RTL is read    run r26; burst_return
         by Yosys (the mutant check) or replaced by a netlist (gate-level runs),
         so the bench itself now judges both rules from the ports. The sign-off
         bench check does build the RTL with its immediate assertions (31 in the
         top's units under Verilator 5.046), unlike what this row first said.
         No NCQ tag lost: burst_return ends by queuing 32 commands to its SATA
         target and requires the drive to hold all 32 NCQ tags; a scratch copy
         of the RTL whose pending-free table dropped a tag merged into an
         existing entry failed it (drive held 64170A65h). Tag budget: the first
         command of each slice after a burst must be at its phy within 31 cycles
         of the last dword (10-cycle budget, one for the second phy, 20 from
         grant to OPEN); the worst today is 26. A scratch copy with every record
         10 cycles late at the top failed it (slice 1, 32 cycles), one with 5
         cycles (SSP grantable at cycle 11) passed. The grant cycle shows at no
         port and the bench may not reach inside the design, so a budget
         exceeded by up to 5 cycles is still not caught by the sign-off runs
   W-22  timing repair on the global routes can string dozens of single-fanout       runs r28, r51
         buffers on one net (33 on the slice's worst path, about 4 ns). The
         removal of chains of three or more after that repair stopped the slice's
         global route on a joined net (RSZ-0074, run r51), so both levels keep them
   W-23  fixed after run r28: the own flat-timing script counted 6,459 drivers       flat timing on run r28
         without full parasitics and could not pass on clean timing. Of
         them, 4,008 were the tree's load cells, whose outputs drive no net,
         and 2,252 drove nets that cross a slice's edge, whose inner part was
         lost because the top's SPEF was read again after the slices' SPEF.
         The script now reads the SDC, the top's SPEF once and then each
         slice's SPEF, so both parts of a crossing net form one network, and
         leaves out outputs without a net. The other 199 remain (W-25).
   W-24  the top's mutant check on the current RTL caught 26 of 30 (87%, bar 85%)    mutant check, current RTL
         and 19 of 20 control mutants. Of the five survivors (Table 3-2) the
         scan_mbist run now catches one. Four change no port in functional
         operation, and one of these, an unreset event code, shows only in a second
         unload of the slices' clk chains, which the CPU budget of W-19 leaves out.
         The check now catches 27 of 30 (90%) and 19 of 20, and the slice's check
         on the same bench stays at 28 of 30 and 20 of 20. The bench check's ten
         runs took 35.0 s of CPU at the top and 36.6 s at the slice
   W-25  fixed after run r28: the slice's final netlist leaves out the antenna       flat timing on run r28
         diodes, while the slice's SPEF routes 50 nets through a diode's pin,
         so flat timing dropped the resistors at that pin and 199 drivers
         reached some loads without wire parasitics. Flat timing now reads
         netlists written from each level's final database with the diodes
         kept, and on run r28's routed levels no driver lacks parasitics; no
         worst slack changed. The diodes count as loads, so 39 more drivers
         per slice show a fanout above 8 in the flat session
   W-26  fixed after run r29: with every register started from random values         sign-off gatesim on run
         (+verilator+rand+reset+2), the slice matcher's lane-copy assertion fired    r29's netlists
         at 5 ns, before the first reset acted, since its guard read the
         synchronized reset, which starts random too. The top's gate-level
         simulation, which runs the slices as RTL, stopped on it in every run of
         run r29. Every assertion block of the top and the slice now also waits
         until its module's reset has been low at a clock edge, through a flag
         that only simulation reads, so synthesis reads the same logic. With the
         current RTL, all 80 gatesim runs pass on run r29's top netlists (ten
         tests, synthesized and final netlist, three random starts and all ones),
         and all 80 on its slice netlists, where the top runs as RTL
   W-27  fixed after run r30: after a ring reset the clk side reloaded SAS_ADDR_LO   resets, sign-off bench at
         and SAS_ADDR_HI through a crossing each, and an OPEN read the high and the  commit 2e78c5f, both
         low half of its source address in two cycles, so an OPEN under way while    levels
         the reload landed carried half of each (resets run, phy 3, cycle 3266,
         5101B555_00000000). In simulation both halves landed in one cycle, between
         the OPEN's dwords 3 and 4, while in silicon the two synchronizers may also
         resolve a cycle apart. Both halves now cross as one 64-bit word, and the
         frame builder copies the low half in the cycle in which it builds the high
         half, so an OPEN carries the old or the new address whole. The interface
         states the rule, and the resets run passes again
   W-28  84 inputs of the clamps of slices 2 and 3 are reached through buffers       the top ECO stage's trace
         that placement's repair put on the always-on supply between a switched      of the clamp inputs on
         slice's output and its clamp. With VDD_SW off, those buffers' inputs        run r33's routed top
         float, which costs leakage in the always-on domain, while the clamp's
         output stays held. The ECO stage adds no buffer there, but keeps the
         flow's. A fix (the nets held from placement on, or the clamps placed at
         the slices' pins) changes the top's flow and needs a whole run. Run
         r33's sign-off raised no item on it. Run r44 placed the north-edge
         clamps beside the slices' pins and held their nets from global-route
         repair; its two slew misses at partition diodes lay on broadcast nets
         into the slices, not on clamp inputs, and on run r45's top every slew
         passes sign-off
   W-29  the slice's sign-off times its clk and ring_clk crossings in scan_shift     flat timing on run r45's
         with both pins at one instant, while the top brings the two pins from       top with run r44's slice
         two ports over two trees. At run r45's top, slice 0's clk pin arrived up    (scan_shift hold -0.325
         to 0.385 ns after its ring_clk pin at the fast corner, and the flat         ns fast, -0.313 ns slow)
         session, with no common path and a 5% derate on each tree, read hold
         -0.325 ns on the ring_clk to clk shift paths, against about +0.06 ns in
         the slice alone. Run r46's ECO step brings each ring_clk pin to its clk
         pin (slice 0: 0.065 ns left at the fast corner), but with the pins in
         phase the derates alone still cost about 0.1 ns fast and 0.24 ns slow.
         The slice's crossings need that much hold of their own in scan_shift: an
         inter-clock hold uncertainty in the slice's constraints and a new slice
         run, which adds hold cells to a slice already over its utilization band.
         The slice's constraints now give the crossings 0.30 ns of hold
         uncertainty in scan_shift and the implementation mode; run r48's slice
         with it passes sign-off (setup +0.080 ns, hold +0.061 ns) for 103 hold
         cells (utilization 54.92%, run r47: 54.85%). No top has been built on
         that slice, so flat timing has not been run with it
   W-30  fixed in the interface: a ret_* port register of a slice that is loaded at   RTL reading
         the first edge that samples req_abort high still drives in the cycle
         after the rise (seen with ret_freed_valid for a lane of the cycle before
         the rise, and with ret_credit for an OPEN slot's credit); from the second
         cycle after the rise nothing comes. The top switches the clamps of slices
         2 and 3 and their req_abort from one register copy, so it never takes
         these cycles, and slices 0 and 1 never get req_abort. The interface's
         section 7.2 says that the slice sends nothing on ret_* from the second
         cycle after req_abort rises; no run checks these cycles
   W-31  the loss of a halt is checked with ERR records of three drives released     port_rules, err_halts
         together; two drives behind one phy with held completions and code 4
         descriptors, as first seen, lost no halt in 24 trials of a probe on the
         earlier RTL, so that input is not in the bench
   W-32  with the arbiter's phy choice for wide ports, the wide_port run's order     wide_port
         measure (accepted I/O passed by a waiting one) rose from 10 to 21 at seed
         1, and ranged from 10 to 28 over seeds 1 to 40 in a probe, against its
         bound of 32
   W-33  POWER[1] set alone while I/O of slices 2 and 3 is outstanding is checked    probe only
         by a probe, not by a bench run; port_rules sets it with nothing
         outstanding
   W-34  the check that SRAM pins move only at clock edges covers the two kept       port_bounds, check
         target tables from the eighth clock edge on; the other macros, whose        table_reset
         contents are void once rst_n asserts, keep port registers that rst_n
         clears asynchronously
   W-35  the slice's OPEN pick is registered, so a request that becomes eligible     slice testbench run
         in the cycle of a pick can be passed over once, and the bound of the        open_wait
         ports document, section 4.3, counts from the cycle after
   W-36  fixed: the record hold no longer lowers phy_rx_ready, so that status FISes  port_rules, check
         reach the slices while the host holds completions back, and ERR records of  err_flood; probes
         many drives then overflowed a slice's record queue through their halts
         (its assertion fired with 36 drives' ERR SDBs and 24 answered SSP I/O
         held) and the 28-entry ATA status table (its assertion fired at 36 SDBs
         alone, in a probe). The top now lowers phy_rx_ready of a slice's phys
         while its record queue holds 2 or more entries, and of all eight phys
         while 5 or more ERR records are kept or being stored. Each level leaves
         room for every record still on its way (interface, section 4.1), and the
         record hold rises at 2 entries in place of 4, since delivery failures can
         take every place that the hold lets through ahead of the status records of
         frames under way. The queues and the table drain with the host taking
         completions and no new inbound frame, and every I/O completes with its
         code and its drive's status. With 30 answered SSP I/O the bench's held
         records already stop phys 0, 2 and 4, and only 22 of the 36 SDBs enter,
         so err_flood uses 24; it does not require every SDB to enter while
         completions are held
   W-37  fixed: ITTs freed by SDBs of all four slices in one cycle were reused late  port_bounds, check
         on the second phys of slices 2 and 3 (OPENs at cycles 46 and 48 against     freed_opens
         the bounds 42 and 43 of the interface's section 7.4). The completion unit
         now takes an item only while the pending-free table can hold every free
         still on its way (specification, section 3.2), and its owed-tag search
         leaves the tag taken last cycle out of its group summaries. The OPENs come
         at cycles 26 to 42, the last two at 40 and 42 against the bounds 42 and 43
   W-38  fixed: the slice testbench's run abort_record counted every record from     slice testbench run
         the rise of req_rec_hold, so it failed on the records of its status FISes,  abort_record
         which pass the hold (interface, section 7.2) and left 12 cycles before the
         abort. It now counts records from the rise of req_abort, and also holds
         RESPONSE records, which wait under the hold and which the abort must drop;
         both kinds fail on the RTL before the mends and pass now
   W-39  the scan_mbist run compares the idle outputs of slices 0 and 1 after        scan_mbist; probe only
         MBIST; the comparison depends on the phase of ring_clk to clk when the run
         starts: a probe that started it 6 clk cycles later failed at the current
         chain lengths (5 cycles later on the RTL before the mends), so the run
         passes at its fixed start but does not show that any start passes
   W-40  the port-defect mends lengthened the top's paths: after the tree's repair   runs r51 to r53, r57,
         the top read -5.28 ns at the slow corner (run r51), against -2.24 ns on     r58 to r64 (OpenSTA after
         the RTL before them (run r50), whose ECO stage then closed the routed top.  the tree, flow at
                                                                                     global route, sign-off's
         The ATA status lookup, the completion codes, the waiting lanes' look-ups    extraction of the
         and the parked-retry flag were restructured with no cycle moved, which      routed top)
         brought the top to -2.58 ns at the same stage (run r53). Run r58 routed
         the top of commit 1eb39e6. On sign-off's extraction it reads -2.286 ns
         with 825 endpoints under zero (run r50: -1.617 ns), and the ECO stage's
         first round brought it to -1.060 ns. The groups are the abort status flag
         behind the matcher's record decode, the pending-free level through the
         completion unit's take condition into the descriptor skid buffer and
         dispatch's operation registers, the completion unit's context through the
         ATA status lookup into the completion FIFO, and the request sender's lane
         ITT into the completion unit's word-skip registers, each 30 to 45 cells
         deep. At the gains of its first rounds the ECO stage does not close them.
         The present RTL ends each group at a register. STATUS[24] is set from
         group flags registered in the abort's cycle, the pending-free room and the
         descriptor pop are registered, and the waiting lanes' exclusions and
         look-ups are registered a cycle ahead. Every completion passes a register
         on its way to the completion FIFO, and the ATA status of a code 2
         completion comes from a registered lookup in the same cycle. Top-only
         trials of that RTL on run r58's slice (runs r59 to r63) read -2.274 ns
         after the tree (run r59), and with the floorplan of W-46 and flow-mode
         bounds on the raw reset and scan_en paths -1.166 ns (run r63). Run r60's
         routed top read -1.303 ns on sign-off's extraction and -0.167 ns after
         the ECO stage's three rounds; run r63's read -0.392 ns before its ECO
         stage and -0.046 ns after it. Run r64, the whole run of the present RTL,
         read -1.919 ns after the tree and -1.325 ns at global route (flow), -1.170
         ns on sign-off's extraction of the routed top and -0.915 ns after the ECO
         stage, whose third round gained nothing. Its worst path after the stage is
         the completion unit's release and abort words through its two first-set
         searches into group_first, about 40 cells, which run r63 left at -0.034
         ns; at global route the context A read registers into the allocator's
         pending bits made up most of the endpoints. With the same floorplan and an
         RTL that differs only in the reset mend, the top thus ends the ECO stage
         between -0.05 and -0.92 ns from one placement to the next. The completion
         unit now runs its group search with and without the registered words'
         group and lets words_spent pick the result, with no cycle moved. Run r65,
         the whole run of that RTL, read -1.833 ns after the tree and -1.124 ns at
         global route (flow), -0.658 ns on sign-off's extraction of the routed top
         and -0.280 ns after the ECO stage, whose setup repair now also swaps pins
         and clones gates; its second round gained nothing. No group_first path is
         left under zero. The endpoints under zero are the arbiter's inbound_start
         of phy 7, behind a top-level gate at the phy ports and 0.69 pF of
         unrepeated wire to the arbiter, the request sender's lane_pending and
         request_wait behind its 256-to-1 look-up of the pending mask, and four of
         the allocator's pending bits, and the row stays open until they are met
   W-41  fixed: the slice of the current RTL missed setup. Run r51's routed slice    runs r51, r54 to r56
         read -1.096 ns at the slow corner on sign-off's extraction, and its ECO
         stage made it worse. Its global route had overflowed 10,270 times on the
         vertical layers, Metal2 and Metal4, south of the response matcher, and
         detoured long nets to about three times their placement estimate. The
         slice now routes globally with Metal2 and Metal4 adjustments of 0.45 and
         0.05, and the connection manager keeps its first-dword choice in a
         register of its own. Run r55 overflowed nowhere, and its slice after the
         ECO stage passes sign-off's timing (setup +0.061 ns, hold +0.061 ns),
         layout, deck and logic checks; its utilization of 55.75% stays over the
         band of 52 to 54% (own check)
   W-42  mutants that change nothing at the ports survive the mutant checks: at the  mutant checks of both
         top, the forwarded rate bit of the attribute word (written back, never      levels
         read by the engine), slice 3's two-level free-ITT summary in the cycle of
         its own grant and an OPEN slot's reject count with a retry and a last beat
         in one cycle; at the slice, the sense SRAM's read enable during functional
         writes (seen only in scan contents). Each was traced by reading and a
         probe. A fourth top survivor, the spare pending-free entry of a code 4
         completion, changes only the timing at the ports, within the stated bounds
         (Table 3-2). Two more slice survivors, OPEN slot 5's retire state and the
         record unit's stop term in its second path's take (a control mutant), have
         not been traced
   W-43  fixed: a record checked or freed in the cycle of the isolation abort        port_bounds, check
         completed its I/O twice, code 0 and then code 3, since the abort's set was  isolate_race
         formed from masks that the record changed only a cycle later. A check in
         that cycle now reads the awaiting bits of slices 2 and 3 as the abort
         leaves them, so the record is dropped and counted, and an ITT that a
         record frees in that cycle is left to the record. The check sends RESPONSE
         records through slices 1 and 3, an SDB through slice 1 and two delivery
         failures into the abort: an OPEN rejected without retry in slice 2, and a
         NAK in slice 3 with the retry limit at zero. Each is swept from 8 cycles
         before the POWER write lands to 1 after (12 before for the SDB). Every I/O
         must complete once, with its record's code or with code 3, and a delivery
         failure must leave its ITT free with no record counted as dropped. A
         delivery failure leaves from the slice that sent the command, so it cannot
         reach the top through slices 0 and 1. The RESPONSE and delivery failure
         cases failed before the mend, the latter on the allocator's check against
         a tag freed twice in one cycle, and the SDB case did not
   W-44  fixed: the arbiter's credit assertion fired on a grant to slice 2 or 3      port_bounds, check
         picked in the cycle in which isolate rises, whose credit isolate had        isolate_grant
         cleared; the request is aborted and completed with code 3 as Table 13-1
         of the interface states. The assertion now allows that grant. The check
         cannot see the grant's cycle at the ports and relies on the dispatch
         timing of the current RTL to meet it (it did, 32 cycles after the first
         descriptor)
   W-45  fixed: the assertion of rst_n cleared the registers in front of the kept    port_bounds (check
         target tables' SRAM port registers asynchronously, so their D inputs moved  table_reset), resets,
         between clk edges, and an assertion inside the setup window could write a   port_rules
         row with another row's word or turn a SAS address read into a write. Those
         registers now take a second output of the core reset synchronizer,
         two stages that sample its synchronized reset, asserted and released at
         clk edges, as a synchronous reset. A check beside
         the port registers fails when their next values change outside the time
         step of a rising clk edge, and table_reset lets rst_n fall in each cycle
         of one I/O's attribute and SAS address lookups. The check failed in
         resets, port_bounds and port_rules before the mend
   W-46  fixed in the floorplan: logic placed in the bus strip east of the notch's   runs r58 to r63 (global
         corner made 1,587 nets cross x = 0.6 W, against the strip's 1,192, and run  route, router violations)
         r58's global route overflowed 2,963 times there, with 4,972 router
         violations and shorts to the supplies. A placement blockage over the strip
         east of the corner, held through global placement only, brought the
         crossing nets to 1,049. Runs r60 to r63 routed with no overflow, and run
         r63's router ended with no violation
   W-47  fixed in the testbench: its scoreboard gave an I/O only the attempts that   run r64 (gatesim of both
         its target's policy sets, and no attempt lost to the OPENs that the bench   netlists of the slice,
         itself rejects as a collision while an inbound connection waits at a phy    test errors, seed 2,
         that is not ready. The ports document (4.2, 4.3) counts a lost arbitration  FAIL); the RTL bench with
         as a retry-class reject, so once a request has lost more OPENs than the     random initial values,
         slice's CONFIG allows, its attempt fails (record kind 2, reason 2) and the  seeds 1 to 3 and all
         top retries it. In test errors with random initial values, 12 OPENs to      ones, passes every run
         target 1 on phy 1 were lost this way while answers were held back, and an   after the change
         I/O completed good with one retry where the bench expected none: seed 2 on
         the RTL of commit cbfb30e (I/O 377), seed 3 on that of commit ed0186e (I/O
         378). The bench now records each collision reject with its target and
         cycle, and accepts a completion that matches the prediction with up to as
         many lost attempts as the rejects sent to that target while the I/O was
         outstanding make up. The OPEN does not name its request, so any split is
         allowed, and the check of the retry count is that much weaker for such I/O
   W-48  fixed: the assertion of rst_n still reached the hand-off of a ring commit   port_bounds (check
         towards the kept target tables. The top ring node's full flags and the      table_reset)
         destination registers of its two table-write crossings were cleared
         asynchronously by the core reset, and they drive the inputs of dispatch's
         hand-off registers (table_valid, table_sel, table_index, table_data and
         the enable of their clock gate). Those inputs moved between clk edges at
         the assertion, so one inside the setup window could set table_valid while
         the index, the word or the table select took part of its new value, and
         write a row with another row's word or part of one. The crossings'
         destination side now takes the clocked core reset on its asynchronous
         clear and the full flags take it as a synchronous reset. Dispatch's check
         of its port registers' next values also covers the hand-off registers'
         inputs, and table_reset lets rst_n fall between edges in each cycle across
         a TGT_ADDR_HI and a TGT_ATTR commit of a row of its own (45 offsets each)
         and then reads 63 rows back through OPENs. Each row must hold its own
         previous or committed word. On the RTL before the mend the check stops
         the run at its first reset; with the error limit lifted it fails 41
         times, 38 of them in the new commit loop. In zero-delay simulation a
         commit cut by the reset is lost whole, so only the check at the hand-off
         sees the race, and the read-back was seen to fail on an RTL whose
         clocked reset leaves table_valid set (an attribute write then lands in
         the SAS address table). The read-back sees only part of an attribute
         word (valid, STP, wide mask through the OPEN's phy and halted), the
         attribute words repeat every 4 rows, and rows outside 0 to 15 and 199 to
         245 are not read
   W-49  the top ring node's 18 output registers (out_valid, out_first, out_data)    clocks check (sign-off),
         miss sign-off's ring_clk port skew limit of 0.6 ns at the slow corner.      clock report (run r65)
         They capture the slices' ring outputs for the ring output port, and the
         placer sets them mid-die beside those outputs, 2.9 mm from the ring_clk
         tree's nearest level-4 buffer in the west of the core, where the top's
         other ring_clk registers lie. Their leaf is fed through two wire repeaters
         and reaches them up to 4.986 ns at the slow corner against the top's
         ring_clk register mean of 4.159 ns (run r65, the routed top after its ECO
         stage, on that stage's extraction). They stay on the tree by design, since
         moved to the mean they traded hold from slice 1's ring outputs for a miss
         into the ring output port (run r36), so the limit has no margin, and run
         r60 passed it where runs r64 and r65 do not. A new layout must set their
         arrival by the tree step, within the limit and with the hold that the ECO
         stage can pad, or place them by the ring output port
   ====  ==========================================================================  =========================

Table 3-2 gives the survivors of the top's mutant check on the current RTL, each with the
bench run that now catches it or the reason why none does. A mutant that is equivalent in
function changes no port in any state that functional operation reaches. It can still
change what the scan chains hold, which the specification does not map bit by bit, so no
bench run reads it there except by comparing the four slices, which are one design.

.. table:: Table 3-2. Surviving mutants of the top

   ======  ============================================  ================================================================
   Mutant  Change                                        Outcome
   ======  ============================================  ================================================================
   13      ite_dispatch.v, line 169: bit 11 of the       equivalent in function. Bit 11 is the upper rate bit, which the
           forwarded attribute word inverted where the   engine records for firmware and never uses, and TGT_ATTR is
           frame's I/O takes it (op_word)                write-only. The bit goes only into the result word that is
                                                         written back to the attribute SRAM and forwarded to later
                                                         frames; no verdict, NCQ search, wide mask or request field reads
                                                         it
   22      ite_tag_alloc.v, line 212: slice 3's          equivalent in function. The two-free result is read only in the
           any_level[42] stuck at 0 in the pair term of  cycle in which the allocator's copy of the grant names slice 3.
           the two-free search (two_level)               In that cycle the request sender loads slice 3's lane from the
                                                         same grant registers and reports it busy, so the arbiter's open
                                                         flag for slice 3 is low whatever the free flag says. Only a scan
                                                         load of a grant copy without a grant, which no functional
                                                         sequence reaches, shows it
   98      ite_slice_tx_slot.v, line 203: receive-done   equivalent in function. The count can differ only if the slot's
           of slice 3, slot 2 stuck at 0 in the          last request beat is stored in the cycle of an OPEN reject for
           priority chain of the OPEN reject count       the same slot. A request is stored only in a slot that was free
           (reject_next); control draw                   when it began, and a reject comes only for the slot that the
                                                         connection manager opened, which is in the opening state, so the
                                                         two never meet
   108     ite_completion.v, line 791: the stp bit of    not caught, and not equivalent in function. The entry sets bit 0
           a request that lost its path stuck at 1       of an SSP target's NCQ free mask, which TGT_ATTR sets and
           where the completion unit enters its NCQ      nothing clears, so no table word changes, but it takes room in
           tag (drain_ncq); control draw                 the pending-free table, and five entries in use raise
                                                         req_rec_hold. In a probe on a hand-mutated copy of the RTL,
                                                         seven SSP requests to seven targets lost their path beside a
                                                         held RESPONSE in slice 0, and the request waiting for that
                                                         response's ITT sent its OPEN up to 5 cycles later, 26 cycles
                                                         after the last dword against 21. That is inside the 30 cycles
                                                         that the ports document, section 7.4, allows, 10 to grantable
                                                         and 20 from the grant to the OPEN. No other stated bound covers
                                                         these cycles, so no bench run catches it
   ======  ============================================  ================================================================
