.. ---------------------------------------------------------------------------
.. r05_coverage_mutants.rst : coverage, mutants and own checks on the RTL
.. ---------------------------------------------------------------------------

==============================================
Run r05: coverage, mutants and own RTL checks
==============================================

1. Result
=========

With all ten bench runs passing, the sign-off command's coverage and mutant checks and
the project's own four-state checks were run on the RTL. Coverage of the top passes; the
mutant check cannot run; the reset check passes and the power-off check fails.

2. Coverage
===========

``signoff run signoff/ite_top.toml --only coverage`` measured 98.0% of lines and 97.3% of
branches over the top's RTL with the slices, against 90% for each. Four points in code that
constants switch off were not counted.

3. Mutants
==========

The mutant check first runs every bench run on the RTL as it rewrites it, with no mutant
on. The workload run fails there, while it passes on the RTL itself:

::

   error run: with no mutant on, run test=workload of ite_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL test=workload cycle=2373 : phy 0 command for target 1
   in a connection to 0

In the rewritten RTL every clock-gated register samples a separate net that carries its
data, and the frames show data of the following cycle, as if the gated registers were
clocked after the ungated ones. Keeping ``ite_clock_gate`` whole (``[[mutants.keep]]``)
did not change the result. The item stays open with a reason that starts with 'tool:'.
No mutant was drawn, so no survivor is known.

4. Own checks
=============

Table 4-1 gives the own checks on the RTL.

.. table:: Table 4-1. Own checks on the RTL

   ==================  ========================  =================================================
   Check               Result                    Note
   ==================  ========================  =================================================
   check-reset-x       25 passed, 0 failed       every control output and scan_out known
   check-poweroff      7 passed, 8 failed        582 top signals turn unknown with slices 2 and 3
                                                 forced unknown
   check-scan          22 passed, 0 failed       chain lengths 8728 and 420 (top), 5793 and 347
                                                 (each slice), from the first run of the check
   ==================  ========================  =================================================

In the power-off simulation 97 top signals were already unknown before the force, among
them the arbiter's request payload registers, which have no reset, and the request
eligibility computed from them. A probe added to a scratch copy of the check printed the
clamped returns two cycles after the force: the raw slice outputs read unknown in the bits
of slices 2 and 3, and the top core's inputs read zero in every bit. The unknowns that
stop phys 0 to 3 therefore enter by another path, which was not found. This is open.

5. Not checked
==============

The slice's own coverage run and the gate-level runs were not part of this run.
