.. ============================================================================
.. views_r1.rst : hand-off views of layout_r16
.. ============================================================================

==========================================
Run views_r1: hand-off views of layout_r16
==========================================

1 Run
=====

The views stage ran alone on the final database of layout_r16 with
``make -o build/synth/ssbm.v -o build/synth/ssbm.sdc layout-views THREADS=2
LAYOUT_THREADS=2`` at two threads. The ``-o`` options keep make from
synthesizing again, since the synthesis stamp of the copied build did not
match, while every layout stamp did, so no earlier layout stage ran. The
stage took 8 min 24 s: nine sessions of the router's timer, one for each
corner and mode, then the SDC resolution and the views check.

The check read all 15 views back:

::

   View      File                            Bytes  Read back
   netlist   ssbm.v                     16,854,934  ok
   gds       ssbm.gds                  174,054,662  ok
   lef       ssbm.lef                       51,405  ok
   sdc       ssbm_func.sdc                   9,253  ok
   liberty   ssbm_capture_fast.lib         552,182  ok
   spef      ssbm_fast.spef            154,359,540  ok
   views: 15 read back, 0 failed

2 Constraints
=============

The shift SDC was compared with the project's shift SDC, whose budgets
count from a reference register, in OpenSTA on the netlist and the slow
SPEF. Table 1 gives the worst slack through each port group.

.. table:: Table 1. Worst port slack, shift mode, SS (ps)

   ==========  ==============  ==============  ==============  ==============
   Ports       Setup, project  Setup, views    Hold, project   Hold, views
   ==========  ==============  ==============  ==============  ==============
   rpt_*       5392.2          5391.4          65.1            64.3
   rx_*        5491.5          5490.7          47.4            46.5
   scan_out*   1368.9          1368.9          102.5           103.3
   scan_in*    5301.2          5300.4          33.9            33.1
   scan_en     206.9           206.1           41.2            40.4
   rst_*       5371.2          5370.3          78.3            77.5
   ==========  ==============  ==============  ==============  ==============

A first resolution with the mean arrival for both ``-max`` and ``-min`` was
21.8 ps optimistic on every input. Taking the late arrival for ``-max`` and
the early one for ``-min`` brought it within 0.9 ps. The func and capture
modes were not compared this way, because OpenSTA passes no edge through an
OCC clock gate whose enable is held at 1, so plain OpenSTA leaves their
functional registers untimed.

3 Checks seen to fail
=====================

A copy of the views with a Liberty cut at 200,000 bytes, a missing
``ssbm_capture_fast.lib``, the project's ``ssbm_func.sdc`` (which sources
its sibling files) and a shift SDC with a pin pattern that matches nothing
failed the check with exit 1 and four failed rows (syntax error at line
5819, missing file, ``couldn't read file ssbm_clocks.tcl``, Warning 363 pin
not found). A LEF with clk_core moved to M8 failed with signal pins on M4,
M5 and M8.

4 Open points
=============

The SDCs hold the slow corner's arrivals only. At the fast corner the core
clock arrives about 99 ps earlier, which the comments give. The SPEF has
601 drivers without parasitics, all on nets with no load. The timing models
were read back but not compared with flat timing.
