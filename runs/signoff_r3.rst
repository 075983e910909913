.. ============================================================================
.. signoff_r3.rst : first whole sign-off run that passes
.. ============================================================================

==========================================
Run signoff_r3: whole sign-off, SIGNOFF PASS
==========================================

1 Run
=====

The layout of commit df6df1f (run layout_r15: 125,461 cells, no router
violation, RTL of the freeze ff5aaa6) was copied aside and judged with the
checks, bench, model cases and constraints of commit f49c60f by::

   signoff run signoff/ssbm.toml -j 8 -D layout=COPY/layout -D synth=COPY/synth --record

Every check ran, DRC, gate simulation, bench, coverage and mutants
included. The run wrote runs/signoff.csv (15 figures). It took 40 minutes
on 8 threads.

2 Verdict
=========

Excerpt of the run's summary lines (times in seconds from the start)::

   PASS  bench        17 of 17 items passed, 89 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  crossings    11 of 11 items passed, 287 s
   PASS  equiv        6 of 6 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  electrical   19 of 19 items passed, 832 s
   PASS  slack        63 of 63 items passed, 837 s
   PASS  corners      14 of 14 items passed, 837 s
   PASS  macros       15 of 15 items passed, 925 s
   PASS  power        4 of 4 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  clocks       21 of 21 items passed, 1725 s
   PASS  sdc          31 of 31 items passed, 1725 s
   PASS  gatesim      24 of 24 items passed, 1994 s
   PASS  routing      5 of 5 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 2178 s
   PASS  mutants      2 of 2 items passed, 2375 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Figures by mode and corner
============================

.. table:: Table 1. Worst slack (ns) by mode and corner

   =======  =======  =======  =======  =======  =======  =======
   Mode     Setup                      Hold
   -------  -------------------------  -------------------------
   \        SS       TT       FF       SS       TT       FF
   =======  =======  =======  =======  =======  =======  =======
   func     +0.0315  +0.1399  +0.1863  +0.0217  +0.0122  +0.0061
   shift    +0.2079  +0.3145  +0.3710  +0.0217  +0.0122  +0.0061
   capture  +0.0315  +0.1399  +0.1863  +0.0217  +0.0122  +0.0061
   =======  =======  =======  =======  =======  =======  =======

Other figures of the run: clk_core latency 280 ps (func, SS), 283 ps in
shift mode, clock skew 37 ps, port skew 21 ps, clock slew 24.2 ps; power
189.7 mW in the workload (macros 121.6, clock 18.8, leakage 2.26); static
IR drop 2.13% (14.9 mV); 0 router violations and 0 DRC violations; core
210.71 x 256.50 um, utilization 68.8% with macros; 125,461 placed cells,
111,592 synthesized; lines 98.3%, branches 97.5%; mutants 26 of 30 and 17
of 20; profile cycles 512 and burst drops 0.

4 What the run left out or estimated
====================================

Taken from the run's notes:

- DRC ran on 119 of the die's 594 windows (the tool's sample); 210,538
  markers in 15 rules that stock blocks also break are not judged.
- The equivalence of the final netlist is not a full proof: 1,653 of 88,126
  compare points (in the inverse transform's last stage) rest on 20,000
  random cycles. Outputs scan_out are not compared, and only with
  scan_en = 0.
- LVS: the kit has no LVS deck; metal and vias were traced to the cells'
  pins, no device was extracted, and the SRAMs are black boxes.
- Timing and power of paths through the SRAMs rest on their typical views;
  one set of RC rules serves both corners; glitch power is left out.
- The sign-off bench does not toggle clk_shift; scan is covered by the
  project's own shift simulation.
