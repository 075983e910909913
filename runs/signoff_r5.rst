.. ============================================================================
.. signoff_r5.rst : whole sign-off of layout_r16
.. ============================================================================

=================================================
Run signoff_r5: whole sign-off of the fixed RTL
=================================================

1 Run
=====

The layout of run layout_r16 (commit f88da3b, the profile accumulator fix)
was judged in its own build folder, with the bench of commit 97520f8 (the
echo cell of the delay run and the racing walk of profile_rmw), by::

   signoff run signoff/ssbm.toml -j 8 --record

Every check ran and the run wrote ``runs/signoff.csv``. It took 81 minutes
on a machine shared with other runs.

After the run, mutant 102 of the control draw was found to survive again,
because the full walk that found the split profile met no lookup inside a
slot reply. Commit 6534fd1 adds a second racing walk to profile_rmw, and
run signoff_r5b repeated the checks that read the bench::

   signoff run signoff/ssbm.toml --only lock,design,bench,coverage,mutants,gatesim -j 8

The layout figures below are those of signoff_r5, and the function figures
those of signoff_r5b.

2 Verdict
=========

Excerpt of the summary lines of signoff_r5 (seconds from the start)::

   PASS  bench        17 of 17 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  crossings    11 of 11 items passed, 726 s
   PASS  lvs          7 of 7 items passed, 1100 s
   PASS  electrical   19 of 19 items passed, 1470 s
   PASS  slack        63 of 63 items passed, 1489 s
   PASS  macros       15 of 15 items passed, 1928 s
   PASS  power        4 of 4 items passed, 2274 s
   PASS  rtl          7 of 7 items passed, 2579 s
   PASS  ir           2 of 2 items passed, 2916 s
   PASS  clocks       21 of 21 items passed, 3634 s
   PASS  sdc          31 of 31 items passed, 3634 s
   PASS  gatesim      24 of 24 items passed, 4143 s
   PASS  routing      5 of 5 items passed, 4516 s
   PASS  drc          3 of 3 items passed, 4596 s
   PASS  mutants      2 of 2 items passed, 4861 s
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Summary lines of signoff_r5b::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  bench        17 of 17 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 1868 s
   PASS  gatesim      24 of 24 items passed, 2007 s
   SIGNOFF PARTIAL ssbm (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

3 Figures by mode and corner
============================

Table 1 gives the worst slack of signoff_r5 by mode and corner.

.. table:: Table 1. Worst slack (ns) by mode and corner

   =======  =======  =======  =======  =======  =======  =======
   Mode     Setup                      Hold
   -------  -------------------------  -------------------------
   \        SS       TT       FF       SS       TT       FF
   =======  =======  =======  =======  =======  =======  =======
   func     +0.0299  +0.1322  +0.1798  +0.0145  +0.0109  +0.0058
   shift    +0.1547  +0.3024  +0.3637  +0.0145  +0.0109  +0.0058
   capture  +0.0299  +0.1322  +0.1798  +0.0145  +0.0109  +0.0058
   =======  =======  =======  =======  =======  =======  =======

The worst setup path at SS runs inside the accumulator's read-modify-write
loop (u_accum.u_loop rd_data to write_data), and the worst hold path at FF
is the RE buffer's read address into its macro, as in signoff_r3.

Other figures of signoff_r5: clk_core latency 289 ps (func, SS), 303 ps in
shift mode, clock skew 28 ps, port skew 15 ps, clock slew 24.2 ps; power
189.8 mW in the workload (macros 121.6, clock 19.1, leakage 2.25); static
IR drop 2.11% on VDD and 2.11% on VSS; 0 router violations and 0 DRC
violations; core 210.60 x 256.50 um, utilization 68.6% with macros;
123,489 placed cells, 111,740 synthesized, 28,478 registers.

Function figures of signoff_r5b (34 minutes): lines 98.4%, branches
97.6%; mutants 26 of 30 over all modules and 19 of 20 in control logic,
with survivors 23, 24, 26 and 31 of the first draw and 95 of the second;
profile cycles 512 and burst drops 0; the bench runs took 64 s in all.

4 What the runs left out or estimated
=====================================

As in signoff_r3: DRC ran on 119 of the 594 windows and 208,546 markers in
13 rules that stock blocks also break are not judged; 1,652 of 88,150
compare points of the routed netlist's equivalence rest on 20,000 random
cycles, scan_out is not compared and only scan_en = 0 is taken; LVS traces
metal and vias to the cells' pins with no device extracted and the SRAMs as
black boxes; the SRAMs have typical timing views only; one set of RC rules
serves both corners; glitch power is left out; the bench does not toggle
clk_shift. The layout figures of signoff_r5 rest on the profile_rmw case
before commit 6534fd1, which changes only the bench.
