.. ============================================================================
.. layout_r17.rst : first layout in the fixed outline
.. ============================================================================

=====================================================
Run layout_r17: the closure RTL in the fixed outline
=====================================================

1 Run
=====

Three RTL changes came after layout_r16. The lane takes its noise from a
new 128-bin tail and ramps the SSS weight in (lane unit datasheet, sections
5.6 and 7.4), because the late-path noise check failed at 45 and 55 bins.
A first-path alias guard keeps the origin off the image of a late path
(section 7.6). No array index leaves its array at either lane count, so
the equivalence proof needs no allowance for x. The floorplan now keeps the
outline of the frozen RTL (core 210.60 x 256.50 um, die 56,055 um2) and
checks the starting utilization against 66%.

The flow ran with ``make synth layout`` at commit 494fccb, and sign-off
timing was read with ``signoff run signoff/ssbm.toml --only
slack,electrical,clocks,goals,size``. Table 1 compares it with layout_r16.

.. table:: Table 1. layout_r16 and layout_r17

   =======================================  ==========  ==========
   Figure                                   layout_r16  layout_r17
   =======================================  ==========  ==========
   Cells, synthesis                         111,740     111,861
   Cells, routed                            123,489     124,847
   SLVT share                               16.8%       18.5%
   Starting utilization                     65.95%      66.11%
   Utilization, routed                      68.6%       68.9%
   Setup WNS, placed, ideal clocks (ps)     -330.2      -98.8
   Global route overflow, last iteration    17          68
   Setup WNS, routed, SS, flow (ps)         +3.1        +7.4
   Hold WNS, routed, FF, flow (ps)          +5.2        +1.5
   Setup WNS, sign-off, SS (ps)             +29.9       +21.7
   Hold WNS, sign-off, FF (ps)              +5.8        +0.5
   Router violations                        0           0
   =======================================  ==========  ==========

2 Hold at the fast corner
=========================

Sign-off met every bar, but hold at FF kept only 0.5 ps, on the write
data of the RE buffer's third macro. The five worst hold endpoints all end
on SRAM pins and the sixth, 10.4 ps, on the FIFO::

   Startpoint: u_rebuf.wr_data[28]$_DFF_P_
   Endpoint: u_rebuf.g_macro[2].u_ram.u_macro
                                           0.0005   slack (MET)
   Startpoint: u_accum.u_loop.ram_address[5]$_DFF_P_
   Endpoint: u_accum.u_loop.g_macro[0].u_ram.u_macro
                                           0.0034   slack (MET)

The flow repairs hold after the tree with a margin of 10 ps, and routing
then takes about 9 ps of it on these pins. The fakeram pins sit on one
edge and need about 50 ps of hold, so a few ps of routing detour decide
them. The next run keeps a repair margin of 15 ps (commit 71374e3 of
``flow/config.mk``), which costs a few hold buffers on paths with over
20 ps of setup slack.

The worst setup path at SS moved from the accumulator's loop to the FFT's
energy multiplier (u_fft.in_q[4] to u_fft.u_energy.a_q_hl[14], +21.7 ps).
The loop's worst path is +29.3 ps in the flow's report.

3 Own checks
============

``make equiv-layout layout-check clock-check`` passed: the routed netlist
is proved equal to the RTL without an allowance for x, the floorplan and
scan checks pass 17 of 17 (start utilization 66.11%, 80 chains of 356 to
375 flops), and the clock check passes 12 of 12. The core tree's skew is
56 ps at SS against the limit of 60 ps, with insertion of 267 to 322 ps.
