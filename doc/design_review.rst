.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in review and their fixes
.. ---------------------------------------------------------------------------

==========================
Heideite-ITE design review
==========================

1. Result
=========

The architecture in the specification was reviewed twice before design work, each time by
reviewers who had no part in it and were given only the requirements and the architecture.
They worked concrete cases through it and reported only faults that they could show, each
with its failing case. Every fault below was found real and fixed in the specification, and
no requirement was relaxed. The last column names the
testbench run (``+test=NAME``) or model that shows the fix; "planned" means that it has
not been run yet.

1.1 First review
----------------

Table 1-1 lists the faults of the first review.

.. table:: Table 1-1. First review

   =====  =================================================================  ========  =================================================================  =====================================================================
   Id     Failing case                                                       Severity  Fix                                                                Covered by
   =====  =================================================================  ========  =================================================================  =====================================================================
   DR-1   A wide-port target answers on phy 0 for a command sent on phy 3,   high      OPENs carry the target index as connection tag; the receiving      planned: wide_port, protocol model
          or one SDB FIS completes NCQ tags sent from two slices; with                 slice sends a record; SSP is validated at the top against a
          match state per slice the response is dropped or completes the               256-bit awaiting mask, STP status is broadcast to all slices
          wrong I/O, and tags leak
   DR-2   Four slices return at once while a dispatch write is due, or an    high      ITTs are freed as records reach the top; an SDB frees all its      planned: burst_return, pipeline model
          SDB completes 32 commands; freeing at the context A read took 10             ITTs and NCQ tags in one cycle; a freed ITT holds off a new
          to 15 cycles, and about 47 for the 32nd tag                                  context write until its completion has read the context
   DR-3   A free's cycle 3 write, built from stale data, frees the NCQ tag   high      the cycle 3 write is built from the cycle 2 write when targets     planned: ncq_frame, pipeline model
          that the cycle 2 dispatch just allocated; the next dispatch gets             match; later reads take written values; pending frees are
          the same tag                                                                 read by the next dispatch
   DR-4   ``ring_rst_n`` alone reset the power-control bits, isolating       high      power control in the clk domain, reset by ``rst_n`` only;          planned: resets, power_cycle
          slices 2 and 3 in mid-traffic and freeing NCQ tags still held by             drain before isolation; an abort quarantines sent ITTs and NCQ
          a drive                                                                      tags until released over the ring
   DR-5   Clamp and ring bypass were separate ring writes; between them the  medium    one isolate bit drives clamps and bypass, applied only while no    planned: power_cycle
          ring carries slice 3's clamped output and the ring fails                     ring frame is in slices 2 and 3
   DR-6   After one domain's reset alone, the clk copy of a held word took   medium    when either reset ends, the clk side reloads every held word       planned: resets
          reset or old values depending on the count of earlier writes
   DR-7   With one free ITT in slice 0, grants in two successive cycles      medium    per-slice free-tag counts are counted down by the grant itself,    planned: tags_full, pipeline model
          both see a has-free bit and the second finds no ITT                          like the OPEN-slot credits
   DR-8   Two commands to one SATA drive in one STP connection: the second   medium    one command FIS at a time; the next waits for R_OK and the         planned: stp_bsy
          FIS goes out while the drive is busy                                         BSY-clearing D2H FIS
   DR-9   With H = 2120 um the bottom arm (1166 um) is shorter than south    medium    bus strip sized from the wires crossing x = 0.6 W at 60% of the    planned: top floorplan run
          strip, slice and bus strip (1175 um)                                         Metal3 and Metal5 tracks; H follows (first estimate 2360 um)
   DR-10  Rotated slice SRAMs have Metal4 supply bars parallel to the        medium    a macro grid joins the SRAMs' Metal4 bars to the TopMetal1         planned: slice power-grid run and sign-off grid checks
          Metal5 stripes, so the grid reaches none of them                             stripes
   DR-11  At the 3 Gb/s line rate one frame a connection costs about 6       medium    the engine's rates are stated for a link model that takes a dword  planned: workload; the line rate is in the specification, section 3.5
          cycles an I/O over eight phys, so the 4-cycle rate rests on the              a cycle; the line-rate figure is stated separately
          link model
   =====  =================================================================  ========  =================================================================  =====================================================================

1.2 Second review
-----------------

Table 1-2 lists the faults of the second review.

.. table:: Table 1-2. Second review

   ====  =================================================================  ========  =================================================================  ================================================
   Id    Failing case                                                       Severity  Fix                                                                Covered by
   ====  =================================================================  ========  =================================================================  ================================================
   R2-1  A retried I/O is sent with another I/O's LUN, length and command   high      the ITT stays pending until the completion has read context A      planned: tags_full, errors
         after its ITT was reused                                                     and, for a record that may be retried, context B; a retry
                                                                                      re-enters dispatch with its own context fields
   R2-2  An NCQ error FIS with ERR and no SActive bit completes nothing,    high      an ERR record is broadcast with the ERR flag; every slice fails    planned: errors, protocol model
         and the target's tags stay allocated until dispatch stops                    all entries of that target; the top completes them with code 2,
                                                                                      quarantines their tags and halts the target until firmware
                                                                                      releases it
   R2-3  With VDD_SW off, eight requests for phys 4 to 7 fill the request   high      an I/O with no enabled phy in its wide-port mask completes at      planned: power_cycle, protocol model
         registers and stop phys 0 to 3                                               once with code 4, in dispatch and in the arbiter
   R2-4  SATA BSY is tracked per phy, although commands and replies use     medium    each STP target has a home phy; its connection manager waits for   planned: stp_bsy, wide_port, protocol model
         several slices                                                               a BSY clear from any slice, carried on the broadcast lanes
   R2-5  Simultaneous SATA completions lose NCQ tags and miss the 10-cycle  high      four broadcast lanes, one for each slice's record; freed NCQ tags  planned: burst_return, ncq_frame, pipeline model
         budget                                                                       enter a pending-free table merged by target, and records are
                                                                                      held when 5 of its 8 entries are used
   R2-6  The response buffer loses sense data before the host can read it   medium    sense entries are held until firmware releases them; a phy         planned: errors, protocol model
                                                                                      receives no frame while no entry is free for it
   ====  =================================================================  ========  =================================================================  ================================================
