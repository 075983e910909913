.. ============================================================================
.. signoff_r9.rst : release 1.1, make signoff with the release bars
.. ============================================================================

===================================================
Run signoff_r9: release 1.1 from a clean checkout
===================================================

1 Run
=====

A clean checkout of commit 2b2f1d9, which holds ``runs/signoff.csv`` of run
signoff_r8, was built from an empty build folder, with an empty home
folder, by::

   make signoff THREADS=12 SIGNOFF_FLAGS=--release

The thread count sets the sign-off's and the unit checks' parallelism
only; the layout runs at its own fixed eight threads. The make steps
rebuilt synthesis, the layout and its views, and ran every unit check, the
OCC simulation, the race monitor, the mutant unit checks and both
equivalence proofs before the sign-off step, and the project's own checks
of the final layout after it. All 17 steps passed (``17 passed, 0 failed,
0 skipped``) in 79 minutes, of which 59 for the sign-off step. The routed
netlist is identical, byte for byte, to that of layout_r29 and signoff_r8.

2 Verdict
=========

Summary lines of the sign-off step (seconds from its start)::

   PASS  bench        17 of 17 items passed, 133 s
   PASS  rtl          7 of 7 items passed, 1794 s
   PASS  drc          3 of 3 items passed, 3092 s
   PASS  gatesim      24 of 24 items passed, 3115 s
   PASS  mutants      2 of 2 items passed, 3268 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: ``signoff/pending`` has no row. Table 1 gives the own
checks.

.. table:: Table 1. Own checks of run signoff_r9

   =================  ==================================================
   Check              Result
   =================  ==================================================
   layout-check       18 passed, 0 failed
   clock-check        12 passed, 0 failed
   scan-shift         86 passed, 0 failed
   reset-x            13 passed, 0 failed
   vt-share           3 passed, 0 failed
   occ                8 passed, 0 failed; two pulses at 678 and 2034.5 ps
   unit-lane          late-path check 4 of 4, alias guard 90 of 90
   =================  ==================================================

3 Figures
=========

The record check compared the main figures with ``runs/signoff.csv`` and
passed 17 of 17. Power (161.95 mW), setup at SS (+30.1 ps), hold at FF
(+7.0 ps), the die (55,844.2 um2) and the synthesized cells (105,818)
equal those of signoff_r8, so the README's tables, which quote
signoff_r8, hold for this run. Not run: a CI dry run of ``.ci/run`` on the
final commit; its steps were each run on the working build of layout_r29.
