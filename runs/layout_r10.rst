.. ============================================================================
.. layout_r10.rst : current netlist, a forked chain and the hold margin
.. ============================================================================

==================================================================
Runs layout_r8 to layout_r11: current netlist, chains, hold margin
==================================================================

1 Runs
======

The netlist of the RTL freeze candidate (111,932 cells, 28,455 registers,
28,427 scan flops) and its flow SDC were taken through the whole flow
four times. The core came to 210.87 x 256.50 um (aspect 1.22).

2 A forked chain (layout_r8)
============================

layout_r8 started from a placement that an earlier run in the same folder
had left, and its clock-tree stage reordered the chains from the chain
order that this earlier run's clock-tree stage had already rewritten. The
order then no longer matched the database, and the reordering forked
chains:

::

   == 3_place   forks 0 unconnected SI 0
   == 4_cts     forks 46 unconnected SI 0

The final layout's check read chains of 0 to 354 flops and scan ports with
no load. The reordering now traces each chain from its scan input through
the database (through buffers and inverter pairs, at even inversion), so
the stage gives the same chains when it runs again. Run twice in a row on
one placement it found 0 forks and freed 106 cells, then 0. The floorplan
check now traces the chains on the routed layout, where repair had put
inverter pairs on some scan wires, and follows those pairs too.

3 Hold margin (layout_r9, layout_r10)
=====================================

Routed hold slack at FF was thin in layout_r7 (+0.2 ps) and layout_r9
(+3.6 ps), and a CI run of the same flow at 4 threads read -7 ps. The worst
paths run from scan_in ports to the first flop of their chains. Table 1
compares the hold margin of repair.

.. table:: Table 1. Hold margin of repair

   =====================================  ===========  ===========  ===========
   Figure                                 layout_r9    layout_r10   layout_r11
   =====================================  ===========  ===========  ===========
   Hold margin, after the tree            10 ps        20 ps        10 ps
   Hold margin, at global route           10 ps        20 ps        20 ps
   Hold buffers after the tree            3,155        20,798       2,849
   Hold buffers at global route           1,132        1,554        19,263
   Cells, routed                          122,163      140,207      140,381
   Setup WNS, SS, routed (ps)             +27.4        +24.4        +13.1
   Hold WNS, FF, routed (ps)              +3.6         +13.7        +11.9
   Global route overflow                  14           22           6
   Router violations                      0            0            0
   =====================================  ===========  ===========  ===========

About 18,000 endpoints meet hold by 10 to 20 ps, with placement parasitics
after the tree and with global-route parasitics alike, so a 20 ps margin
costs some 18,000 buffers wherever it is applied. The margin stays at
10 ps. The thin paths are few and of one kind: from a scan_in port to the
first flop of its chain, which the reordering makes the chain's
latest-clocked flop, while the port's budget counts from the tree's mean
arrival. Each scan_in port now gets three buffers in a row instead of one,
about 25 ps at FF on paths with 4 ns of setup to spare (layout_r12).

4 Clocks (layout_r9)
====================

scripts/check_clocks.tcl on layout_r9's final layout, with its parasitics:

::

   PASS  func     slow  clk_core   u_occ_core sinks  26954  insertion   247 to   286 ps  skew   39 ps  macros 247 to 261 ps
   PASS  func     slow  clk_rx     u_occ_rx   sinks   1504  insertion   159 to   163 ps  skew    4 ps
   PASS  shift    slow  clk_shift  u_occ_rx   sinks   1504  insertion   257 to   262 ps  skew    4 ps
   PASS  func     fast  clk_core   u_occ_core sinks  26954  insertion   156 to   184 ps  skew   28 ps  macros 156 to 172 ps
   12 passed, 0 failed

The core tree is 36 ps over its budget of 250 ps at SS and within it at FF.
The macros run 25 to 39 ps ahead of the latest register.

5 Sign-off on the layout of 03:35
=================================

The full sign-off run on a layout of this netlist (the flow as of 03:35)
passed placement, grid, macros, LVS (traced metal, no deck for ASAP7) and
parasitics, and failed these items that touch the layout:

::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_core_n, rst_rx_n
   fail removal/shift/SS: -0.06937 ns, rst_core_n to u_rst_core.u_second/SETN
   fail hold/shift/SS: -0.01701 ns, rx_data[0] to u_ingress.in_data[0]$_DFF_P_/D

The reset ports drive the kept reset synchronizers, so the flow's port
buffering passed them over. The flow now buffers every such port after
global placement. The flow SDC has no shift-mode budgets on the ports, so
repair never saw the removal and the shift hold paths. The setup and hold
failures from scan_in to the chain heads' SI in func mode come from the
mode SDCs, which still time SI there.

6 Not checked
=============

The drop analysis with the bumps and DRC were still running in that sign-off
run when this record was written.
