.. ---------------------------------------------------------------------------
.. model_checking.rst : Murphi models of the protocol and pipeline
.. ---------------------------------------------------------------------------

==========================================
Heideite-ITE protocol and pipeline models
==========================================

1. Models
=========

Two Murphi models check the connection and tag protocol of the task engine
before and alongside its RTL. ``make model`` runs them through
``model/murphi/run.sh``, which translates each model to C with Rumur,
compiles it with ``cc -O2 -mcx16 -pthread``, runs the checker on two threads
with a time-out of 300 s, and fails on any error, time-out or
counterexample. The models are not part of CI.

The protocol model (``protocol.m``) works at message level. It holds the
top's dispatch, request registers, arbiter, ITT and NCQ tag ownership,
quarantine and halted bit, two slices with their OPEN slot, record queue and
sense entry, the link outcomes of an OPEN, an SSP target on the wide port,
an SSP target behind the second phy only, a SATA drive with NCQ on the wide
port, and the firmware steps of power-down, NCQ error recovery and RELEASE.
A record, FIS or command that its receiver does not expect in its present
state is an error.

The pipeline model (``pipeline.m``) steps the dispatch and return path one
clock cycle per rule. It holds the 4-cycle frame on the target attribute
SRAM with forwarding in both directions, the pending-free table merged by
target, the request registers, the grant with its per-slice free count, the
ITT free mask and the allocator one cycle behind the grant, the context A
and B SRAMs with the read-before-reuse interlock, and the completion unit
with its retry path. Every cycle chooses which host I/O is offered and which
outstanding I/Os receive their matched record, and nothing else is free.

Each model carries one Boolean constant per design answer. ``run.sh`` runs
each model as written, then once more with each constant set false, and
requires that every such variant fails.

2. Sizes
========

The sizes are the smallest at which requests collide. They are listed in the
following table.

================== ============================== ================================
Item               Protocol model                 Pipeline model
================== ============================== ================================
Phys, slices       2 phys in 2 slices             1 slice
ITTs               2 (one per slice)              2
Targets            SSP wide, SSP on phy 1, SATA   2 SATA targets
NCQ tags           2                              2 per target
I/Os               4, each issued once            4, reissued after completion
Retries            1 (top), 1 OPEN reject (slice) 1, I/O 0 only
Request registers  2                              2
Record queue       2 per slice                    not modelled
Sense entries      1 per slice                    not modelled
Pending-free table not modelled                   2 entries
================== ============================== ================================

3. Properties
=============

The following table lists what each model checks.

=============== ==================================================================
Property        Check
=============== ==================================================================
Ownership       An ITT or NCQ tag is held by one I/O at a time, at the top, in
                the slice and at the target. A target never receives a command
                with a tag it already holds, and a quarantined tag is never
                owned.
Data            A completion is built from the record of its own ITT. The
                context A read by a completion and the context B read by a
                retry belong to that I/O. Sense data read by the host is its
                own.
Order           The SATA drive never receives a Register H2D FIS while it is
                busy. Retried I/Os go ahead of host descriptors by
                construction, and the other properties are checked under that
                order.
Free accounting Each NCQ tag is either held by an I/O or free in exactly one
                place (SRAM, pending-free table or drain register). The
                per-slice free count equals the free ITTs less a pending grant.
Progress        Protocol: every state that is not complete has a successor, and
                the state graph has no cycle, so every I/O completes. Pipeline:
                from every state a state is reachable in which every I/O is back
                with the host (Rumur liveness).
=============== ==================================================================

4. Results
==========

The figures below are from one run of ``model/murphi/run.sh`` with Rumur
2025.02.02 on two threads. The time is wall-clock time of the checker,
without translation and compilation, on a shared machine.

===================== ============ ======== =======
Model                 States       Time (s) Result
===================== ============ ======== =======
protocol              2,809,297    52       pass
pipeline              80,392       10       pass
===================== ============ ======== =======

The variants each fail within a second and a few thousand states. The state
counts of a failing run vary between runs with two threads. The following
table gives the failure that each variant reports.

===================== ========================================== ===================================================
Variant               Behaviour without the design's answer      Failure reported
===================== ========================================== ===================================================
FIX_NCQ_ERROR         ERR broadcast ignored, SActive only        deadlock: commands of the drive never complete
FIX_NO_PATH           request register keeps a dead mask         deadlock: request for the phy 1 target never leaves
FIX_HOME_PHY          STP to any phy, BSY tracked per phy        Register H2D FIS reaches a busy drive
FIX_SENSE_HOLD        sense entry reused while held              sense data overwritten before the host read it
FIX_DROP_SENSE        dropped record keeps its sense entry       deadlock: phy never ready again
FIX_ISOLATE_DRAIN     isolation with records in the slice        deadlock: record of another slice's I/O lost
FIX_FORWARD           cycle 3 write from the cycle 1 read        NCQ tag owned and free at once
FIX_GRANT_COUNT       grant on the ITT has-free bit              allocation finds no free ITT
FIX_FREE_TABLE        one pending-free register                  NCQ free lost
FIX_CONTEXT_B         interlock released at the context A read   retried I/O reads the context B of another I/O
===================== ========================================== ===================================================

