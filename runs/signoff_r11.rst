.. ============================================================================
.. signoff_r11.rst : release 1.2 from a clean checkout
.. ============================================================================

==================================================
Run signoff_r11: release 1.2 from a clean checkout
==================================================

1 Run
=====

A clean clone of commit 7642dbb, with an empty build folder and an empty
HOME, ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``. Its
synthesis, layout and every unit step passed in 57 minutes, and its routed
netlist and synthesized netlist are identical, byte for byte, to those of
the record run signoff_r10 (layout_r37). Its sign-off step had started
when run signoff_r10 found the feed points of the old outline
(``rebuilt``), so that step was stopped and killed, and the project's
checks that follow it ran as usual.

The clone was then fast-forwarded to commit eaf4da0 (the regenerated feed
points, the only file that changed) and the sign-off run again in it::

   HOME=<empty> make full-signoff THREADS=12 SIGNOFF_FLAGS=--release

Before its last check (``record``) the clone was fast-forwarded to commit
fdeea35, the release, whose only change is ``runs/signoff.csv`` and the
run table. No build input changed between the three commits.

The sign-off took 86 minutes and ended in SIGNOFF PASS with the release
bars and nothing open::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  slack        63 of 63 items passed, 1526 s
   PASS  power        4 of 4 items passed, 2762 s
   PASS  ir           2 of 2 items passed, 4002 s
   PASS  clocks       21 of 21 items passed, 4183 s
   PASS  gatesim      24 of 24 items passed, 5107 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssbm: 30 passed; not applicable: frozen, antenna, levels, faults

2 Make steps
============

The ``make signoff`` run gave these results (``build/signoff_steps``)::

   pass synth, equiv, cells, layout, unit-backend, unit-ingress, occ,
        race-monitor, unit-lane, unit-lane-idle, unit-wrapper, macro-edges,
        mutant-tests, capture-pulses, equiv-layout
   fail full-signoff (stopped, run again as above)
   pass layout-check, hold-census, scan-shift, reset-x, vt-share
   fail clock-check

The clock check fails only its gated-macro item at FF, in the func, shift
and capture modes of the core tree, as in layout_r37::

   FAIL  func     fast  clk_core   u_occ_core gated macros  19  registers   194 to   223 ps  worst u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk 190 ps, 4 ps early

Every other item of the clock check passes (insertion 380 ps and skew
60 ps in every tree, mode and corner).
