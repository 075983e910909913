.. ============================================================================
.. signoff_r24.rst : whole sign-offs of release 1.3.3 at both grades, --record
.. ============================================================================

========================================================================
Runs signoff_r24 and signoff_r25: release 1.3.3 at both grades, --record
========================================================================

1 Runs
======

The working build held the layout of run layout_r46, a new run of the flow
on release 1.3.3's RTL (files of commit 9d67a15). Both configurations were
run on that one layout, one after the other::

   signoff run signoff/ssbm_fast.toml --record -j 11 --out build/so/r24    (signoff_r24, 48 min)
   signoff run signoff/ssbm.toml --record -j 12 --out build/so/r25         (signoff_r25, 40 min)

The RTL, constraints, layout, design files and benches that the runs read
are those of commit 9d67a15; later commits up to the release change tests,
the model and documents only. Each run ended in SIGNOFF PASS and wrote its
15 main figures to ``runs/signoff.csv``.

2 Sign-off at 1.65 GHz, signoff_r24
===================================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  bench        17 of 17 items passed, 134 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  crossings    11 of 11 items passed, 393 s
   PASS  lvs          7 of 7 items passed, 571 s
   PASS  parasitics   3 of 3 items passed, 808 s
   PASS  electrical   19 of 19 items passed, 808 s
   PASS  corners      14 of 14 items passed, 820 s
   PASS  slack        63 of 63 items passed, 822 s
   PASS  power        4 of 4 items passed, 2001 s
   PASS  exceptions   3 of 3 items passed, 2080 s
   PASS  constrained  26 of 26 items passed, 2083 s
   PASS  clocks       21 of 21 items passed, 2084 s
   PASS  sdc          31 of 31 items passed, 2084 s
   PASS  macros       15 of 15 items passed, 2259 s
   PASS  gatesim      24 of 24 items passed, 2570 s
   PASS  ir           2 of 2 items passed, 2587 s
   PASS  rtl          7 of 7 items passed, 2769 s
   PASS  drc          3 of 3 items passed, 2771 s
   PASS  routing      5 of 5 items passed, 2789 s
   PASS  mutants      2 of 2 items passed, 2892 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Sign-off at 1.475 GHz, signoff_r25
====================================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  bench        17 of 17 items passed, 103 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  crossings    11 of 11 items passed, 474 s
   PASS  lvs          7 of 7 items passed, 610 s
   PASS  electrical   19 of 19 items passed, 761 s
   PASS  parasitics   3 of 3 items passed, 764 s
   PASS  slack        63 of 63 items passed, 777 s
   PASS  corners      14 of 14 items passed, 777 s
   PASS  macros       15 of 15 items passed, 1447 s
   PASS  power        4 of 4 items passed, 1798 s
   PASS  exceptions   3 of 3 items passed, 1947 s
   PASS  constrained  26 of 26 items passed, 1948 s
   PASS  clocks       21 of 21 items passed, 1949 s
   PASS  sdc          31 of 31 items passed, 1949 s
   PASS  rtl          7 of 7 items passed, 2133 s
   PASS  drc          3 of 3 items passed, 2160 s
   PASS  ir           2 of 2 items passed, 2202 s
   PASS  gatesim      24 of 24 items passed, 2229 s
   PASS  mutants      2 of 2 items passed, 2229 s
   PASS  routing      5 of 5 items passed, 2363 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

4 Figures
=========

Table 1 gives the worst slack of each mode and corner, read from the setup
and hold reports of each run's timing folder, and the other main figures
from the runs' reports. Coverage comes from the runs' coverage items.

.. table:: Table 1. Figures of both runs

   ==========================================  =========================  =========================
   Figure                                      signoff_r25 (678 ps)       signoff_r24 (606 ps)
   ==========================================  =========================  =========================
   Setup SS, func / shift / capture            +90.7 / +91.5 / +90.7 ps   +18.7 / +19.5 / +18.7 ps
   Setup TT, func / shift / capture            +160.1 / +240.0 / +160.1   +88.1 / +168.0 / +88.1
   Setup FF, func / shift / capture            +181.2 / +318.3 / +181.2   +109.2 / +246.3 / +109.2
   Hold SS, func / shift / capture             +19.3 / +11.3 / +19.3 ps   +19.3 / +11.3 / +19.3 ps
   Hold TT / FF, every mode                    +10.6 / +6.5 ps            +10.6 / +6.5 ps
   Static IR drop, VDD / VSS                   1.20% / 1.81%              1.32% / 1.97%
   Power, workload (TT)                        112.10 mW over 77.9 us     117.17 mW over 89.0 us
   Workload energy                             8.73 uJ                    10.43 uJ
   Line / branch coverage                      96.1% / 94.7%              96.1% / 94.7%
   Mutants caught, all / control               27 of 30, 17 of 20         27 of 30, 17 of 20
   Synthesized cells (sign-off count)          109,605                    109,605
   Placed cells, cell area                     128,472, 21,096 um2        128,472, 21,096 um2
   ==========================================  =========================  =========================

Coverage fell from 98.4% and 97.5% to 96.1% and 94.7%. The bench runs of
the design files never add a profile on a moved origin nor end a burst
during a long slot search, so the aligned add's states and the search's
restart are among the lines and branches not covered (beam_tracker.sv
lines 1245 to 1250 first in the list). The extra cases walk_origin_steady,
walk_origin_alternate and search_displace run them, outside the coverage
figure.

5 Mutants
=========

Both runs drew the same mutants. Six survived the top-level bench.

.. table:: Table 2. Survivors of both draws

   =====  =======  =================================================  ===============================
   Draw   Number   Change                                             Caught by
   =====  =======  =================================================  ===============================
   all    20       lane_sdf_stage.sv:101, stage 1 rd_en stuck at 1    make mutant-tests (sdf_rd_en)
   all    23       report_isqrt.sv:51, step[2] inverted               proved equivalent on its module
   all    25       ingress_parser.sv:247, cp_hdr[4] stuck at 1        make mutant-tests (parser_port)
   ctrl   96       beam_tracker.sv:1429, aligned word count bit 1     make mutant-tests (aligned_word)
   ctrl   98       beam_tracker.sv:548, signal_seen[11] stuck at 0    make mutant-tests
                                                                      (origin_step_cell11)
   ctrl   102      lane_phase_b.sv:735, bc >= 77 stuck at 1 (sss_en)  make mutant-tests (sss_en)
   =====  =======  =================================================  ===============================

The two tracker survivors are new with this RTL. Case origin_tail_cell11
and the checks origin_step_cell11 and aligned_word were added for them, and
each check was seen to catch its mutant (origin_tail_cell11 with 8 errors,
walk_origin_alternate with 10).

6 Notes of the runs
===================

The runs' notes are those of release 1.3.2's runs: the macros' power and
timing views are typical only, so power, IR drop and paths that touch the
macros are estimates; activity comes from a run without cell delays; one
set of RC rules serves both corners; asap7 has no LVS deck, so the GDS was
traced to the cells' pins; the RTL comparison holds scan_en at 0 and rests
1,569 of 88,840 compare points on 20,000 random cycles; no run toggles
clk_shift.