5. Cases covered
================

The cases below were raised against the plan. The table names the model and
variant that exercises each.

======================================================================== ======================
Failing case                                                             Model, variant
======================================================================== ======================
A retried I/O reads context B after its ITT was reused                   pipeline FIX_CONTEXT_B
An NCQ error FIS with ERR and no SActive bit leaves commands and tags     protocol FIX_NCQ_ERROR
allocated
With the switched slices isolated, requests whose wide-port mask has no  protocol FIX_NO_PATH
enabled phy fill the request registers and block dispatch
SATA BSY tracked per phy while commands and replies use several slices   protocol FIX_HOME_PHY
Simultaneous SATA completions overflow a single pending-free register    pipeline FIX_FREE_TABLE
Sense data overwritten before the host reads it                          protocol FIX_SENSE_HOLD
Free of an NCQ tag written from stale data in the dispatch frame         pipeline FIX_FORWARD
Two grants on one free ITT before the allocator clears it                pipeline FIX_GRANT_COUNT
A response on a phy of another slice than the command's                  protocol (no variant)
======================================================================== ======================

6. Rules for the specification
==============================

The models needed the following decisions. Each is a rule that the
specification must state, because the RTL and the testbench could otherwise
differ on it.

1. A record that the top drops (an answer to a quarantined ITT) gives back
   the sense entry that it holds. Otherwise the entry stays held,
   ``phy_rx_ready`` of that phy stays low and the phy takes no further frame.
   The specification must say which unit releases the entry.
2. Isolation of slices 2 and 3 takes effect only after phys 4 to 7 are
   disabled, a disabled phy takes no new inbound connection, no record of
   those slices is in flight and none of their sense entries is held. A
   record in those slices may belong to an I/O of slices 0 and 1, which the
   isolation abort does not complete.
3. The awaiting-response bit of an ITT is set before any response to that
   command can reach the top, that is within the time of an inbound OPEN
   and one frame after the ACK.
4. The ERR broadcast fails the target's entries that are still in OPEN slots
   as well as those sent, completes request registers that hold I/Os to the
   target with code 6 and returns their NCQ tags, and clears the target's
   BSY hold whatever the BSY bit of the FIS.
5. A drive in NCQ error state drops a command that still reaches it. Its
   entry is failed by the ERR broadcast, which follows.
6. Quarantined NCQ tags stay unavailable after a TGT_ATTR write reloads the
   free mask, until RELEASE. Firmware writes RELEASE only after the task
   sets of the targets are cleared and no record is in flight.
7. A retried I/O gives back its ITT and NCQ tag when its record arrives and
   draws new ones when it is dispatched again.
8. Dispatch to a target with no free NCQ tag writes back the merged mask,
   and the I/O is offered again in a later frame.
9. A dispatch that merges a pending-free entry of its target removes that
   entry from the table. If it stayed, its later drain would free a tag that
   the dispatch has just allocated.
10. A free that reaches the pending-free table in a cycle is seen by the
    drain and by dispatch from the next cycle.
11. The per-slice free count includes ITTs that are free but still pending.
    The allocator may pick a pending ITT, and the context write then waits
    for the reads of its old context.
12. The context SRAM write of the request sender takes priority over the
    completion's reads, which wait. The interlock of an ITT whose record may
    be retried is released by the context B read, not by the context A
    read.

The following table gives where each rule is stated and how the RTL answers it. Where the
RTL took another answer than the model, the last column says so.

