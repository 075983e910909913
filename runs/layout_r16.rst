.. ============================================================================
.. layout_r16.rst : layout of the profile accumulator change
.. ============================================================================

=====================================================
Run layout_r16: layout of the profile accumulator fix
=====================================================

1 Run
=====

The profile_rmw run of commit 899ebd5 failed on the RTL of the freeze: a
walk that locked a slot after the first word of a result's add reported
that slot from one word. Commit f88da3b lets such an add finish before the
walk's first read (back-end datasheet, section 3.5), which adds a flag, a
7-bit slot register and two compares to the profile accumulator. The whole
flow ran again from synthesis with ``make synth layout`` at commit f88da3b
with no change to constraints or layout scripts. Table 1 compares it with
layout_r15, the layout of the sign-off runs signoff_r3 and signoff_r4.

.. table:: Table 1. layout_r15 and layout_r16

   =======================================  ==========  ==========
   Figure                                   layout_r15  layout_r16
   =======================================  ==========  ==========
   Cells, routed                            125,461     123,489
   SLVT share                               17.3%       16.8%
   Core (um)                                210.71 x    210.60 x
                                            256.50      256.50
   Starting utilization                     65.96%      65.95%
   Utilization, routed                      68.8%       68.6%
   Setup WNS, placed, ideal clocks (ps)     -95.0       -330.2
   Hold buffers, after the tree             3,719       3,602
   Hold buffers, at global route            1,788       1,106
   Global route overflow, last iteration    23          17
   Setup WNS, routed, SS (ps)               +10.5       +3.1
   Hold WNS, routed, FF (ps)                +4.5        +5.2
   Router violations                        0           0
   =======================================  ==========  ==========

Placement with ideal clocks read a worse start in the FFT's third twiddle
multiplier (u_fft.u_twiddle3, -330.2 ps against -95.0) although that unit
did not change, and repair after the tree recovered it. The worst routed
clk_core endpoints are now in the accumulator's read-modify-write loop
(u_accum.u_loop, +25.6 ps) and the lane (+26.1 ps).

2 Own checks
============

The project's own checks on layout_r16 (``make layout-check clock-check
scan-shift reset-x vt-share``) all pass:

::

   scan_chains  80 chains, 354 to 375 flops, one domain each
   slvt_share   16.8% of 123489 cells, at most 35%
   func  slow clk_core  u_occ_core sinks 26977  insertion 265 to 302 ps  skew 36 ps  macros 265 to 276 ps
   func  fast clk_core  u_occ_core sinks 26977  insertion 173 to 199 ps  skew 26 ps  macros 173 to 183 ps
   scan shift   86 passed, 0 failed
   reset-x      outputs last unknown at 0 ps after the release
   start_utilization 65.95%, final_utilization 68.21%

The sign-off of this layout is run signoff_r5.
