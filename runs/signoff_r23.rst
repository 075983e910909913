.. ============================================================================
.. signoff_r23.rst : release 1.3.2 from a clean checkout, --release
.. ============================================================================

==================================================================
Run signoff_r23: release 1.3.2 from a clean checkout, --release
==================================================================

1 Run
=====

A clean clone of commit 94ecea3, with an empty build folder and an empty
HOME, ran in one uninterrupted run (150 minutes)::

   HOME=/tmp/emptyhome132 make signoff THREADS=12 SIGNOFF_FLAGS=--release

Both configurations ended in SIGNOFF PASS with the release bars, the lock
item (3 of 3) and record 17 of 17: ``signoff/ssbm.toml`` (1.475
GHz) and ``signoff/ssbm_fast.toml`` (1.65 GHz), 30 passed each. Of the 28
make steps 26 passed. The two that failed are the equivalence proofs of the
synthesized and the routed netlist, which ended undecided (exit 2, 1,619
and 1,749 registers without a partner), the listed miss of README section
3. Every other own check passed: the clock check (27 of 27), the floorplan
and pin check, the hold census, the macro paths, the scan shift (86 of 86),
the four-state reset (13 of 13), the threshold share and the extra cases
(64 runs).

The synthesized netlist, the final and routed DEF, the routed netlist and
the abstract LEF are byte for byte those of the record runs' layout
(layout_r45), and the GDS is equal apart from its time stamps
(``scripts/gds_digest.py``, 19,664,648 records). layout_r45 was built with
the floorplan stage's gate at one point (commit f40e1e0); this run used the
gate of the release (half a point plus 0.1 point for its estimate), which
passed the same netlist and changed nothing in the layout. The figures of
both sign-offs equal those of signoff_r21 and signoff_r22.

2 Make steps
============

::

   PASS  synth              166 s
   PASS  unit-backend-miss    38 s
   PASS  unit-bins           15 s
   PASS  cells              177 s
   PASS  unit-ingress       136 s
   PASS  occ                165 s
   PASS  race-monitor        45 s
   PASS  race-monitor-released    43 s
   PASS  unit-lane          109 s
   PASS  unit-lane-idle      15 s
   PASS  unit-wrapper        28 s
   PASS  macro-edges         27 s
   PASS  layout             772 s
   PASS  mutant-tests       218 s
   PASS  mutant-bins         17 s
   PASS  capture-pulses     492 s
   FAIL  equiv             2258 s   build/signoff_steps/equiv.log
   FAIL  equiv-layout      2972 s   build/signoff_steps/equiv-layout.log
   PASS  full-signoff      3163 s
   PASS  full-signoff-fast  2921 s
   PASS  layout-check        32 s
   PASS  clock-check        220 s
   PASS  hold-census          1 s
   PASS  macro-paths         12 s
   PASS  scan-shift         138 s
   PASS  reset-x              2 s
   PASS  vt-share             1 s
   PASS  cases-extra         61 s
   26 passed, 2 failed, 0 skipped

3 Sign-off at 1.475 GHz
=======================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  bench        17 of 17 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  crossings    11 of 11 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 642 s
   PASS  electrical   19 of 19 items passed, 1112 s
   PASS  parasitics   3 of 3 items passed, 1122 s
   PASS  corners      14 of 14 items passed, 1138 s
   PASS  slack        63 of 63 items passed, 1140 s
   PASS  power        4 of 4 items passed, 1480 s
   PASS  macros       15 of 15 items passed, 1786 s
   PASS  ir           2 of 2 items passed, 2243 s
   PASS  rtl          7 of 7 items passed, 2287 s
   PASS  gatesim      24 of 24 items passed, 2730 s
   PASS  routing      5 of 5 items passed, 2869 s
   PASS  drc          3 of 3 items passed, 2925 s
   PASS  mutants      2 of 2 items passed, 3013 s
   PASS  exceptions   3 of 3 items passed, 3144 s
   PASS  constrained  26 of 26 items passed, 3145 s
   PASS  clocks       21 of 21 items passed, 3146 s
   PASS  sdc          31 of 31 items passed, 3146 s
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
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  bench        17 of 17 items passed, 115 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 315 s
   PASS  crossings    11 of 11 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 641 s
   PASS  electrical   19 of 19 items passed, 873 s
   PASS  parasitics   3 of 3 items passed, 873 s
   PASS  slack        63 of 63 items passed, 882 s
   PASS  corners      14 of 14 items passed, 882 s
   PASS  power        4 of 4 items passed, 1674 s
   PASS  rtl          7 of 7 items passed, 1693 s
   PASS  exceptions   3 of 3 items passed, 2163 s
   PASS  constrained  26 of 26 items passed, 2164 s
   PASS  clocks       21 of 21 items passed, 2164 s
   PASS  sdc          31 of 31 items passed, 2164 s
   PASS  macros       15 of 15 items passed, 2201 s
   PASS  ir           2 of 2 items passed, 2437 s
   PASS  gatesim      24 of 24 items passed, 2711 s
   PASS  drc          3 of 3 items passed, 2787 s
   PASS  mutants      2 of 2 items passed, 2892 s
   PASS  routing      5 of 5 items passed, 2904 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm_fast: 30 passed; not applicable: frozen, antenna, levels, faults
