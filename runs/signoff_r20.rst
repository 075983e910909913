.. ============================================================================
.. signoff_r20.rst : release 1.3.1 from a clean checkout, --release
.. ============================================================================

==================================================================
Run signoff_r20: release 1.3.1 from a clean checkout, --release
==================================================================

1 Run
=====

A clean clone of commit 886752d, with an empty build folder and an empty
HOME, ran in one uninterrupted run (129 minutes)::

   HOME=/tmp/emptyhome131 make signoff THREADS=12 SIGNOFF_FLAGS=--release

Both configurations ended in SIGNOFF PASS with the release bars and record
17 of 17: ``signoff/ssbm.toml`` (1.475 GHz) and ``signoff/ssbm_fast.toml``
(1.65 GHz), 29 passed each. The clone stood where no lock folder lies beside
it, so the lock item of both runs was not applicable. The lock was then
compared by ``signoff run CONFIG --only lock`` in the clone with the lock
in place, and passed at both grades (3 of 3 items each). Of the 28 make
steps 26 passed. The two that failed are the equivalence proofs of the
synthesized and the routed netlist, which ended undecided (exit 2), the
listed miss of README section 3. Every other own check passed: the clock
check, the floorplan and pin check, the hold census, the macro paths, the
scan shift, the four-state reset, the threshold share and the extra cases.

The synthesized netlist, the final DEF and the routed netlist are byte for
byte those of the record runs' layout (layout_r44), and the GDS is equal
apart from its time stamps (``scripts/gds_digest.py``, 19,632,687
records).

A first release run of commit 3034655 was stopped during its second stage,
before any sign-off ran, when its tb/mutants/run.sh and README were found
to differ from the locked files. Commit 886752d restores them.

2 Make steps
============

::

   PASS  synth               95 s
   PASS  unit-backend-miss    37 s
   PASS  unit-bins           13 s
   PASS  cells              150 s
   PASS  unit-ingress       111 s
   PASS  occ                119 s
   PASS  race-monitor        41 s
   PASS  race-monitor-released    35 s
   PASS  unit-lane           81 s
   PASS  unit-lane-idle      15 s
   PASS  unit-wrapper        24 s
   PASS  macro-edges         28 s
   PASS  layout             647 s
   PASS  mutant-tests       168 s
   PASS  mutant-bins         11 s
   PASS  capture-pulses     417 s
   FAIL  equiv             1874 s   build/signoff_steps/equiv.log
   FAIL  equiv-layout      2910 s   build/signoff_steps/equiv-layout.log
   PASS  full-signoff      3035 s
   PASS  full-signoff-fast  2411 s
   PASS  layout-check        28 s
   PASS  clock-check        156 s
   PASS  hold-census          1 s
   PASS  macro-paths          8 s
   PASS  scan-shift         106 s
   PASS  reset-x              2 s
   PASS  vt-share             1 s
   PASS  cases-extra         54 s
   26 passed, 2 failed, 0 skipped

3 Sign-off at 1.475 GHz
=======================

::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  bench        17 of 17 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  crossings    11 of 11 items passed, 401 s
   PASS  lvs          7 of 7 items passed, 582 s
   PASS  electrical   19 of 19 items passed, 915 s
   PASS  parasitics   3 of 3 items passed, 917 s
   PASS  corners      14 of 14 items passed, 930 s
   PASS  slack        63 of 63 items passed, 932 s
   PASS  power        4 of 4 items passed, 1789 s
   PASS  ir           2 of 2 items passed, 2098 s
   PASS  macros       15 of 15 items passed, 2292 s
   PASS  rtl          7 of 7 items passed, 2392 s
   PASS  gatesim      24 of 24 items passed, 2448 s
   PASS  drc          3 of 3 items passed, 2493 s
   PASS  mutants      2 of 2 items passed, 2587 s
   PASS  routing      5 of 5 items passed, 2669 s
   PASS  exceptions   3 of 3 items passed, 3017 s
   PASS  constrained  26 of 26 items passed, 3018 s
   PASS  clocks       21 of 21 items passed, 3019 s
   PASS  sdc          31 of 31 items passed, 3019 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm: 29 passed; not applicable: lock, frozen, antenna, levels, faults

4 Sign-off at 1.65 GHz
======================

::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  crossings    11 of 11 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 471 s
   PASS  electrical   19 of 19 items passed, 610 s
   PASS  parasitics   3 of 3 items passed, 614 s
   PASS  slack        63 of 63 items passed, 620 s
   PASS  corners      14 of 14 items passed, 620 s
   PASS  macros       15 of 15 items passed, 821 s
   PASS  power        4 of 4 items passed, 1139 s
   PASS  ir           2 of 2 items passed, 1557 s
   PASS  exceptions   3 of 3 items passed, 1754 s
   PASS  constrained  26 of 26 items passed, 1754 s
   PASS  sdc          31 of 31 items passed, 1754 s
   PASS  clocks       21 of 21 items passed, 1754 s
   PASS  rtl          7 of 7 items passed, 1889 s
   PASS  drc          3 of 3 items passed, 2230 s
   PASS  routing      5 of 5 items passed, 2329 s
   PASS  mutants      2 of 2 items passed, 2350 s
   PASS  gatesim      24 of 24 items passed, 2398 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm_fast: 29 passed; not applicable: lock, frozen, antenna, levels, faults
