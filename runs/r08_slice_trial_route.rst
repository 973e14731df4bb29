.. ---------------------------------------------------------------------------
.. r08_slice_trial_route.rst : slice routed on the r06 RTL, repair capped
.. ---------------------------------------------------------------------------

==============================================================
Run r08: slice routed on the r06 RTL, with setup repair capped
==============================================================

1. Result
=========

The slice was rerun (variant ``trial``) on the RTL of run r06 with the outline sized for the
measured growth (1360 x 1768 um, section 2 of the configuration) to take the routing,
fill and GDS steps through once before the RTL changes of run r09. Setup repair after the
clock tree did not converge, so it is now capped, and the run went on to routing.

2. Setup repair after the tree
==============================

The repair held the worst slack at -1.24 ns for over 1,380 iterations (about 15 minutes),
while it resized cells on the path from the request receiver's count into the frame
builder's stage register. The path is about 40 cells deep, so no sizing could close it.

::

   Iter | ... |    WNS   |   StTNS  |   EnTNS  | Viol | Worst
    240*| ... |   -1.241 |   -174.9 |   -238.0 |  450 | u_tx/g_phy[1].u_frame/stage_data_q[26]/D
   1380*| ... |   -1.239 |   -175.3 |   -235.2 |  450 | u_tx/g_phy[1].u_frame/stage_data_q[29]/D

The run was stopped, and the hook after the tree now runs setup repair with at most 300
iterations, then hold repair on its own. With the cap the step took 5 minutes.

3. Routing
==========

Global routing of this outline had no overflow on any layer. Table 3-1 gives the usage.

.. table:: Table 3-1. Global routing of the trial slice

   ======  ========  ========  =========
   Layer   Capacity  Demand    Usage
   ======  ========  ========  =========
   Metal2  186,174   141,805   76.2%
   Metal3  355,502   233,089   65.6%
   Metal4  466,145   296,400   63.6%
   Metal5  508,056   194,015   38.2%
   ======  ========  ========  =========

Antenna repair at global route found 268 violations and ended with none after seven passes.
