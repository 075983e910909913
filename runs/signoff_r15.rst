.. ============================================================================
.. signoff_r15.rst : whole sign-offs of release 1.3 at both grades, --record
.. ============================================================================

======================================================================
Runs signoff_r15 and signoff_r16: release 1.3 at both grades, --record
======================================================================

1 Runs
======

The working build of commit f7b27d4 held the layout of run layout_r43:
layout_r42's routed database (commit ab24be0) with the ECO stage of
f7b27d4, which buffered scan_en and six scan inputs again, took one BUFx2
into two SRAM data pins to BUFx3 and kept it SLVT. The stage ran at eight
layout threads, and its report equals the one of a run at six threads.
Both configurations were then run on that one layout, each alone::

   signoff run signoff/ssbm_fast.toml -j 10 --record    (signoff_r15, 43 min)
   signoff run signoff/ssbm.toml -j 10 --record         (signoff_r16, 37 min)

Each ended in SIGNOFF PASS and wrote its 15 main figures to
``runs/signoff.csv`` (``ssbm_fast`` and ``ssbm``). The rows of release
1.2.1's own configuration were taken out of that file with it; they stay
at commit fbe0a21.

A first sign-off of the 1.65 GHz configuration on layout_r42 itself, before
the ECO change, failed electrical alone: one BUFx2 (``rebuffer11227``) at
324.8 ps of slew against 320 ps at SS in every mode, and scan_en meeting a
synchronizer flop with no buffer (port_buffers). Its other 28 checks
passed, setup at SS +8.8 ps. Its figures were overwritten by signoff_r15.

2 Sign-off at 1.65 GHz, signoff_r15
===================================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  bench        17 of 17 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  crossings    11 of 11 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  parasitics   3 of 3 items passed, 719 s
   PASS  electrical   19 of 19 items passed, 719 s
   PASS  slack        63 of 63 items passed, 727 s
   PASS  corners      14 of 14 items passed, 727 s
   PASS  macros       15 of 15 items passed, 779 s
   PASS  power        4 of 4 items passed, 1228 s
   PASS  rtl          7 of 7 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1680 s
   PASS  exceptions   3 of 3 items passed, 1962 s
   PASS  constrained  26 of 26 items passed, 1964 s
   PASS  clocks       21 of 21 items passed, 1964 s
   PASS  sdc          31 of 31 items passed, 1965 s
   PASS  drc          3 of 3 items passed, 2457 s
   PASS  routing      5 of 5 items passed, 2467 s
   PASS  gatesim      24 of 24 items passed, 2483 s
   PASS  mutants      2 of 2 items passed, 2580 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Sign-off at 1.475 GHz, signoff_r16
====================================

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        17 of 17 items passed, 73 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  crossings    11 of 11 items passed, 363 s
   PASS  lvs          7 of 7 items passed, 514 s
   PASS  macros       15 of 15 items passed, 664 s
   PASS  electrical   19 of 19 items passed, 681 s
   PASS  parasitics   3 of 3 items passed, 683 s
   PASS  slack        63 of 63 items passed, 688 s
   PASS  corners      14 of 14 items passed, 688 s
   PASS  power        4 of 4 items passed, 1260 s
   PASS  exceptions   3 of 3 items passed, 1481 s
   PASS  constrained  26 of 26 items passed, 1482 s
   PASS  clocks       21 of 21 items passed, 1483 s
   PASS  sdc          31 of 31 items passed, 1483 s
   PASS  rtl          7 of 7 items passed, 1884 s
   PASS  gatesim      24 of 24 items passed, 1906 s
   PASS  ir           2 of 2 items passed, 1947 s
   PASS  routing      5 of 5 items passed, 1987 s
   PASS  drc          3 of 3 items passed, 2109 s
   PASS  mutants      2 of 2 items passed, 2214 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

4 Figures
=========

Table 1 gives the worst slack of each check by mode and corner, and the
other main figures. Both runs time the same files; they differ in the
period, the SDCs and the design file, whose workload is five cells a
carrier-port at 678 ps and six at 606 ps.

.. table:: Table 1. Figures of both runs

   ==========================================  =========================  =========================
   Figure                                      signoff_r16, 678 ps        signoff_r15, 606 ps
   ==========================================  =========================  =========================
   Setup SS, func / shift / capture            +80.0 / +156.2 / +80.0 ps  +8.0 / +84.2 / +8.0 ps
   Setup TT, func / shift / capture            +167.1 / +308.8 / +167.1   +95.1 / +236.8 / +95.1
   Setup FF, func / shift / capture            +207.8 / +393.3 / +207.8   +135.8 / +321.3 / +135.8
   Hold SS / TT / FF, every mode               +17.8 / +9.8 / +5.2 ps     +17.8 / +9.8 / +5.2 ps
   Power, workload at TT                       109.9 mW                   117.6 mW
   of which macros / registers / clock         54.7 / 28.3 / 18.5 mW      56.9 / 31.2 / 20.5 mW
   Leakage                                     2.33 mW                    2.33 mW
   Static drop, VDD / VSS                      1.20% / 1.79%              1.31% / 1.96%
   Coverage, lines / branches                  98.4% / 97.6%              98.4% / 97.6%
   Mutants, all / control                      26 of 30 / 18 of 20        26 of 30 / 19 of 20
   Cells, synthesis / placed                   110,243 / 127,386          110,243 / 127,386
   Wire length                                 877,797 um                 877,797 um
   ==========================================  =========================  =========================

The worst setup path at 606 ps runs from the drain flag of the forward
transform's register stage 3 into its delay-line words (+8.0 ps at SS);
hold is worst on scan inputs of the twiddle and lane multiplier flops.
Drop peaks at the lane's stage 3 register file at (43.1, 244.6) um.

5 Notes and what was not judged
===============================

The runs' notes: paths that touch the macros are estimates on their
typical views; the macros' power is what their Liberty states, so power
and drop are estimates; one set of RC rules serves both corners; the DRC
deck ran on 119 of the die's 594 windows; the RTL match rests on 20,000
random cycles for 1,538 of 88,753 compare points; no run toggles
clk_shift, so no period was compared at it; the crossings check judges
structure only. The project's own checks were run separately on the same
layout (``make signoff`` steps other than the two sign-offs): every one
passed but the equivalence proofs: that of the synthesized netlist ended
undecided after 40 minutes (README, section 3), and that of the routed
netlist was stopped after 12 minutes without an answer. Its floorplan,
clock, hold census and macro path checks ran on layout_r43.
