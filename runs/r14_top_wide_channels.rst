.. ---------------------------------------------------------------------------
.. r14_top_wide_channels.rst : top with wider SRAM channels, placement failed
.. ---------------------------------------------------------------------------

===========================================================
Run r14: top with 240 um SRAM channels, legalization failed
===========================================================

1. Result
=========

The top of the first round of RTL cuts (variant ``rtl2``) was placed on a floorplan whose SRAM
pairs had 240 um pin channels, open at both ends, with a 60 um corridor between the macros and
the core's north edge. Global placement ended, but legalization left cells overlapping east
of the SRAM pairs, and the detailed placer stopped with an internal error. The floorplan went
back to the 140 um channels of run r13, and the run was not continued.

2. Placement
============

Timing after global placement and resizing, before legalization, with placement parasitics
at the slow corner in the flow's mode (func timing with ``scan_en`` and ``test_mode`` free),
read with OpenSTA on ``3_4_place_resized.odb``:

::

   worst slack -3.68 ns, total -3306 ns
   -3.68  n=24  u_dispatch/retry_valid -> u_completion/req_retire_slot[*]
   -3.33  n=21  u_dispatch/retry_valid -> u_completion/rq_item[*]
   -3.13  n=128 u_power_ctrl/power[*] -> phy_tx_data[*] (through the clamps)
   -2.68  n=3   u_tag_alloc/tag_any[*] -> u_arbiter/grant_phy[*]
   -2.60  n=4   scan_en -> u_resp_match/sent_slot[*]

The paths of run r10 that the cuts aimed at (record decode into the completion unit, the
arbiter's room and last-target logic, the host FIFO's entry gates) are no longer among the
worst. The worst paths now run from the dispatch's retry flag through the request sender's
acknowledge into the completion unit's item selection, across the west arm.

Legalization (``detailed_placement``) reported 2,042 cells off their sites, 2,222 overlaps,
1,124 edge-spacing and 76 padding violations. The cells lie at x = 1.4 to 2.6 mm,
y = 3.2 to 3.3 mm, at the south ends of the SRAM pairs and east of the attribute SRAM, where
rows exist. A larger displacement limit (1000 by 300 um) gave the same counts, and
``improve_placement`` then stopped with ``bad optional access``. The cause was not found.
