.. ============================================================================
.. signoff_r10.rst : whole sign-off of layout_r37 with --record
.. ============================================================================

=====================================================
Run signoff_r10: whole sign-off of layout_r37, record
=====================================================

1 Run
=====

The layout of run layout_r37 (commit 6530954), built by ``make`` at a
fixed eight threads of the layout, was judged by ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` in the working build (commit 6530954; the commits
after it up to 7642dbb change only documents), so the
stages whose inputs had not changed were not run again. The whole
sign-off took 92 minutes and wrote ``runs/signoff.csv``.

It ended in SIGNOFF FAIL on one item: the feed points committed in
``signoff/ssbm_power.toml`` were those of release 1.1's outline, and the
layout's bump step writes a column more for the wider core of release 1.2
(``rebuilt``: "signoff/ssbm_power.toml: differs from
build/layout/reports/asap7/ssbm/base/power_sources.toml"). Every other
check passed, ir among them, but on the old feed points. The file was
regenerated (commit eaf4da0), and the two checks that read it were run
again with the record flag, which renews their figures::

   signoff run signoff/ssbm.toml --only rebuilt,ir --record -j 12 --out build/signoff/fix

Both passed: ``rebuilt`` 1 of 1, and ``ir`` 2 of 2 with a static drop of
1.86% (13.0 mV) on the 165 VDD and 165 VSS feed points, against 2.01% on
the old ones. The drop is no recorded figure, so the rerun's ``record``
found nothing to write and ended in an error ("the checks that ran gave no
figure"), and ``runs/signoff.csv`` is that of the whole run.

2 Verdict
=========

Summary lines of the whole run (seconds from the start)::

   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      0 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 110 s
   PASS  placement    4 of 4 items passed, 127 s
   PASS  structure    7 of 7 items passed, 152 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  bench        17 of 17 items passed, 157 s
   PASS  grid         7 of 7 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  crossings    11 of 11 items passed, 793 s
   PASS  lvs          7 of 7 items passed, 1106 s
   PASS  electrical   19 of 19 items passed, 1414 s
   PASS  parasitics   3 of 3 items passed, 1422 s
   PASS  slack        63 of 63 items passed, 1443 s
   PASS  corners      14 of 14 items passed, 1443 s
   PASS  macros       15 of 15 items passed, 2580 s
   PASS  power        4 of 4 items passed, 3515 s
   PASS  exceptions   3 of 3 items passed, 4298 s
   PASS  constrained  26 of 26 items passed, 4302 s
   PASS  clocks       21 of 21 items passed, 4303 s
   PASS  sdc          31 of 31 items passed, 4304 s
   PASS  ir           2 of 2 items passed, 4696 s
   PASS  rtl          7 of 7 items passed, 5052 s
   PASS  drc          3 of 3 items passed, 5259 s
   PASS  gatesim      24 of 24 items passed, 5269 s
   PASS  mutants      2 of 2 items passed, 5357 s
   PASS  routing      5 of 5 items passed, 5516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The make steps gave 20 passed and 2 failed: ``full-signoff`` (the item
above) and ``clock-check``, whose gated-macro item fails at FF in every
core mode (run layout_r30, section 2). Every other step passed, the new
checks of release 1.2 among them (unit-lane-idle, unit-wrapper,
macro-edges, capture-pulses, hold-census).

3 Figures
=========

Table 1 gives the main figures against release 1.1 (run signoff_r8).

.. table:: Table 1. Main figures

   ===============================  ============  ============
   Figure                           signoff_r8    signoff_r10
   ===============================  ============  ============
   Power, workload (mW)             161.95        117.12
   of which macros                  102.42        56.35
   of which registers               31.51         31.31
   of which clock tree              18.89         20.98
   of which combinational logic     9.13          8.48
   Setup, func at SS (ps)           +30.1         +33.2
   Hold, worst mode at FF (ps)      +7.0          +2.8
   Cells, synthesized               105,818       107,258
   Cells, routed                    123,386       122,115
   Die area (um2)                   55,844.2      56,083.6
   Clock skew, port skew (ps)       47, 29        50, 26
   Static IR drop                   2.22%         1.86%
   Coverage, lines and branches     98.4, 97.6%   98.4, 97.6%
   Mutants, all and control         26/30, 19/20  26/30, 19/20
   ===============================  ============  ============

The macros fall by 46.1 mW, from the register files' gated clocks (the
six gated 128x64 files 17.6 mW and the gated 64x64 file 3.3 mW, against
9.6 mW for each free file). The clock tree rises by 2.1 mW, from the 14
gates and their branches. Hold at FF is the worst of every mode, a
register path, at 2.8 ps on the macros' typical views. The run's own notes
say that paths touching the macros, their power and the drop are
estimates, that one set of RC rules serves both corners, and that glitch
power is left out.
