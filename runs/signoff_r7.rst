.. ============================================================================
.. signoff_r7.rst : release 1.0, make signoff with the release bars
.. ============================================================================

=====================================================
Run signoff_r7: release 1.0 from a clean checkout
=====================================================

1 Run
=====

A clean checkout of commit b30c39a, which holds ``runs/signoff.csv`` of run
signoff_r6, was built from an empty build folder, with an empty home
folder, by::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

The make steps rebuilt synthesis, the layout and its views, and ran every
unit check, the OCC simulation, the race monitor, the mutant unit checks
and both equivalence proofs before the sign-off step, and the project's own
checks of the final layout after it. All 17 steps passed (``17 passed, 0
failed, 0 skipped``). The run took 114 minutes, of which 84 for the
sign-off step.

2 Verdict
=========

Summary lines of the sign-off step (seconds from its start)::

   PASS  bench        17 of 17 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  slack        63 of 63 items passed, 1438 s
   PASS  power        4 of 4 items passed, 1963 s
   PASS  clocks       21 of 21 items passed, 3356 s
   PASS  ir           2 of 2 items passed, 3518 s
   PASS  rtl          7 of 7 items passed, 3827 s
   PASS  routing      5 of 5 items passed, 3975 s
   PASS  drc          3 of 3 items passed, 4824 s
   PASS  gatesim      24 of 24 items passed, 4887 s
   PASS  mutants      2 of 2 items passed, 5032 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: ``signoff/pending`` has no row. The own checks after the
sign-off step:

.. table:: Table 1. Own checks of run signoff_r7

   =================  ====================================
   Check              Result
   =================  ====================================
   layout-check       17 passed, 0 failed
   clock-check        12 passed, 0 failed
   scan-shift         86 passed, 0 failed
   reset-x            13 passed, 0 failed
   vt-share           3 passed, 0 failed
   =================  ====================================

3 Figures against the record and the README
===========================================

The record check compared the run's main figures with ``runs/signoff.csv``
and passed 17 of 17. Every figure of the run's report equals that of
signoff_r6, except the bench's simulation time, so the README's Table 1,
which quotes signoff_r6, holds for this run. The routed netlist is
identical to that of layout_r18 and signoff_r6.

.. table:: Table 2. Main figures of signoff_r6 and signoff_r7

   ============================  ==========  ==========
   Figure                        signoff_r6  signoff_r7
   ============================  ==========  ==========
   Setup WNS, SS (ps)            +23.2       +23.2
   Hold WNS, FF (ps)             +9.3        +9.3
   Power, workload (mW)          189.3       189.3
   Static IR drop                2.13%       2.13%
   Die area (um2)                56,055.4    56,055.4
   Lines / branches covered      98.4% /     98.4% /
                                 97.6%       97.6%
   Mutants, all / control        26 / 30,    26 / 30,
                                 19 / 20     19 / 20
   ============================  ==========  ==========

4 Estimates
===========

The notes of signoff_r6 (section 4 of its record) stand unchanged: typical
macro views, DRC on 119 of 594 windows, 1,615 of 88,617 equivalence points
on random cycles, LVS without device extraction, one RC rule set, and no
bench run that toggles clk_shift.
