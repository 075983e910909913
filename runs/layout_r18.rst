.. ============================================================================
.. layout_r18.rst : hold repair margin raised to 15 ps
.. ============================================================================

=================================================
Run layout_r18: hold repair margin raised to 15 ps
=================================================

1 Run
=====

Layout_r17 met every bar, but hold at FF kept only 0.5 ps on the write
data of the RE buffer's third macro. The flow repaired hold after the tree
with a margin of 10 ps, and routing took about 9 ps of it on the macro
pins. This run raises the margin to 15 ps (``HOLD_SLACK_MARGIN`` in
``flow/config.mk``) and changes nothing else. RTL, constraints and
floorplan are those of layout_r17.

The flow ran with ``make synth layout THREADS=8 LAYOUT_THREADS=8`` at
commit 2ee7c42 from an empty build folder. Sign-off timing was read with
``signoff run signoff/ssbm.toml --only slack,electrical,clocks,goals,size
-j 8``. Table 1 compares the two runs.

.. table:: Table 1. layout_r17 and layout_r18

   =======================================  ==========  ==========
   Figure                                   layout_r17  layout_r18
   =======================================  ==========  ==========
   Cells, synthesis                         111,861     111,861
   Cells, routed                            124,847     127,207
   SLVT share                               18.5%       18.9%
   Starting utilization                     66.11%      66.11%
   Utilization, routed                      68.9%       69.2%
   Global route overflow, last iteration    68          65
   Setup WNS, routed, SS, flow (ps)         +7.4        +10.2
   Hold WNS, routed, FF, flow (ps)          +1.5        +11.5
   Setup WNS, sign-off, SS (ps)             +21.7       +23.2
   Hold WNS, sign-off, FF (ps)              +0.5        +9.3
   Router violations                        0           0
   =======================================  ==========  ==========

2 Paths
=======

Hold at FF gained 8.8 ps for 2,360 more cells, most of them hold buffers
before the SRAM pins. The worst hold endpoints are still the RE buffer's
third macro, then the lane's phase C queue::

   Startpoint: u_rebuf.wr_mask[47]$_DFF_P_
   Endpoint: u_rebuf.g_macro[2].u_ram.u_macro
                                           0.0093   slack (MET)
   Startpoint: g_lane[0].u_lane.u_phase_c.log_edge[9]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_phase_c.g_queue[0].entry[13]$_DFF_P_
                                           0.0109   slack (MET)

The worst setup path at SS stays in the forward transform's energy
multiplier, from the input register to the first partial product::

   Startpoint: u_fft.in_i[10]$_DFF_P_
   Endpoint: u_fft.u_energy.a_i_hl[15]$_DFF_P_
                                           0.0232   slack (MET)

The accumulator's read-modify-write loop is not among the five worst setup
paths.

The global router's overflow of 65 tracks lies in 55 gcells. Of them, 33
are in the channel at x = 170 to 180 um, y = 170 to 180 um, where the gap
between the east profile memories meets the column between the two east
macro columns, and 17 in the south-west corner at x = 20 to 40 um, where
the forward transform's register file sits. The detailed router cleared
both with no violation.

3 If either gets worse
======================

If hold at FF drops toward zero again on the SRAM pins, the next step is a
hold ECO on the routed database: insert delay cells on the few endpoints
below 5 ps with the router's incremental mode, and time the result at FF
with the final parasitics before sign-off. Raising the margin again would
cost buffers on every path inside it, so it is the second choice.

If setup at SS falls below zero in the energy multiplier, the first step
is to read the path for a driver that the flow left weak, and to size it
in the ECO stage. The RTL change after that is one more register between
the input register and the partial products, at one cycle of latency on
the energy and its valid. If the accumulator's loop becomes the worst
again, the same order holds: sizing first, and a loop change only with its
pair tests (tb_profile_pairs) run again. Neither was needed in this run.

4 Own checks
============

``make equiv-layout layout-check clock-check`` passed on this layout: the
routed netlist is proved equal to the RTL with only unset registers set,
the floorplan and scan checks pass 17 of 17 (start utilization 66.11%, 80
chains of 356 to 375 flops, SLVT 18.9%), and the clock check passes 12 of
12. Table 2 gives the clock check's trees.

.. table:: Table 2. Clock trees of layout_r18

   =============  ======  =========  =====  ==============  ====
   Mode           Corner  Clock      Tree   Insertion (ps)  Skew
   =============  ======  =========  =====  ==============  ====
   func, capture  SS      clk_core   core   265 to 321      55
   func, capture  SS      clk_rx     rx     161 to 165      4
   shift          SS      clk_shift  core   263 to 318      55
   shift          SS      clk_shift  rx     274 to 278      4
   func, capture  FF      clk_core   core   172 to 207      34
   func, capture  FF      clk_rx     rx     104 to 110      6
   shift          FF      clk_shift  core   171 to 206      35
   shift          FF      clk_shift  rx     182 to 188      6
   =============  ======  =========  =====  ==============  ====

The core tree's skew at SS, 55 ps, is within 5 ps of the limit of 60 ps,
as in layout_r17 (56 ps). No change was made for it in this run.
