.. ---------------------------------------------------------------------------
.. r43_top_eco_rounds.rst : top ECO in rounds on run r41's routed top
.. ---------------------------------------------------------------------------

=====================================================================
Run r43: top ECO in rounds, run r41's routed top
=====================================================================

1. Result
=========

The top's ECO stage in rounds (commit df0ed26: setup repaired to a 0.3 ns margin, each
later round on the routed result of the round before, kept while worst setup gains 10 ps
with hold held, up to three rounds) was run at 4 threads on run r41's routed top (variant
``base``, the flow's result) from about 03:00. Round 1 read, on parasitics extracted as
sign-off extracts them:

::

   figure                                   r41 base     r41, one-pass ECO     r43, round 1
   func setup, slow corner (ns)             -1.692       -0.134                +0.005
   func hold, fast corner (ns)              -0.133       +0.015                +0.015

Both setup and hold were at or above zero, so the stage kept round 1 and stopped. It was in
its final report, GDS merge and check when the machine was replaced at about 03:30; the
check's verdict in the four modes and the sign-off parts were not reached, and the build
is gone.

2. What it showed
=================

- On a top built with run r41's grid, one round of the stage takes the worst func setup to
  +0.005 ns, against -0.134 ns for the one-pass stage on the same source: the rounds and
  the margin are worth carrying into the whole run (run r44).
- Hold at +0.015 ns is below the stage's 0.06 ns hold margin; the round neither gained
  nor lost hold.
- Setup at +0.005 ns leaves no room for the difference between the stage's reading and
  sign-off's (run r39: within 3 ps); it is the stage's reading, not a sign-off figure.
