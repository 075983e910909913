.. ============================================================================
.. signoff_r4.rst : make signoff from an empty build folder
.. ============================================================================

=========================================================
Run signoff_r4: the whole flow and sign-off from nothing
=========================================================

1 Run
=====

At commit f388824, with an empty build folder, ``make signoff THREADS=8``
ran synthesis, the cell counts, the equivalence proof of the netlist, the
whole layout to GDS and hand-off views, the equivalence proof of the routed
netlist, the whole sign-off run and the project's own checks. It took 118
minutes on a machine shared with other runs. Every step passed:

::

   PASS  synth               88 s
   PASS  equiv               51 s
   PASS  cells              137 s
   PASS  layout             470 s
   PASS  equiv-layout        65 s
   PASS  full-signoff      5854 s
   PASS  layout-check        62 s
   PASS  clock-check        347 s
   PASS  scan-shift         215 s
   PASS  reset-x              4 s
   PASS  vt-share             2 s

2 Result
========

The rebuilt layout has 125,461 cells, setup WNS +10.5 ps and hold WNS +4.5
ps at route, as layout_r15 had. The sign-off run ended as follows, with the
same figures as signoff_r3:

::

   SIGNOFF PASS ssbm: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: synth_cells=1.1159e+05 die_area_um2=56084 core_area_um2=54047 cell_area_um2=20598
   wire_length_um=8.9234e+05 power_mw=189.72 period_ns=0.678 setup_slack_ns=0.031499
   hold_slack_ns=0.006073 timed_endpoints=2.0648e+05 exceptions=29 excepted_endpoints=828

The record check compared the run's figures with ``runs/signoff.csv``,
which signoff_r3 wrote, and passed. The run shows that the
committed files rebuild the signed-off layout of signoff_r3 exactly at a
fixed thread count. The RTL changed after this run (layout_r16).
