.. ============================================================================
.. layout_r4.rst : first routed layout, one lane
.. ============================================================================

============================================
Run layout_r4: first routed layout, one lane
============================================

1 Run
=====

The netlist and constraints of layout_r3 were taken from floorplan to the
hand-off views with the macros' pin edges on M3 tracks, each rail's M8 and
M9 straps at an 8 um pitch and the bumps on a centred 25 um lattice (20
pads a rail, 120 feed points a rail). The whole flow took 6.5 minutes on 8
threads. Run layout_r5 repeated it with one fix (section 3) and gave the
same layout and figures.

2 Results
=========

Table 1 compares the routed result with layout_r3.

.. table:: Table 1. Routing, before and after the pin-edge fix

   ==============================  ==============  ==============
   Figure                          layout_r3       layout_r4
   ==============================  ==============  ==============
   Global route overflow           48              11
   Router violations, end          931             0
   Router rounds                   4, stopped      9
   ==============================  ==============  ==============

::

   [INFO DRT-0199]   Number of violations = 10339.
   [INFO DRT-0199]   Number of violations = 2207.
   [INFO DRT-0199]   Number of violations = 938.
   [INFO DRT-0199]   Number of violations = 314.
   [INFO DRT-0199]   Number of violations = 165.
   [INFO DRT-0199]   Number of violations = 0.

Table 2 gives size and timing by stage, at SS and FF with the flow SDC:
placement parasitics up to the tree, extracted parasitics when routed.

.. table:: Table 2. Size and timing by stage

   ==================  =======  ======  ==========  ==========  ==========  ==========
   Stage               Cells    SLVT    Setup WNS   Setup TNS   Hold WNS    Util.
                                        SS (ps)     SS (ps)     FF (ps)
   ==================  =======  ======  ==========  ==========  ==========  ==========
   Global placement    115,871  7.9%    -228.0      -13,376                 67.0%
   Placement           116,093  7.9%    -104.3      -11,190                 67.0%
   Clock tree          129,428  12.0%   +17.4       0           +10.0       69.4%
   Routed              132,348  11.6%   +15.0       0           +6.4        69.9%
   ==================  =======  ======  ==========  ==========  ==========  ==========

The placed figure misses the first-pass aim of -34 ps, where layout_r3 met
it at -27.3 ps. The macros moved by less than 36 nm between the two runs,
and global placement landed the beam tracker's slot search differently:
337 endpoints in u_tracker within 34 ps, worst -104.3 ps, from
candidate_word through 16 levels with fan-outs of 9 to 11 to port_index.
Repair after the tree closes it. Placed timing moves this much with a small
change of the floorplan, so a single placed figure is a weak verdict.

The worst routed paths are the forward transform's first twiddle product
(u_fft.u_twiddle1, c_re to p_k1_low, +15.0 ps launched on clk_shift, +31.3
ps from clk_core to clk_core) and the lane's inverse-transform twiddle
multiply (u_ifft.u_tw32.u_cmul, +15.3 ps).

The clock tree builder gave the core tree 301 to 322 ps from clk_core and
the rx tree 172 to 176 ps, with 2,483 buffers on the core tree for 26,864
sinks behind about 220 clock gates. Repair added 10,723 hold buffers after
the tree and 2,917 after global routing. 89 early sinks (14 macros with 23
clock pins, 66 report flops) hang behind 20 buffers. The macros run 12 to
28 ps ahead of the mean register latency, two profile macros 12 and 20 ps
behind it.

The flow's own IR estimate (all top straps fed, vectorless power) read a
worst drop of 6.8 mV on VDD and 7.9 mV on VSS. It is no sign-off figure:
the bump sources and the workload's power are sign-off's.

3 Finding and fix
=================

The CI figures of this layout counted 360 supply pins without a net:

::

   unconnected_supplies     360

They were the pins of the flow's own cells, the scan port buffers and the
early clock buffers, which the hooks create in the database after the grid
was connected. The final stage's global_connect joined them in the final
DEF, but the routed database that CI reads lacked them. Both hooks now run
global_connect after creating their cells, and layout_r5 counted 0.

4 Checks
========

The floorplan check passed all 17 items on layout_r5. The bad-input case
(the beam table turned to R180 in a copy of the floorplan DEF, and a missing
placed DEF) failed as it must:

::

   FAIL  macros  ... u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro orientation R180; ...
   FAIL  placed  /nonexistent.def cannot be read
   11 passed, 2 failed

5 Not checked
=============

Sign-off timing, IR drop with the bumps, DRC and LVS were not run on this
layout. The figures that rest on the macros' typical views are estimates.
