.. ---------------------------------------------------------------------------
.. r03_top_first_placement.rst : first placement of the top level
.. ---------------------------------------------------------------------------

=========================================
Run r03: first placement of the top level
=========================================

1. Result
=========

The top (variant ``base``) was placed on an L-shaped die of 5010 x 3742 um with the
northeast notch of 2004 x 1684 um (x >= 0.6 W, y >= 0.55 H), drawn as a polygon die. The
four slices stand in a row along the south edge with channels of 25, 60 and 25 um above a
40 um strip. The bus strip is 417 um high: 1,192 nets cross x = 0.6 W (994 of slices 2
and 3, 198 host) at 60% of the Metal3 and Metal5 tracks. Placed, the top holds 87,745
cells at 60.8% of its L-shaped core. Timing misses by far more than the 5% allowed at
this stage, and the power grid check fails.

2. Timing
=========

The slow corner in func mode gave a worst slack of -7.40 ns, a total of -5652 ns and a
worst hold slack of -0.71 ns. Table 2-1 lists the worst path groups.

.. table:: Table 2-1. Worst paths of the placed top

   ===============================================================  ==========  ==========================
   Path                                                             Slack (ns)  Cause
   ===============================================================  ==========  ==========================
   u_completion/fifo_read_ptr to u_tag_alloc/quarantine_busy        -7.40       about 60 gate levels
   u_resp_match/rec_data to u_tag_alloc free, pending, awaiting     -5.2 to     record decode and 256-bit
                                                                    -7.35       mask update in one cycle
   u_completion/group_any to cand_*                                 -5.5        wide priority select
   u_rst_sync to u_arbiter registers                                -1.25       unbuffered reset tree
   ===============================================================  ==========  ==========================

The first three groups are logic depth in the RTL, about 760 endpoints, and are fixed by
pipelining the record decode, the wide priority encoders and the quarantine bookkeeping.

3. Power grid
=============

check_power_grid fails on VDD_SW and VSS. The VDD_SW straps over slices 2 and 3 and their
VSS straps are joined neither to each other nor to the always-on VSS grid.

4. Not checked
==============

The run used the RTL from before the top's bring-up fixes and a slice view with 8 OPEN
slots. It was not taken through the clock tree or routing.
