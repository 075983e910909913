.. ============================================================================
.. signoff_r28.rst : release 1.3.5 from a clean checkout, --release
.. ============================================================================

==================================================================
Run signoff_r28: release 1.3.5 from a clean checkout, --release
==================================================================

1 Run
=====

A clean clone of commit ea5015d, with an empty build folder and an empty
HOME, ran in one uninterrupted run (157 minutes)::

   HOME=/tmp/emptyhome135 make signoff THREADS=12 SIGNOFF_FLAGS=--release

Both configurations ended in SIGNOFF PASS with the release bars, the lock
item (3 of 3) and record 17 of 17: ``signoff/ssbm.toml`` (1.475 GHz) and
``signoff/ssbm_fast.toml`` (1.65 GHz), 30 passed each. Of the 27 make steps
25 passed. The two that failed are the equivalence proofs of the
synthesized and the routed netlist, which ended undecided (exit 2, 1,618
and 1,748 registers without a partner), the listed miss of README section
3.

This is the first release run with the case reset_read and the mutant
check sss_issue_reset (verification document, section 13). The extra cases
passed 84 of 84 runs, reset_read among them (from the step's log)::

   PASS  reset_read         678 ps  two-state     3.3 s  BENCH PASS, 1 of 10 core resets at an SSS read issue
   PASS  reset_read         678 ps  four-state    1.7 s  BENCH PASS, 1 of 10 core resets at an SSS read issue
   PASS  reset_read         606 ps  two-state     4.6 s  BENCH PASS, 1 of 10 core resets at an SSS read issue
   PASS  reset_read         606 ps  four-state    1.4 s  BENCH PASS, 2 of 10 core resets at an SSS read issue
   cases-extra: 84 passed, 0 failed

``make mutant-tests`` caught all ten of its mutants, the new one with::

   PASS sss_issue_reset: caught, exit 1, BENCH FAIL: 2 errors, first: walk 20: no beam in slot 0 (carrier 0 cell 0 SSB 10 N_ID 137)

Every other own check passed: the five back-end unit benches, the clock
check (27 of 27), the floorplan and pin check (19 of 19), the hold census,
the macro paths, the scan shift (86 of 86), the four-state reset (13 of 13)
and the threshold share.

The RTL, constraints and layout scripts are those of release 1.3.3
(commit 7033d89). The builds of signoff_r26 and signoff_r27 were no longer
on the machine, so the layout was not compared byte for byte with theirs.
The GDS has 19,795,111 records, as theirs had, and its digest without time
stamps (``scripts/gds_digest.py``) is
a3c0d439c1ecab31872f98c61de188bea4a7d3a3. The report figures equal
layout_r46's in README Table 1: setup at SS +90.7 and +18.7 ps, hold +6.5
ps at FF, power 112.1 and 117.2 mW, static IR drop 1.81% and 1.97%,
coverage 96.1% of lines and 94.7% of branches, mutants 27 of 30 and 17 of
20 at both grades, 109,605 synthesized and 128,472 placed cells.

The run took 36 minutes longer than signoff_r27 (121 minutes). The two
sign-off runs took 54 and 52 minutes against 40 and 41, and the proofs 39
and 52 minutes against 31 and 48, with the same steps side by side and
the same thread count. No other job of the project ran beside it, and the
cause of the longer times was not looked into.

2 Make steps
============

::

   PASS  synth              156 s
   PASS  unit-backend        37 s
   PASS  unit-bins            8 s
   PASS  cells              176 s
   PASS  unit-ingress       140 s
   PASS  occ                148 s
   PASS  race-monitor        45 s
   PASS  race-monitor-released    38 s
   PASS  unit-lane           97 s
   PASS  unit-lane-idle      17 s
   PASS  unit-wrapper        31 s
   PASS  macro-edges         29 s
   PASS  layout             746 s
   PASS  mutant-tests       303 s
   PASS  capture-pulses     482 s
   FAIL  equiv             2369 s   build/signoff_steps/equiv.log
   FAIL  equiv-layout      3113 s   build/signoff_steps/equiv-layout.log
   PASS  full-signoff      3211 s
   PASS  full-signoff-fast  3105 s
   PASS  layout-check        41 s
   PASS  clock-check        251 s
   PASS  hold-census          1 s
   PASS  macro-paths         13 s
   PASS  scan-shift         129 s
   PASS  reset-x              1 s
   PASS  vt-share             1 s
   PASS  cases-extra        114 s
   25 passed, 2 failed, 0 skipped

3 Sign-off at 1.475 GHz
=======================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  bench        17 of 17 items passed, 96 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  crossings    11 of 11 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  electrical   19 of 19 items passed, 923 s
   PASS  parasitics   3 of 3 items passed, 929 s
   PASS  corners      14 of 14 items passed, 936 s
   PASS  slack        63 of 63 items passed, 938 s
   PASS  macros       15 of 15 items passed, 1349 s
   PASS  power        4 of 4 items passed, 1993 s
   PASS  rtl          7 of 7 items passed, 2581 s
   PASS  ir           2 of 2 items passed, 2614 s
   PASS  drc          3 of 3 items passed, 2753 s
   PASS  gatesim      24 of 24 items passed, 2801 s
   PASS  mutants      2 of 2 items passed, 2855 s
   PASS  routing      5 of 5 items passed, 2903 s
   PASS  exceptions   3 of 3 items passed, 3192 s
   PASS  clocks       21 of 21 items passed, 3194 s
   PASS  constrained  26 of 26 items passed, 3194 s
   PASS  sdc          31 of 31 items passed, 3194 s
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
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  bench        17 of 17 items passed, 108 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  crossings    11 of 11 items passed, 434 s
   PASS  lvs          7 of 7 items passed, 615 s
   PASS  electrical   19 of 19 items passed, 822 s
   PASS  parasitics   3 of 3 items passed, 826 s
   PASS  slack        63 of 63 items passed, 838 s
   PASS  corners      14 of 14 items passed, 838 s
   PASS  power        4 of 4 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1847 s
   PASS  macros       15 of 15 items passed, 2020 s
   PASS  rtl          7 of 7 items passed, 2703 s
   PASS  exceptions   3 of 3 items passed, 2737 s
   PASS  constrained  26 of 26 items passed, 2739 s
   PASS  clocks       21 of 21 items passed, 2739 s
   PASS  sdc          31 of 31 items passed, 2739 s
   PASS  gatesim      24 of 24 items passed, 2835 s
   PASS  drc          3 of 3 items passed, 2966 s
   PASS  mutants      2 of 2 items passed, 3056 s
   PASS  routing      5 of 5 items passed, 3087 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm_fast: 30 passed; not applicable: frozen, antenna, levels, faults
