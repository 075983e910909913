.. ============================================================================
.. signoff_r6.rst : whole sign-off of layout_r18
.. ============================================================================

==============================================
Run signoff_r6: whole sign-off of layout_r18
==============================================

1 Run
=====

A clean checkout of commit bd88b97 was built from an empty build folder,
with an empty home folder, by::

   make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"

Every make step passed: synthesis, the equivalence proofs of the
synthesized and the routed netlist, the layout with its views, the
back-end, ingress and lane unit checks, the OCC simulation, the race
monitor, the mutant unit checks, and the project's own checks of the final
layout (floorplan and scan 17 of 17, clocks 12 of 12, scan shift 86 of 86,
four-state reset 13 of 13, SLVT share 3 of 3). The routed netlist is
identical to that of layout_r18, byte for byte. The sign-off step stopped
at once, because the sign-off command takes ``--release`` and ``--record``
only in separate runs::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off was then run on that build, from the same checkout::

   signoff run signoff/ssbm.toml -j 8 --record

It took 77 minutes and wrote ``runs/signoff.csv``, committed as b30c39a.

2 Verdict
=========

Summary lines (seconds from the start)::

   PASS  bench        17 of 17 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 460 s
   PASS  equiv        6 of 6 items passed, 658 s
   PASS  crossings    11 of 11 items passed, 680 s
   PASS  lvs          7 of 7 items passed, 976 s
   PASS  slack        63 of 63 items passed, 1294 s
   PASS  macros       15 of 15 items passed, 1677 s
   PASS  rtl          7 of 7 items passed, 2055 s
   PASS  power        4 of 4 items passed, 3006 s
   PASS  ir           2 of 2 items passed, 3392 s
   PASS  gatesim      24 of 24 items passed, 3738 s
   PASS  routing      5 of 5 items passed, 4137 s
   PASS  clocks       21 of 21 items passed, 4389 s
   PASS  sdc          31 of 31 items passed, 4390 s
   PASS  drc          3 of 3 items passed, 4435 s
   PASS  mutants      2 of 2 items passed, 4587 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goal of the outline holds: the die is 214.92 x 260.82 um, 56,055.4
um2, against at most 56,100 um2.

3 Figures
=========

Table 1 gives the worst slack by mode and corner.

.. table:: Table 1. Worst slack (ps) by mode and corner

   =======  ======  ======  ======  ======  ======  ======
   Mode     Setup                   Hold
   -------  ----------------------  ----------------------
   \        SS      TT      FF      SS      TT      FF
   =======  ======  ======  ======  ======  ======  ======
   func     +23.2   +144.0  +190.0  +24.7   +19.1   +9.3
   shift    +206.8  +320.8  +378.0  +17.8   +17.3   +9.3
   capture  +23.2   +144.0  +190.0  +24.7   +19.1   +9.3
   =======  ======  ======  ======  ======  ======  ======

Table 2 compares the main figures with run signoff_r5 on layout_r16 (its
coverage and mutant figures are those of its repeat signoff_r5b).

.. table:: Table 2. signoff_r5 and signoff_r6

   ===============================  ==========  ==========
   Figure                           signoff_r5  signoff_r6
   ===============================  ==========  ==========
   Cells, synthesis (sign-off)      111,740     111,847
   Cells, placed                    123,489     127,207
   Setup WNS, SS (ps)               +29.9       +23.2
   Hold WNS, FF (ps)                +5.8        +9.3
   Power, workload (mW)             189.8       189.3
   of which macros (mW)             121.6       121.6
   of which clock (mW)              19.1        17.9
   of which leakage (mW)            2.25        2.30
   Static IR drop                   2.11%       2.13% (14.9 mV)
   Clock skew / latency (ps)        28 / 289    46 / 288
   Clock slew (ps)                  24.2        28.0
   Port skew (ps)                   15          29
   Wire length (mm)                 860.7       873.5
   Lines / branches covered         98.4% /     98.4% / 97.6%
                                    97.6%
   Mutants, all / control           26 of 30,   26 of 30,
                                    19 of 20    19 of 20
   ===============================  ==========  ==========

The mutant check's survivors are the five of signoff_r5b (numbers 23, 24,
26, 31 and 95). The sign-off check runs only the top-level bench, so they
count as survivors here. Mutant 24 is proved equivalent and the other four
are caught by unit checks (run mutant_proofs, and ``make mutant-tests``,
which passed in this run's make steps).

4 Estimates and what was not checked
====================================

The sign-off command's notes on this run:

- The macros have typical timing views only, so every path that touches
  them, the macro power, the total power and the IR drop are estimates.
- DRC ran on 119 of the die's 594 windows, and 214,134 markers of 15 rules
  that stock blocks also break were not judged.
- LVS traced the GDS's metal and vias to the cells' pins with no device
  extracted, and the macros are black boxes.
- The RTL-to-layout comparison rests on 20,000 random cycles for 1,615 of
  88,617 compare points, with scan_en = 0 only and scan_out not compared.
- One set of RC rules serves the slow and the fast corner, and glitch
  power is left out.
- No bench run toggles clk_shift.

The release bars were judged by a separate run (signoff_r7).
