.. ============================================================================
.. signoff_r21.rst : whole sign-offs of release 1.3.2 at both grades, --record
.. ============================================================================

========================================================================
Runs signoff_r21 and signoff_r22: release 1.3.2 at both grades, --record
========================================================================

1 Runs
======

The working build held the layout of run layout_r45, a new run of the flow
on release 1.3.2's RTL (files of commit f40e1e0). Both configurations were
run on that one layout, one after the other, at 14 jobs each::

   signoff run signoff/ssbm_fast.toml --record -j 14 --out build/so/r21    (signoff_r21, 44 min)
   signoff run signoff/ssbm.toml --record -j 14 --out build/so/r22         (signoff_r22, 40 min)

Both started at commit ca3f561 or later; the files that the runs read (RTL,
constraints, layout, design files and benches) are the same at both. Each
ended in SIGNOFF PASS and wrote its 15 main figures to ``runs/signoff.csv``.

1.1 Power and its window
------------------------

The power figure is the mean over the bench's workload run. The runs of
release 1.3.2 are shorter than release 1.3.1's, because a walk no longer
waits for the slot search, so the same work is averaged over less time.
Table 1 gives both with the energy over each run, from the runs'
workload_ns and workload_energy_nj figures (release 1.3.1's from
signoff_r18 and signoff_r19).

.. table:: Table 1. Workload power and energy

   ==================  ====================  ====================
   Figure              Release 1.3.1         Release 1.3.2
   ==================  ====================  ====================
   678 ps, run length  91.6 us               77.9 us
   678 ps, power       105.95 mW             111.56 mW
   678 ps, energy      9.71 uJ               8.69 uJ
   606 ps, run length  94.2 us               89.0 us
   606 ps, power       113.18 mW             116.58 mW
   606 ps, energy      10.67 uJ              10.38 uJ
   ==================  ====================  ====================

2 Sign-off at 1.65 GHz, signoff_r21
===================================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  bench        17 of 17 items passed, 87 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  crossings    11 of 11 items passed, 400 s
   PASS  lvs          7 of 7 items passed, 597 s
   PASS  parasitics   3 of 3 items passed, 768 s
   PASS  electrical   19 of 19 items passed, 769 s
   PASS  corners      14 of 14 items passed, 781 s
   PASS  slack        63 of 63 items passed, 782 s
   PASS  macros       15 of 15 items passed, 1003 s
   PASS  power        4 of 4 items passed, 1813 s
   PASS  mutants      2 of 2 items passed, 2218 s
   PASS  drc          3 of 3 items passed, 2219 s
   PASS  ir           2 of 2 items passed, 2228 s
   PASS  exceptions   3 of 3 items passed, 2318 s
   PASS  constrained  26 of 26 items passed, 2319 s
   PASS  clocks       21 of 21 items passed, 2320 s
   PASS  sdc          31 of 31 items passed, 2320 s
   PASS  rtl          7 of 7 items passed, 2440 s
   PASS  gatesim      24 of 24 items passed, 2497 s
   PASS  routing      5 of 5 items passed, 2634 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Sign-off at 1.475 GHz, signoff_r22
====================================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  bench        17 of 17 items passed, 104 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 374 s
   PASS  crossings    11 of 11 items passed, 530 s
   PASS  lvs          7 of 7 items passed, 703 s
   PASS  electrical   19 of 19 items passed, 807 s
   PASS  parasitics   3 of 3 items passed, 812 s
   PASS  corners      14 of 14 items passed, 817 s
   PASS  slack        63 of 63 items passed, 820 s
   PASS  rtl          7 of 7 items passed, 1496 s
   PASS  power        4 of 4 items passed, 1575 s
   PASS  macros       15 of 15 items passed, 1871 s
   PASS  routing      5 of 5 items passed, 2066 s
   PASS  ir           2 of 2 items passed, 2179 s
   PASS  exceptions   3 of 3 items passed, 2186 s
   PASS  constrained  26 of 26 items passed, 2189 s
   PASS  clocks       21 of 21 items passed, 2190 s
   PASS  sdc          31 of 31 items passed, 2190 s
   PASS  drc          3 of 3 items passed, 2294 s
   PASS  mutants      2 of 2 items passed, 2299 s
   PASS  gatesim      24 of 24 items passed, 2430 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

