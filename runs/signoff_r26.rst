.. ============================================================================
.. signoff_r26.rst : release 1.3.3 from a clean checkout, --release
.. ============================================================================

==================================================================
Run signoff_r26: release 1.3.3 from a clean checkout, --release
==================================================================

1 Run
=====

A clean clone of commit 7033d89, with an empty build folder and an empty
HOME, ran in one uninterrupted run (112 minutes)::

   HOME=/tmp/emptyhome133 make signoff THREADS=12 SIGNOFF_FLAGS=--release

Both configurations ended in SIGNOFF PASS with the release bars, the lock
item (3 of 3) and record 17 of 17: ``signoff/ssbm.toml`` (1.475 GHz) and
``signoff/ssbm_fast.toml`` (1.65 GHz), 30 passed each. Of the 28 make steps
26 passed. The two that failed are the equivalence proofs of the
synthesized and the routed netlist, which ended undecided (exit 2, 1,618
and 1,748 registers without a partner), the listed miss of README section
3. Every other own check passed: the clock check (27 of 27), the floorplan
and pin check, the hold census, the macro paths, the scan shift (86 of 86),
the four-state reset (13 of 13), the threshold share, eight mutant checks
and the extra cases (80 runs).

The floorplan and final DEF and the routed netlist are byte for byte those
of the record runs' layout (layout_r46), and the GDS is equal apart from
its time stamps (``scripts/gds_digest.py``, 19,795,111 records). The main
figures of both sign-offs equal those of signoff_r24 and signoff_r25
(setup +90.7 and +18.7 ps, hold +6.5 ps, power 112.1 and 117.2 mW,
109,605 synthesized cells).

2 Make steps
============

::

   PASS  synth              124 s
   PASS  unit-backend-miss    26 s
   PASS  unit-bins            9 s
   PASS  cells              125 s
   PASS  unit-ingress        95 s
   PASS  occ                107 s
   PASS  race-monitor        37 s
   PASS  race-monitor-released    33 s
   PASS  unit-lane           66 s
   PASS  unit-lane-idle      12 s
   PASS  unit-wrapper        22 s
   PASS  macro-edges         20 s
   PASS  layout             541 s
   PASS  mutant-tests       214 s
   PASS  mutant-bins         10 s
   PASS  capture-pulses     360 s
   FAIL  equiv             1705 s   build/signoff_steps/equiv.log
   PASS  full-signoff      2260 s
   FAIL  equiv-layout      2501 s   build/signoff_steps/equiv-layout.log
   PASS  full-signoff-fast  2281 s
   PASS  layout-check        28 s
   PASS  clock-check        147 s
   PASS  hold-census          1 s
   PASS  macro-paths          6 s
   PASS  scan-shift          96 s
   PASS  reset-x              1 s
   PASS  vt-share             1 s
   PASS  cases-extra         78 s
   26 passed, 2 failed, 0 skipped

3 Sign-off at 1.475 GHz
=======================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        17 of 17 items passed, 81 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  crossings    11 of 11 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 423 s
   PASS  electrical   19 of 19 items passed, 643 s
   PASS  parasitics   3 of 3 items passed, 649 s
   PASS  corners      14 of 14 items passed, 660 s
   PASS  slack        63 of 63 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 1082 s
   PASS  macros       15 of 15 items passed, 1507 s
   PASS  power        4 of 4 items passed, 1617 s
   PASS  exceptions   3 of 3 items passed, 1867 s
   PASS  constrained  26 of 26 items passed, 1867 s
   PASS  clocks       21 of 21 items passed, 1868 s
   PASS  sdc          31 of 31 items passed, 1868 s
   PASS  ir           2 of 2 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 1995 s
   PASS  mutants      2 of 2 items passed, 2110 s
   PASS  gatesim      24 of 24 items passed, 2191 s
   PASS  routing      5 of 5 items passed, 2246 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm: 30 passed; not applicable: frozen, antenna, levels, faults

4 Sign-off at 1.65 GHz
======================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  bench        17 of 17 items passed, 78 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  crossings    11 of 11 items passed, 320 s
   PASS  lvs          7 of 7 items passed, 456 s
   PASS  parasitics   3 of 3 items passed, 620 s
   PASS  electrical   19 of 19 items passed, 621 s
   PASS  slack        63 of 63 items passed, 627 s
   PASS  corners      14 of 14 items passed, 627 s
   PASS  power        4 of 4 items passed, 984 s
   PASS  rtl          7 of 7 items passed, 1128 s
   PASS  macros       15 of 15 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 1687 s
   PASS  constrained  26 of 26 items passed, 1771 s
   PASS  clocks       21 of 21 items passed, 1771 s
   PASS  exceptions   3 of 3 items passed, 1772 s
   PASS  sdc          31 of 31 items passed, 1772 s
   PASS  routing      5 of 5 items passed, 2130 s
   PASS  drc          3 of 3 items passed, 2142 s
   PASS  mutants      2 of 2 items passed, 2250 s
   PASS  gatesim      24 of 24 items passed, 2266 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm_fast: 30 passed; not applicable: frozen, antenna, levels, faults
