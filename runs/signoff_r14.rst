.. ============================================================================
.. signoff_r14.rst : release 1.2.1 from a clean checkout
.. ============================================================================

====================================================
Run signoff_r14: release 1.2.1 from a clean checkout
====================================================

1 Run
=====

A clean clone of commit fbe0a21, the release, with an empty build folder
and an empty HOME, ran in one uninterrupted run::

   HOME=<empty> make signoff THREADS=12 SIGNOFF_FLAGS=--release

It took 73 minutes and ended with 23 make steps passed and 0 failed:
synthesis, the cell count, both equivalence proofs (the routed one on
release 1.2.1's netlist), the layout of release 1.2 and its clock change
(26 minutes for the whole layout) with the views of both releases, every
unit check, the sign-off, and the project's checks on release 1.2.1's files
(floorplan and scan check, clock check 24 passed and 0 failed, hold census,
macro path report, scan shift of all 80 chains, four-state reset,
threshold share).

The clock change's stage chose the same candidates with the same figures
as in run eco_r1, and the files of both releases equal those of the record
run signoff_r13: the same sha1 for the DEFs, the netlists and release
1.2.1's SPEF, and the same GDS digest without time stamps
(``scripts/gds_digest.py``)::

   837a994ffadc9a5ae16e4e68077440bba0e2f9fe  ssbm_final.def
   645b01d02366b25c0e3bfffdec2d5c4509c93947  ssbm_routed.v
   b317de69bb54c23e1b688b0cce1d2070e70ae920  ssbm_eco_final.def
   56280ec389aa70cf5a0c6442f8a5c03a10738b53  ssbm_eco_routed.v
   133dbfa6cd8d69b1e8d577c7213866c5b90ad56e  results/asap7/ssbm/eco/6_final.spef
   7b0628b42a903e8651c55a2be5577f22c28e6e2b   19006329 records  ssbm_final.gds
   d0891958c3a7f8bdf43fd9761db912cfbdd7d453   19006356 records  ssbm_eco_final.gds

2 Sign-off
==========

The sign-off of ``signoff/ssbm_eco.toml`` with the release bars took 40
minutes and ended in SIGNOFF PASS with nothing open, the record check
included (17 of 17 figures within 2% of run signoff_r13's)::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  bench        17 of 17 items passed, 128 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  macros       15 of 15 items passed, 365 s
   PASS  frozen       24 of 24 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 560 s
   PASS  electrical   19 of 19 items passed, 561 s
   PASS  corners      14 of 14 items passed, 576 s
   PASS  slack        63 of 63 items passed, 577 s
   PASS  crossings    11 of 11 items passed, 578 s
   PASS  lvs          7 of 7 items passed, 672 s
   PASS  power        4 of 4 items passed, 1435 s
   PASS  exceptions   3 of 3 items passed, 1879 s
   PASS  constrained  26 of 26 items passed, 1881 s
   PASS  clocks       21 of 21 items passed, 1882 s
   PASS  sdc          31 of 31 items passed, 1882 s
   PASS  rtl          7 of 7 items passed, 1917 s
   PASS  ir           2 of 2 items passed, 2083 s
   PASS  gatesim      24 of 24 items passed, 2154 s
   PASS  drc          3 of 3 items passed, 2301 s
   PASS  routing      5 of 5 items passed, 2335 s
   PASS  mutants      2 of 2 items passed, 2354 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm_eco: 31 passed; not applicable: antenna, levels, faults