4 Figures
=========

Table 2 gives the worst slack of each mode and corner, read from the
setup and hold reports of each run's timing folder, and the other main
figures. Coverage was printed by ``signoff run CONFIG --only coverage -v``
in runs of its own on the same files, cov (``signoff/ssbm.toml``, out
build/so/cov) and cov_fast (``signoff/ssbm_fast.toml``), because the whole
runs do not print it. Both passed.

.. table:: Table 2. Figures of both runs

   ==========================================  =========================  =========================
   Figure                                      signoff_r22, 678 ps        signoff_r21, 606 ps
   ==========================================  =========================  =========================
   Setup SS, func / shift / capture            +84.6 / +149.8 / +84.6 ps  +12.6 / +77.8 / +12.6 ps
   Setup TT, func / shift / capture            +160.4 / +305.0 / +160.4   +88.4 / +233.0 / +88.4
   Setup FF, func / shift / capture            +199.0 / +396.7 / +199.0   +127.0 / +324.7 / +127.0
   Hold SS / TT / FF, every mode               +18.4 / +10.7 / +7.0 ps    +18.4 / +10.7 / +7.0 ps
   Power, workload at TT                       111.6 mW                   116.6 mW
   Static drop, VDD / VSS                      1.20% / 1.81%              1.32% / 1.97%
   Coverage, lines / branches                  98.37% / 97.58%            98.37% / 97.53%
   Mutants, all / control                      27 of 30 / 17 of 20        27 of 30 / 17 of 20
   Cells, synthesis / routed                   110,331 / 126,799          110,331 / 126,799
   Wire length                                 910,355 um                 910,355 um
   ==========================================  =========================  =========================

At 606 ps the worst setup path runs from the read data of the
accumulator's third profile memory to a bin register
(``u_accum.g_bin[6]``, +12.6 ps at SS), so it rests on the macro's typical
view, and the next from rpt_tready to the report's data register (+13.0
ps). The worst in shift mode is inside the core OCC's wait counter (+77.8
ps), and hold is worst at FF from the forward transform's energy stage
into its stage 1 (+7.0 ps).

The survivors of the mutant draws are the same at both grades: numbers 20
(lane_sdf_stage rd_en stuck at 1), 23 (report_isqrt step[2] inverted) and
25 (parser cp_hdr bit 0 stuck at 1) of the draw over all modules, and 95
(tracker origin bit 4 after an N_ID change), 97 (tracker signal_seen[10]
as the step's condition) and 101 (lane_phase_b sss_en) of the control
draw. Number 97 fell on cell 9 in release 1.3.1's draw. The new case
origin_tail_cell10 catches it (``make mutant-tests``, verification
document, section 5.1); the others are answered as before.

5 Notes and what was not judged
===============================

The runs' notes: paths that touch the macros are estimates on their
typical views; the macros' power is what their Liberty states, so power
and drop are estimates; one set of RC rules serves both corners; the DRC
deck ran on 119 of the die's 594 windows; the RTL match rests on random
cycles for a sample of the compare points; no run toggles clk_shift, so no
period was compared at it; the crossings check judges structure only; scan
inputs are taken as 0 in timing, so paths along the scan chains are not
searched. The project's own checks were run on the same layout from the
working build (``runs/layout_r45.rst``): the floorplan check (after its
scan-trace fix), the clock check, the hold census, the macro paths and
the threshold share passed. The extra cases ran on the RTL (the 60 runs
before origin_tail_cell10 was added and its 4 runs after, all passing).
The scan shift, the four-state reset and the equivalence proofs were not
run on this layout before the release run, which runs them all.
