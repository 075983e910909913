.. ============================================================================
.. layout_r19.rst : gated macro clocks and clock gates on the trees
.. ============================================================================

==========================================================================
Runs layout_r19 to layout_r23: gated macro clocks and clock gates on trees
==========================================================================

1 Runs
======

These five runs took the recovery's first netlists to routing. Synthesis
now gates register banks of eight or more bits that share an enable (752
inferred gates for 5,270 bits, run synth_r4), the 256x256 SRAM wrapper
gates the macro's clock with its enable, and the read-modify-write loop
skips reads and write-backs that carry nothing (run baseline_r1, section
4). Each run was made with ``make layout-route`` or ``make layout-final``
at ``LAYOUT_THREADS=8`` on the working tree, whose changes are in the
commits named in Table 1. Timing is the flow's own, from
``flow/report_stage.tcl`` on the routed database at both corners.

.. table:: Table 1. Runs and what changed

   ==========  =============================================  ==========================================
   Run         Change against the run before                  Commits
   ==========  =============================================  ==========================================
   layout_r19  synthesis gating, gated 256x256 clocks,        d28f803, 2f3392c, 0226412
               hold margin 15 ps at the macros and 5 ps
               on register paths, core from the netlist
   layout_r20  each macro's clock gate moved to the           3229467 (part)
               macro's pin edge before the tree
   layout_r21  the gate hangs on the tap itself, twice the    3229467, bb751f5
               reach; spare cells
   layout_r22  ECO stage on the routed database               179663b
   layout_r23  complement storage in the RTL (synth_r5),      603441d, cts.mk window
               gate window 0 to 15 ps
   ==========  =============================================  ==========================================

2 Macros behind their own clock gate
====================================

The 256x256 macros of the profiles and the beam table now take their clock
from a clock gate in the wrapper. The tree step takes every macro clock
pin off the tree and hangs it back on a tap that runs 5 to 30 ps ahead of
the registers' mean (``flow/cts_post.tcl``). In layout_r19 the gate stayed
in front of the macro, but its arrival was timed at the gate's clock pin,
so the gate's own delay and its wire came on top. ``early_taps.rpt`` of
layout_r19 shows the five gated macros late::

   sink                                          mean_ps  sink_ps  ahead_ps
   u_accum.u_loop.g_macro\[0\].u_ram.u_macro/clk   292.7    375.4     -82.7
   u_accum.u_loop.g_macro\[2\].u_ram.u_macro/clk   292.7    370.4     -77.8
   u_tracker.u_table.u_loop.g_macro\[0\]...../clk   292.7    291.2       1.5

Moving the gate to the macro's pin edge before the tree (layout_r20) left
the two northern profile macros 88 and 90 ps late, so the wire was not the
cause. The gate's own delay was: the nearest taps within 50 um ran less
far ahead than a buffer and a gate take. From layout_r21 on, a gated
macro's clock gate hangs on the tap itself, without a buffer, the tap may
lie up to 100 um away, and the arrival is timed at the macro's own pin.
The log now lists every tap tried. The northern profile macros, furthest
from the clock root on the south edge, still find none early enough
(best -2.5 and -19.4 ps in layout_r21), the others land 7 to 21 ps ahead.

3 Clock skew at the fast corner
===============================

layout_r22 added the ECO stage and ran to GDS, and the project's clock
check failed the core tree at the fast corner::

   FAIL  func     fast  clk_core   u_occ_core sinks  27259  insertion   170 to   232 ps  skew   62 ps
   PASS  func     slow  clk_core   u_occ_core sinks  27259  insertion   292 to   342 ps  skew   50 ps

A dump of every sink's arrival showed the beam table's macro at 170 ps,
13 ps ahead of the earliest register (183 ps). The gate's delay shrinks
more than the tree's from the slow to the fast corner, so a gated macro
that is 21 ps ahead at the slow corner runs further ahead at the fast one.
layout_r23 gives gated macros a window of their own, 0 to 15 ps ahead
(``SSBM_GATE_EARLY_MIN_PS``, ``SSBM_GATE_EARLY_MAX_PS`` in ``flow/cts.mk``).

layout_r23 also took the RTL with complement storage (synth_r5), and its
core tree then spread to 66 ps at the slow corner, by the registers
alone (297 to 362 ps, macros 297 to 341 ps). The tree builder bounds skew
at a tenth of the period (68 ps) unless told otherwise, and nearly 1,000
clock gates give it room to use that. From layout_r25 on, the tree is
built with ``-max_skew 35`` (``CTS_ARGS`` in ``flow/cts.mk``), which leaves
the early macros 25 ps within the specification's 60 ps.

4 Scan shift through the inferred gates
=======================================

The project's scan shift check failed 55 of 80 chains on a layout of the
synth_r4 netlist ("pattern never seen at scan_out"), with and without
spare cells. A trace of every test enable in the routed netlist found
the cause: the 761 clock gates of the synthesis had their test enable on a
tie-low cell, so in shift their registers never saw a clock. The scan swap
now connects the test enable of every gate that comes tied low to
``scan_en``, and leaves the macros' own gates tied, since no macro is on a
chain (commit bf78ba0). layout_r24 was the first run with it and was
stopped in the tree step, to take the skew bound of section 3 as well.

5 Figures
=========

Table 2 gives the figures of each run. Power is that of the sign-off
command's power check alone (``signoff run --only power,ir``) on the
final database of layout_r22.

.. table:: Table 2. Figures of the runs

   ===========================  ==========  ==========  ==========  ==========  ==========
   Figure                       layout_r19  layout_r20  layout_r21  layout_r22  layout_r23
   ===========================  ==========  ==========  ==========  ==========  ==========
   Cells, synthesis             108,252     108,386     108,386     108,386     105,832
   Cells, routed                125,238     n/r         125,901     125,910     n/r
   Setup WNS, SS, flow (ps)     +2.0        n/r         +1.5        +1.5        n/r
   Hold WNS, FF, flow (ps)      +4.4        n/r         +4.3        +5.1        n/r
   Gated macros ahead (ps)      -83 to +31  -90 to +26  -19 to +21  -19 to +21  n/r
   Core skew, SS / FF (ps)      n/r         n/r         n/r         50 / 62     66 / n/r
   Power, workload (mW)         n/r         n/r         n/r         162.2       n/r
   Router violations            0           0           0           0           0
   ===========================  ==========  ==========  ==========  ==========  ==========

n/r: not read for that run. The hold figures of the flow include the extra
10 ps at the macro clock pins.

Not run on these layouts: the whole sign-off, gate-level simulation and
the layout's equivalence proof. The clock check of layout_r23 read its
fast corner after the next run had removed the parasitics, so only its
slow corner counts.