.. table:: Rules and where they are stated

   ====  ======================================  ==================================================
   Rule  Stated in                               RTL
   ====  ======================================  ==================================================
   1     ports document, section 9               differs: the engine keeps the entry held, and
                                                 firmware releases it with SENSE_RELEASE from the
                                                 dropped-record count
   2     ports document, section 11.1            differs: a disabled phy still takes inbound
                                                 frames, and the isolation does not wait for
                                                 records, so firmware drains the targets on
                                                 phys 4 to 7 before it isolates
   3     ports document, section 7.4             as the model
   4     ports document, sections 4.4, 5.4, 7.2  differs: the ERR lane fails every command of the
         and Table 13-1                          target in the slices, but request registers of a
                                                 halted target are sent, not completed with code
                                                 6, and an ERR lane does not clear the BSY hold
   5     ports document, section 7.2             as the model
   6     ports document, sections 8.3 and 11.1   TGT_ATTR frees quarantined tags, so firmware
                                                 writes RELEASE first
   7     ports document, section 5.5             as the model
   8     specification, section 3.2              the dispatch writes nothing and keeps its I/O
   9     specification, section 3.2              the dispatch clears only the allocated tag from
                                                 the entry, which stays until it drains
   10    specification, section 3.2              a dispatch sees the table as it stands in cycle 1
                                                 of its frame
   11    specification, section 3.4              as the model
   12    specification, section 3.4              contexts A and B are read together
   ====  ======================================  ==================================================

The answers of rules 8, 9 and 10 give the same protection as the model's. The differences
in rules 1, 2 and 4 are not in the models, which therefore do not check the RTL's answers
there. Under rule 4, an ERR record whose FIS does not also clear BSY (an SDB FIS with ERR
that arrives while the home phy waits for a BSY clear) leaves that wait set, so the next
command to the target, after firmware has cleared the halt, waits until the drive sends a
D2H FIS with BSY = 0. This is a listed weakness of the slice.

7. Tests for the testbench
==========================

Each counterexample becomes a directed testbench run. The following table
names the scenarios.

===================================== =========================================================================
Test                                  Scenario and expected result
===================================== =========================================================================
ncq_error_no_sactive                  Two FPDMA commands queued to one drive. The drive answers with a Set
                                      Device Bits FIS with ERR and SActive zero. Both I/Os complete with code 2,
                                      their ITTs and NCQ tags stay quarantined (STATUS bit 25), a new I/O to the
                                      target completes at once with code 6, and after TGT_ATTR and RELEASE the
                                      target runs again.
no_path_after_isolation               Target whose wide-port mask covers phys 4 to 7 only. Requests to it wait
                                      in request registers (slices 2 and 3 without credit) when firmware clears
                                      the enables of phys 4 to 7 and isolates. They complete with code 4, their
                                      NCQ tags return, and I/Os to phys 0 to 3 keep being dispatched.
stp_bsy_across_slices                 SATA drive on a wide port over phys 3 and 4. Two queued commands. The
                                      second Register H2D FIS leaves only after the D2H FIS with BSY clear,
                                      also when that FIS arrives on the phy of the other slice.
sense_entries_full                    Nine CHECK CONDITION responses with sense data on one slice without
                                      SENSE_RELEASE. The ninth waits with ``phy_rx_ready`` low, and the host
                                      reads each entry and finds the sense data of its own I/O.
dropped_response_with_sense           SSP target on a wide port over phys 3 and 4. Command sent on phy 4,
                                      CHECK CONDITION returned on phy 3 while slices 2 and 3 are isolated with
                                      abort. The response is dropped and phy 3 keeps taking frames.
isolation_with_foreign_record         Same wide port. Command sent on phy 3, GOOD response returned on phy 4
                                      as phys 4 to 7 are disabled and isolated. The I/O completes good.
ncq_free_during_dispatch              One SATA target. An NCQ tag is freed while a dispatch to the same target
                                      is in its frame. No NCQ tag is issued twice among outstanding commands.
itt_grant_last_free                   All ITTs of slice 0 in use, two requests for it waiting. One response
                                      frees one ITT. Exactly one command is sent, the next only after another
                                      response.
sata_completions_same_cycle           Two SATA targets on different slices finish in the same cycle. Both NCQ
                                      tags return, then each target takes its full queue depth again.
retry_itt_reused                      One free ITT in a slice and a descriptor waiting. A BUSY response (or a
                                      delivery failure) of another I/O in that slice is retried while the freed
                                      ITT is given to the new I/O. The retried command carries its own LUN,
                                      LBA and length.
===================================== =========================================================================

8. Left out
===========

The protocol model holds one OPEN slot and one ITT per slice, and phy 0 is
never disabled. A NAK and an OPEN time-out take the path of an exhausted
retry-class reject, since the top retries all three the same way. The
broadcast round trip, the retire and the completion are atomic with the
record. Power-up of the isolated slice, the ring, the record hold, the drop
counters, the reset of one domain alone and every cycle budget are not
modelled.

The pipeline model holds one slice, so the per-slice count is checked for one
slice only. Records reach the top without the slice's broadcast round trip,
the record hold threshold of the pending-free table is not modelled (two
targets never fill two merged entries), and SSP and STP I/Os are not told
apart, and OPEN credits are not modelled. Only I/O 0 is ever retried, which
keeps the state count at about an eighth of the count with every I/O
retried.
