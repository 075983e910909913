.. ============================================================================
.. layout_r12.rst : grid, bumps, the tester's shift budgets, the second SDC reading
.. ============================================================================

===========================================================================
Runs layout_r12 to layout_r15: grid and bumps, shift budgets, port delays
===========================================================================

1 Runs
======

.. table:: Table 1. Runs

   ==========  ===================================  ======================================================
   Run         Inputs                               Change
   ==========  ===================================  ======================================================
   layout_r12  netlist of 02:53 (ff5aaa6)           M7 every 6.25 um, M8/M9 2 um every 6 um; reset ports
                                                    buffered; three buffers on each scan_in port
   layout_r13  synthesis of 04:46 (flow SDC with    none in the flow
               the tester's shift budgets)
   layout_r14  as layout_r13                        bumps in alternating rows (sign-off copy snap2)
   layout_r15  as layout_r13                        port delays unset before the CTS stage's second
                                                    reading of the SDC
   ==========  ===================================  ======================================================

All four ran in build/layout with the whole flow, views included. The
core is 210.71 x 256.50 um (aspect 1.22) on the netlist of 04:46, which
has 111,606 cells and 28,470 registers.

.. table:: Table 2. Figures (routed; setup at SS, hold at FF)

   =======================================  ==========  ==========  ==========  ==========
   Figure                                   layout_r12  layout_r13  layout_r14  layout_r15
   =======================================  ==========  ==========  ==========  ==========
   Cells                                    122,675     125,039     125,039     125,461
   SLVT share                               14.8%       17.7%       17.7%       17.3%
   Utilization                              68.4%       68.8%       68.8%       68.8%
   Hold buffers, after the tree             3,054       3,803       3,803       3,719
   Hold buffers, at global route            1,218       1,757       1,757       1,788
   Setup WNS, placed, ideal clocks (ps)     n/a         -95.0       -95.0       -95.0
   Setup WNS, routed (ps)                   +21.1       +10.3       +10.3       +10.5
   Hold WNS, routed (ps)                    +8.2        +4.9        +4.9        +4.5
   Hold WNS, final with SPEF (ps)           n/a         +6.1        +6.1        +8.0
   Global route overflow                    18          20          20          23
   Router violations                        0           0           0           0
   =======================================  ==========  ==========  ==========  ==========

layout_r14 is layout_r13 to the byte except for the feed points: the bumps
script runs after the grid and changes nothing that later stages read.

2 Grid and bumps
================

The first whole sign-off run (layout of 03:35) read 3.49% drop on VDD and
3.89% on VSS against 3%, at register files on the west and north edges.
Its analysis was repeated on later layouts, with that run's instance
powers and layer resistances:

.. table:: Table 3. Static drop by sign-off's method

   ===================================================  ==========  =====  =====
   Grid, bumps                                          Layout      VDD    VSS
   ===================================================  ==========  =====  =====
   M8/M9 1.6 um every 8 um, M7 every 12.5 um; diagonal  03:35       3.49%  3.89%
   M8/M9 2 um every 6 um, M7 every 6.25 um; diagonal    layout_r12  2.32%  2.42%
   as r12, M7 to M9 and their vias at 1% resistance     layout_r12  1.09%  1.04%
   as r12, M5 to M9 and their vias at 1% resistance     layout_r12  n/a    0.70%
   as r12, bumps in rows, VDD north (kept)              layout_r12  2.12%  2.13%
   as r12, bumps in rows, VDD south                     layout_r12  2.22%  2.01%
   as r12, bumps in columns, VDD west                   layout_r12  1.89%  2.40%
   as r12, bumps in rows, VDD north                     layout_r14  2.10%  2.06%
   ===================================================  ==========  =====  =====

More than half the drop lay in the upper mesh, in the spread from the pads
to the die edges: the diagonal checkerboard left each rail's nearest pad
45 um from two edges and up to 62 um from a die point. With each rail's
lattice centred and the two moved 12.5 um apart (rows 25 um apart, 9 um
between pads), no die point is more than 54 um from a pad of either rail.
The watts list of the 03:35 run matches 171 of the 187 mW of its instances
by name on the netlist of 04:46, so the layout_r14 figures read about 10%
low. The whole sign-off run on layout_r14, with its own workload (190 mW),
read 2.13% on both rails and passed.

3 The second reading of the SDC (layout_r14)
============================================

With the mode SDCs on layout_r14's views, func at SS failed recovery at the
FIFO reset synchronizers by 455.6 ps:

::

   rst_rx_n -> 8 hold buffers -> port buffer -> 17 hold buffers -> ... -> AND -> 8 hold buffers
            -> u_rst_fifo_rx.u_second/SETN   arrival 1144.6 ps, required 689.0 ps (max_delay 678)

The CTS stage reads the flow SDC again once the tree stands, so that port
budgets count from the tree's mean arrival. The tester's budgets on
clk_shift come with -add_delay; on rst_core_n, rst_rx_n and test_mode,
which no earlier line of the SDC sets anew, the first reading's delays
(from the bare clock edge) stayed beside the new ones (both were in
4_cts.sdc). Hold repair then padded the resets' removal against an arrival
200 to 300 ps early, and the flow SDC holds no recovery bound for the resets
in func, so repair could not see what it broke. Every port delay is now
unset before the second reading. layout_r15, mode SDCs on its views:

::

   func     SS  recovery rst_* -> u_rst_fifo_*.u_second/SETN   +395 ps
   func     FF  recovery, the same                              +521 ps
   shift    SS  removal rst_* -> u_rst_*.SETN/RESETN            +78 ps    hold worst +21.8 ps
   shift    FF  removal, the same                               +32 ps    hold worst  +9.3 ps

4 Worst paths (layout_r15)
==========================

The worst routed setup paths at SS start at flops on clk_shift and end at
flops on clk_core, bounded at 678 ps by the flow SDC: the functional paths
of the FFT twiddle multipliers (u_fft.u_twiddle3 c_diff -> p_k2_low, +10.5
ps; u_fft.u_twiddle2 c_ab -> p_k1_high, +11.5 ps) and u_fft.in_i ->
u_fft.u_energy (+10.9 ps). The shift tree reaches their launching flops
about 50 ps later than the core tree. On clk_core itself the worst is +28.5
ps (u_fft -> u_fft.u_energy), then u_fft.u_twiddle2 (+29.2 ps) and the
lane (+33.2 ps). At placement with ideal clocks the same units lead
(u_fft.u_twiddle3 -95.0 ps, the lane -77.7 ps, u_tracker -43.7 ps).

5 Clocks (layout_r15)
=====================

scripts/check_clocks.tcl on layout_r15's final layout, with its parasitics:

::

   PASS  func     slow  clk_core   u_occ_core sinks  26969  insertion   252 to   301 ps  skew   49 ps  macros 252 to 283 ps
   PASS  func     slow  clk_rx     u_occ_rx   sinks   1504  insertion   158 to   164 ps  skew    6 ps
   PASS  shift    slow  clk_shift  u_occ_core sinks  26969  insertion   252 to   302 ps  skew   49 ps
   PASS  shift    slow  clk_shift  u_occ_rx   sinks   1504  insertion   278 to   284 ps  skew    6 ps
   PASS  func     fast  clk_core   u_occ_core sinks  26969  insertion   163 to   200 ps  skew   38 ps  macros 163 to 185 ps
   12 passed, 0 failed

The core tree stays within the limits (380 ps, 60 ps) and 51 ps over the
review's budget of 250 ps at SS; its skew rose from 39 ps (layout_r9) to
49 ps with the new netlist.

6 Checks (layout_r15)
=====================

ci_checks: every count 0, setup_wns_ns 0.010, hold_wns_ns 0.005.
scripts/check_floorplan.tcl: 17 of 17 passed (80 chains of 354 to 375
flops, as listed; SLVT 17.3% of 125,461 cells).

7 Sign-off slack and clocks (layout_r15)
========================================

A sign-off run limited to slack and clocks, on a copy of layout_r15:

::

   FAIL  slack   63 of 65 items passed
           fail pending/recovery/func/SS: nothing fails under the pending row ...: remove the row
           fail pending/recovery/func/TT: (the same)
   PASS  clocks  21 of 21 items passed
   figures: setup_slack_ns=0.031499 hold_slack_ns=0.006073

The recovery miss of layout_r14 is gone; the two failing items are the open
items listed for it.
