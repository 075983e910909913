.. ============================================================================
.. signoff_r12.rst : first sign-off of the metal-only clock change
.. ============================================================================

==============================================================
Run signoff_r12: first sign-off of the metal-only clock change
==============================================================

1 Run
=====

The working build of commit 3cb0c3a, with the clock change of its first
stage run (detours of the three gates' output wires, run eco_r1, section
3.1), ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. Every make
step passed but the sign-off (22 passed, 1 failed). The sign-off of
``signoff/ssbm_eco.toml`` took 33 minutes and failed one check::

   FAIL  electrical   16 of 19 items passed, 607 s
           fail slew/func/SS: 3 pins over; worst u_fft.u_stage1.g_ram128.u_ram.g_gated.u_wgate.u_gate/GCLK 0.339 ns (at most 0.32), u_rebuf.g_macro[0].u_ram.g_gated.u_rgate.u_gate/GCLK 0.3303 ns (at most 0.32)
   PASS  frozen       17 of 17 items passed, 418 s
   PASS  slack        63 of 63 items passed, 622 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL ssbm_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

The same three pins failed in the shift and capture modes. Every other
check passed, the frozen check among them (no cell added, removed, moved
or resized, 3 nets routed again), and the project's own checks passed on
release 1.2.1's files, the clock check included (24 passed, 0 failed).

2 Cause and fix
===============

The three clock gates (ICGx1) drive the 25 fF register-file pins, and in
release 1.2 their output slew at SS is already 310.8, 314.4 and 312.6 ps
(the clock check's session) against the libraries' default_max_transition
of 320 ps. The detours added about 0.9 to 3 fF of wire to these outputs, which
raised the slews by 10 to 30 ps. The stage had timed arrivals only.

The stage now reads the slew at each gate's output, at its clock input and
at the macro pin in the SS sessions, and takes no candidate over 317 ps
(3 ps below the limit, since the session reads 1.5 to 2 ps above the
sign-off). Because the gates' outputs have no room for capacitance, two new
candidates delay the gate's clock input instead, on the early buffer's wire
into the gate, where added capacitance meets the whole wire's resistance.
Stubs on those wires were taken (run eco_r1, section 3.2).

The figures that this run wrote to ``runs/signoff.csv`` were not
committed. Run signoff_r13 recorded those of the final change.
