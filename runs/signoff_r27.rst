.. ============================================================================
.. signoff_r27.rst : release 1.3.4 from a clean checkout, --release
.. ============================================================================

==================================================================
Run signoff_r27: release 1.3.4 from a clean checkout, --release
==================================================================

1 Run
=====

A clean clone of commit e3a9262, with an empty build folder and an empty
HOME, ran in one uninterrupted run (121 minutes)::

   HOME=/tmp/emptyhome134 make signoff THREADS=12 SIGNOFF_FLAGS=--release

Both configurations ended in SIGNOFF PASS with the release bars, the lock
item (3 of 3) and record 17 of 17: ``signoff/ssbm.toml`` (1.475 GHz) and
``signoff/ssbm_fast.toml`` (1.65 GHz), 30 passed each. Of the 27 make steps
25 passed. The two that failed are the equivalence proofs of the
synthesized and the routed netlist, which ended undecided (exit 2, 1,618
and 1,748 registers without a partner), the listed miss of README section
3.

This is the first release run with ``make unit-backend`` in place of
``make unit-backend-miss``. The five back-end unit benches, with the lock's
bin-word forms of tb_bin_scaler, tb_profile_pairs and tb_report, passed
(from the step's log)::

   PASS tb_profile_pairs: PASS profile pairs: 715 returns checked
   PASS tb_beam_pairs: PASS beam pairs: 3576 accesses checked
   PASS tb_bin_scaler: PASS bin scaler: 15360 bins checked
   PASS tb_report: PASS report: 480 beats checked over 4 walks
   PASS tb_backend_slots: PASS backend slots: owner change and displacement, 148987 cycles
   5 passed, 0 failed

``make mutant-bins`` is gone, so the run has one step fewer than
signoff_r26. ``make mutant-tests`` caught all nine of its mutants, the bin
scaler's among them with ``FAIL scaled 02000000 expected 06000000`` from
tb_bin_scaler. ``make unit-bins`` ran tb_profile_format alone. Every other
own check passed: the clock check (27 of 27), the floorplan and pin check,
the hold census, the macro paths, the scan shift (86 of 86), the four-state
reset (13 of 13), the threshold share and the extra cases (80 runs).

The RTL, constraints and layout scripts are those of release 1.3.3
(commit 7033d89). The floorplan, routed and final DEF and the routed
netlist are byte for byte those of signoff_r26 and so of layout_r46, and
the GDS digest (``scripts/gds_digest.py``, 19,795,111 records) is equal.
All 110 figures of each configuration's report equal signoff_r26's except
the RTL simulation time (setup +90.7 and +18.7 ps, hold +6.5 ps, power
112.1 and 117.2 mW, 109,605 synthesized and 128,472 placed cells).

2 Make steps
============

::

   PASS  synth              126 s
   PASS  unit-backend        27 s
   PASS  unit-bins            6 s
   PASS  cells              129 s
   PASS  unit-ingress        99 s
   PASS  occ                109 s
   PASS  race-monitor        35 s
   PASS  race-monitor-released    35 s
   PASS  unit-lane           75 s
   PASS  unit-lane-idle      13 s
   PASS  unit-wrapper        23 s
   PASS  macro-edges         22 s
   PASS  layout             558 s
   PASS  mutant-tests       225 s
   PASS  capture-pulses     387 s
   FAIL  equiv             1849 s   build/signoff_steps/equiv.log
   PASS  full-signoff      2396 s
   FAIL  equiv-layout      2858 s   build/signoff_steps/equiv-layout.log
   PASS  full-signoff-fast  2474 s
   PASS  layout-check        29 s
   PASS  clock-check        169 s
   PASS  hold-census          1 s
   PASS  macro-paths          6 s
   PASS  scan-shift          98 s
   PASS  reset-x              1 s
   PASS  vt-share             0 s
   PASS  cases-extra         81 s
   25 passed, 2 failed, 0 skipped

3 Sign-off at 1.475 GHz
=======================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  bench        17 of 17 items passed, 81 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  crossings    11 of 11 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 510 s
   PASS  electrical   19 of 19 items passed, 786 s
   PASS  parasitics   3 of 3 items passed, 790 s
   PASS  corners      14 of 14 items passed, 796 s
   PASS  slack        63 of 63 items passed, 797 s
   PASS  macros       15 of 15 items passed, 873 s
   PASS  power        4 of 4 items passed, 1387 s
   PASS  rtl          7 of 7 items passed, 1785 s
   PASS  exceptions   3 of 3 items passed, 2113 s
   PASS  constrained  26 of 26 items passed, 2114 s
   PASS  clocks       21 of 21 items passed, 2114 s
   PASS  sdc          31 of 31 items passed, 2115 s
   PASS  gatesim      24 of 24 items passed, 2163 s
   PASS  drc          3 of 3 items passed, 2226 s
   PASS  ir           2 of 2 items passed, 2293 s
   PASS  mutants      2 of 2 items passed, 2324 s
   PASS  routing      5 of 5 items passed, 2381 s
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
   PASS  size         2 of 2 items passed, 44 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  bench        17 of 17 items passed, 83 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  crossings    11 of 11 items passed, 333 s
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  parasitics   3 of 3 items passed, 961 s
   PASS  electrical   19 of 19 items passed, 962 s
   PASS  slack        63 of 63 items passed, 967 s
   PASS  corners      14 of 14 items passed, 967 s
   PASS  macros       15 of 15 items passed, 1046 s
   PASS  rtl          7 of 7 items passed, 1474 s
   PASS  power        4 of 4 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 2167 s
   PASS  routing      5 of 5 items passed, 2293 s
   PASS  gatesim      24 of 24 items passed, 2300 s
   PASS  ir           2 of 2 items passed, 2338 s
   PASS  mutants      2 of 2 items passed, 2358 s
   PASS  constrained  26 of 26 items passed, 2458 s
   PASS  exceptions   3 of 3 items passed, 2458 s
   PASS  sdc          31 of 31 items passed, 2458 s
   PASS  clocks       21 of 21 items passed, 2459 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm_fast: 30 passed; not applicable: frozen, antenna, levels, faults
