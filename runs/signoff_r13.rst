.. ============================================================================
.. signoff_r13.rst : whole sign-off of release 1.2.1 with --record
.. ============================================================================

===============================================================
Run signoff_r13: whole sign-off of release 1.2.1 with --record
===============================================================

1 Run
=====

The working build of commit 47c09fe, whose layout stage had run the clock
change of run eco_r1 (stubs on three gates' clock wires), ran::

   make signoff THREADS=12 SIGNOFF_FLAGS=--record

Every make step passed (23 passed, 0 failed): synthesis, the cell count,
both equivalence proofs (the routed one on release 1.2.1's netlist), the
layout with the change and its views, every unit check, the sign-off, and
the project's checks on release 1.2.1's files (floorplan and scan check,
clock check 24 passed and 0 failed, hold census, macro path report, scan
shift of all 80 chains, four-state reset, threshold share). The steps whose
inputs had not changed since run signoff_r12 were taken from their stamps.

2 Sign-off
==========

The sign-off of ``signoff/ssbm_eco.toml`` took 33 minutes and wrote its
15 main figures to ``runs/signoff.csv`` under ``ssbm_eco``::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  bench        17 of 17 items passed, 119 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  frozen       24 of 24 items passed, 438 s
   PASS  crossings    11 of 11 items passed, 550 s
   PASS  electrical   19 of 19 items passed, 559 s
   PASS  parasitics   3 of 3 items passed, 559 s
   PASS  slack        63 of 63 items passed, 571 s
   PASS  corners      14 of 14 items passed, 571 s
   PASS  lvs          7 of 7 items passed, 672 s
   PASS  macros       15 of 15 items passed, 710 s
   PASS  rtl          7 of 7 items passed, 1189 s
   PASS  power        4 of 4 items passed, 1516 s
   PASS  exceptions   3 of 3 items passed, 1645 s
   PASS  constrained  26 of 26 items passed, 1647 s
   PASS  clocks       21 of 21 items passed, 1647 s
   PASS  sdc          31 of 31 items passed, 1648 s
   PASS  ir           2 of 2 items passed, 1761 s
   PASS  gatesim      24 of 24 items passed, 1773 s
   PASS  routing      5 of 5 items passed, 1870 s
   PASS  drc          3 of 3 items passed, 1892 s
   PASS  mutants      2 of 2 items passed, 1965 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline,
placement, logic or base layers, and none on any metal or via layer but M6
and M7 (cells added, removed, moved and resized 0, nets routed again 3).
The electrical check passed with the worst slew at SS on the RE buffer's
read gate output, 314.2 ps against 320 ps. Setup at SS is +33.2 ps and
hold at FF +4.0 ps (a shift-mode input path), power 117.1 mW and static
drop 1.86%. The run's own notes say that paths touching the macros, their
power and the drop are estimates on typical-only views, that one set of
RC rules serves both corners, and that glitch power is left out.
