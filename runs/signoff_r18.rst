.. ============================================================================
.. signoff_r18.rst : whole sign-offs of release 1.3.1 at both grades, --record
.. ============================================================================

========================================================================
Runs signoff_r18 and signoff_r19: release 1.3.1 at both grades, --record
========================================================================

1 Runs
======

The working build held the layout of run layout_r44, a new run of the flow
on release 1.3.1's RTL (files of commit 58afc52). Both configurations were
run on that one layout, one after the other::

   signoff run signoff/ssbm_fast.toml --record -j 6 --out build/so/r18    (signoff_r18, 88 min)
   signoff run signoff/ssbm.toml --record -j 14 --out build/so/r19        (signoff_r19, 38 min)

signoff_r18 started at commit ce95bdd and signoff_r19 at commit 7f17d11;
the files that the runs read (RTL, constraints, layout, design files and
benches) are the same at both. signoff_r18 shared the machine with the
equivalence proofs of ``make equiv-miss`` and ``make equiv-layout-miss``,
which is why it took longer than release 1.3's runs. Each ended in SIGNOFF
PASS and wrote its 15 main figures to ``runs/signoff.csv``.

2 Sign-off at 1.65 GHz, signoff_r18
===================================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  crossings    11 of 11 items passed, 416 s
   PASS  bench        17 of 17 items passed, 445 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  coverage     3 of 3 items passed, 702 s
   PASS  parasitics   3 of 3 items passed, 1048 s
   PASS  electrical   19 of 19 items passed, 1049 s
   PASS  slack        63 of 63 items passed, 1058 s
   PASS  corners      14 of 14 items passed, 1058 s
   PASS  power        4 of 4 items passed, 1556 s
   PASS  macros       15 of 15 items passed, 1643 s
   PASS  rtl          7 of 7 items passed, 1873 s
   PASS  ir           2 of 2 items passed, 2069 s
   PASS  routing      5 of 5 items passed, 2993 s
   PASS  exceptions   3 of 3 items passed, 3910 s
   PASS  constrained  26 of 26 items passed, 3911 s
   PASS  clocks       21 of 21 items passed, 3912 s
   PASS  sdc          31 of 31 items passed, 3912 s
   PASS  gatesim      24 of 24 items passed, 4849 s
   PASS  drc          3 of 3 items passed, 4984 s
   PASS  mutants      2 of 2 items passed, 5290 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Sign-off at 1.475 GHz, signoff_r19
====================================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  bench        17 of 17 items passed, 95 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  crossings    11 of 11 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 616 s
   PASS  electrical   19 of 19 items passed, 751 s
   PASS  parasitics   3 of 3 items passed, 759 s
   PASS  corners      14 of 14 items passed, 764 s
   PASS  slack        63 of 63 items passed, 766 s
   PASS  macros       15 of 15 items passed, 935 s
   PASS  rtl          7 of 7 items passed, 1638 s
   PASS  power        4 of 4 items passed, 1851 s
   PASS  exceptions   3 of 3 items passed, 2100 s
   PASS  constrained  26 of 26 items passed, 2102 s
   PASS  clocks       21 of 21 items passed, 2102 s
   PASS  sdc          31 of 31 items passed, 2102 s
   PASS  drc          3 of 3 items passed, 2157 s
   PASS  ir           2 of 2 items passed, 2175 s
   PASS  mutants      2 of 2 items passed, 2188 s
   PASS  gatesim      24 of 24 items passed, 2238 s
   PASS  routing      5 of 5 items passed, 2248 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

4 Figures
=========

Table 1 gives the worst slack of each mode and corner, read from the
setup and hold reports of each run's timing folder, and the other main
figures. Coverage was printed by ``signoff run CONFIG --only coverage -v``
in runs of its own on the same files, cov (``signoff/ssbm.toml``, out
build/so/cov) and cov_fast (``signoff/ssbm_fast.toml``), because the whole
runs do not print it. Both passed.

.. table:: Table 1. Figures of both runs

   ==========================================  =========================  =========================
   Figure                                      signoff_r19, 678 ps        signoff_r18, 606 ps
   ==========================================  =========================  =========================
   Setup SS, func / shift / capture            +88.3 / +102.8 / +88.3 ps  +16.3 / +30.8 / +16.3 ps
   Setup TT, func / shift / capture            +163.7 / +252.3 / +163.7   +91.7 / +180.3 / +91.7
   Setup FF, func / shift / capture            +179.8 / +332.0 / +179.8   +107.8 / +260.0 / +107.8
   Hold SS / TT / FF, every mode               +9.9 / +11.8 / +6.4 ps     +9.9 / +11.8 / +6.4 ps
   Power, workload at TT                       106.0 mW                   113.2 mW
   Static drop, VDD / VSS                      1.20% / 1.78%              1.31% / 1.95%
   Coverage, lines / branches                  98.31% / 97.52%            98.26% / 97.52%
   Mutants, all / control                      27 of 30 / 17 of 20        27 of 30 / 17 of 20
   Cells, synthesis / routed                   109,010 / 125,802          109,010 / 125,802
   Wire length                                 913,258 um                 913,258 um
   ==========================================  =========================  =========================

At 606 ps the worst setup path runs inside the forward transform's third
twiddle multiplier (``u_fft.u_twiddle3``, +16.3 ps at SS), the worst in
shift mode from the scan_en port into the core OCC's synchronizer
(+30.8 ps), and hold is worst at FF inside the same multiplier (+6.4 ps).

The survivors of the mutant draws at 606 ps are numbers 20 (lane_sdf_stage
rd_en stuck at 1), 23 (report_isqrt step[2] inverted) and 25 (parser
cp_hdr bit 0 stuck at 1) of the draw over all modules, and 95 (tracker
origin bit 4 after an N_ID change), 97 (tracker signal_seen[9] as the
step's condition) and 101 (lane_phase_b sss_en) of the control draw. The
verification document, section 5.1, gives the check that catches each, or
the proof that it is equivalent. The draws at 678 ps gave the same counts and the same six survivors.

5 Notes and what was not judged
===============================

The runs' notes: paths that touch the macros are estimates on their
typical views; the macros' power is what their Liberty states, so power
and drop are estimates; one set of RC rules serves both corners; the DRC
deck ran on 119 of the die's 594 windows; the RTL match rests on 20,000
random cycles for 1,557 of 88,237 compare points at 606 ps; no run toggles
clk_shift, so no period was compared at it; the crossings check judges
structure only; scan inputs are taken as 0 in timing, so paths along the
scan chains are not searched. The project's own checks were run on the
same layout from the working build (``runs/layout_r44.rst``), and every
one passed except the two equivalence proofs, which ended undecided as
listed (1,615 and 1,743 registers without a partner).
