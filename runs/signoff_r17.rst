.. ============================================================================
.. signoff_r17.rst : release 1.3 from a clean checkout, --release
.. ============================================================================

================================================================
Run signoff_r17: release 1.3 from a clean checkout, --release
================================================================

1 Run
=====

A clean clone of commit 9a98682, with an empty build folder and an empty
HOME, ran in one uninterrupted run (87 minutes)::

   HOME=/tmp/emptyhome13 make signoff THREADS=12 SIGNOFF_FLAGS=--release

Both configurations ended in SIGNOFF PASS with the release bars, nothing
open and record 17 of 17: ``signoff/ssbm.toml`` (1.475 GHz) and
``signoff/ssbm_fast.toml`` (1.65 GHz), 30 passed each. Of the 26 make
steps 24 passed. The two that failed are the equivalence proofs of the
synthesized and the routed netlist, which ended undecided (exit 2, no
relation found for 1,524 and 1,652 registers), the listed miss of README
section 3. Every other own check passed: the clock check 27 of 27, the
floorplan and pin check 19 of 19, the hold census, the macro paths, the
scan shift, the four-state reset, the threshold share and the extra cases.

The final DEF and the routed netlist are byte for byte those of the record
runs' layout (layout_r43), and the GDS is equal apart from its time stamps
(``scripts/gds_digest.py``, 19,414,929 records).

2 Make steps
============

::

   PASS  synth               77 s
   PASS  unit-backend        26 s
   PASS  cells               71 s
   PASS  unit-ingress        90 s
   PASS  occ                 99 s
   PASS  race-monitor        33 s
   PASS  race-monitor-released    31 s
   PASS  unit-lane           67 s
   PASS  unit-lane-idle      12 s
   PASS  unit-wrapper        22 s
   PASS  macro-edges         21 s
   PASS  mutant-tests       115 s
   PASS  layout             580 s
   PASS  capture-pulses     356 s
   FAIL  equiv             1020 s   build/signoff_steps/equiv.log
   PASS  full-signoff      1940 s
   FAIL  equiv-layout      2180 s   build/signoff_steps/equiv-layout.log
   PASS  full-signoff-fast  1901 s
   PASS  layout-check        27 s
   PASS  clock-check        146 s
   PASS  hold-census          1 s
   PASS  macro-paths          7 s
   PASS  scan-shift          96 s
   PASS  reset-x              1 s
   PASS  vt-share             1 s
   PASS  cases-extra         25 s

3 Sign-off at 1.475 GHz
=======================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  bench        17 of 17 items passed, 73 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  crossings    11 of 11 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  electrical   19 of 19 items passed, 688 s
   PASS  parasitics   3 of 3 items passed, 690 s
   PASS  corners      14 of 14 items passed, 697 s
   PASS  slack        63 of 63 items passed, 698 s
   PASS  macros       15 of 15 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1289 s
   PASS  power        4 of 4 items passed, 1440 s
   PASS  gatesim      24 of 24 items passed, 1604 s
   PASS  ir           2 of 2 items passed, 1740 s
   PASS  exceptions   3 of 3 items passed, 1751 s
   PASS  constrained  26 of 26 items passed, 1752 s
   PASS  clocks       21 of 21 items passed, 1753 s
   PASS  sdc          31 of 31 items passed, 1753 s
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  routing      5 of 5 items passed, 1922 s
   PASS  mutants      2 of 2 items passed, 1928 s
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
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  bench        17 of 17 items passed, 80 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  crossings    11 of 11 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 414 s
   PASS  parasitics   3 of 3 items passed, 574 s
   PASS  electrical   19 of 19 items passed, 574 s
   PASS  slack        63 of 63 items passed, 578 s
   PASS  corners      14 of 14 items passed, 578 s
   PASS  macros       15 of 15 items passed, 1160 s
   PASS  rtl          7 of 7 items passed, 1352 s
   PASS  exceptions   3 of 3 items passed, 1435 s
   PASS  constrained  26 of 26 items passed, 1436 s
   PASS  sdc          31 of 31 items passed, 1437 s
   PASS  clocks       21 of 21 items passed, 1437 s
   PASS  power        4 of 4 items passed, 1643 s
   PASS  gatesim      24 of 24 items passed, 1667 s
   PASS  drc          3 of 3 items passed, 1758 s
   PASS  routing      5 of 5 items passed, 1825 s
   PASS  mutants      2 of 2 items passed, 1856 s
   PASS  ir           2 of 2 items passed, 1887 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm_fast: 30 passed; not applicable: frozen, antenna, levels, faults
