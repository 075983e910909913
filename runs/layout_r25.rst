.. ============================================================================
.. layout_r25.rst : core tree skew with clock gates, final layout
.. ============================================================================

================================================================
Runs layout_r24 to layout_r28: core tree skew and the final layout
================================================================

1 Runs
======

These runs took the netlist of synth_r5 (commit 603441d, 105,832 cells)
to GDS with ``make layout-final THREADS=8 LAYOUT_THREADS=8``, after the
scan swap had been mended (run layout_r19, section 4). They changed only
the clock tree step. The tree builder's own figures come from its log
(CTS-0901, CTS-0912), the routed skew from the project's clock check
(``make clock-check``) on the final database. Table 1 lists them.

.. table:: Table 1. Clock tree settings and results

   ==========  ==========================================  ==============  =============  ===============
   Run         Tree settings                               Tree's own      Routed, SS     Verdict
                                                           skew, latency   core skew
   ==========  ==========================================  ==============  =============  ===============
   layout_r24  release settings (24 sinks in 40 um, no     not read        not read       stopped in the
               bound)                                                                     tree step
   layout_r25  bound 35 ps                                 35.2 ps,        61 ps          fails by 1 ps
                                                           305 to 340 ps
   layout_r26  bound 35 ps, 20 sinks in 30 um              32.7 ps,        91 ps          a north macro
                                                           299 to 332 ps                  72 ps late
   layout_r27  as r26, gated macros on taps up to 200 um   not read        not read       ECO fails, setup
               away, hung directly                                                        -11.7 ps at SS
   layout_r28  as r27, through a buffer at the tap         32.7 ps,        59 ps          passes
                                                           299 to 332 ps
   ==========  ==========================================  ==============  =============  ===============

Trials of the tree step alone, on the placed database of layout_r24,
gave the tree's own skew for other settings: a bound of 25 ps gave
34.3 ps at a later latency (326 to 360 ps), no skew on purpose
(``-may_skew 0``) changed nothing, a tree built without timing gave
40.6 ps, and clusters of 16 sinks in 30 um gave 35.1 ps at 321 to 357 ps.
Clusters of 20 sinks in 30 um were the only change that lowered it.

2 Causes and fixes
==================

The tree builder bounds skew at a tenth of the period (68 ps) unless told
otherwise. With 984 clock gates the core tree of layout_r23 spread to
66 ps, and a bound of 35 ps still left 61 ps after routing, which adds
about 25 ps to the tree's own skew (CTS-0912: "routing may add 24.6 ps").
Smaller clusters shortened the leaf wires, but in layout_r26 the profile
macro at the north end of the west column ran 72 ps late::

   Clock: u_accum_u_loop_g_macro_0_u_ram_u_gate_u_gate tried 16 taps, ahead -63.4 -76.3 -72.1 ...

The north end lies furthest from the clock root at the south edge, and no
tap within 100 um ran far enough ahead. layout_r27 let the gate take a tap
up to 200 um away, hung directly. That found early taps (19.4 and 6.9 ps
ahead for the two northern macros) but the long wire on an upper tap
slowed its whole subtree: a slot register of the tracker came to 397 ps,
beyond the 380 ps limit, and the flow constraint's reference pin for the
port budgets, chosen near the mean arrival before the macros were hung,
was that register. The report's input path from rpt_tready then missed
setup by 11.7 ps at SS, and the ECO stage failed as it should::

   Error: eco.tcl, 437 ECO failed: setup at SS is -11.68 ps

layout_r28 places the gated macro's buffer at the tap instead, so the tap
drives one pin and the buffer drives the long wire. The northern profile
macros then run 17 and 32 ps late, inside the registers' own spread.

3 The final layout
==================

layout_r28 is the layout of release 1.1. Its worst setup paths at SS with
the final parasitics lie in the forward transform's twiddle multiplier and
the lane's tail weight, its worst hold at FF on a tracker slot::

   Startpoint: u_fft.u_twiddle2.p_k1_high[1]$_DFF_P_
   Endpoint: u_fft.u_twiddle2.out_re[13]$_DFF_P_              21.6   slack (MET)
   Startpoint: g_lane[0].u_lane.u_phase_c.tail_scaled[2]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_phase_c.u_tail_weight.low_q[19]$_DFF_P_  22.5   slack (MET)
   Startpoint: u_tracker.entry_owner[77]$_DFF_P_
   Endpoint: u_tracker.g_slot[118].owner_n[0]$_DFF_P_          5.1   slack (MET)

The ECO stage (``reports/.../eco.rpt``) found 12 endpoints below 5 ps at
FF, the worst at +0.8 ps, and buffered them all in one round; the router
left no violation. It then swapped 5,498 SLVT cells back to LVT::

                                        before   after hold     after Vt
   hold endpoints < 5 ps, FF                12            0            0
   setup WNS SS (ps)                     21.49        21.49        21.59
   hold WNS FF (ps)                       0.83         5.06         5.06
   SLVT cells                            21851        21851        16353
   leakage SS (mW)                       4.890        4.890        4.660

Global routing ended with 96 tracks of overflow on 93 gcell edges (the
release's layout_r18 had 65), in the channel between the east macro
columns and by the forward transform's register files, and detailed
routing cleared them with no violation. The layout picture is
``doc/ssbm_layout.png``.

Table 2 gives the project's clock check. The core tree's skew at SS is
59 ps against the limit of 60 ps, so 1 ps is left. Its latest sinks are
the two northern profile macros behind their gates (up to 343 ps) and its
earliest are registers of the report's arithmetic (284 ps). What moves it
is the tap that the northern gated macros find: a tap run further ahead
there, or the macros' early window, moves the skew by up to the 32 ps by
which the later macro now runs behind the mean. Hold into those two
macros is repaired to the macros' 15 ps margin at their late clock.

.. table:: Table 2. Clock check of layout_r28

   =============  ======  =========  =====  ==============  ====  ============
   Mode           Corner  Clock      Tree   Insertion (ps)  Skew  Macros (ps)
   =============  ======  =========  =====  ==============  ====  ============
   func, capture  SS      clk_core   core   284 to 343      59    291 to 343
   func, capture  SS      clk_rx     rx     194 to 201      7     none
   shift          SS      clk_shift  core   284 to 342      59    291 to 342
   shift          SS      clk_shift  rx     288 to 295      7     none
   func, capture  FF      clk_core   core   164 to 217      53    164 to 204
   func, capture  FF      clk_rx     rx     128 to 133      5     none
   shift          FF      clk_shift  core   164 to 217      53    164 to 204
   shift          FF      clk_shift  rx     195 to 201      5     none
   =============  ======  =========  =====  ==============  ====  ============

Own checks on layout_r28: floorplan and scan 17 of 17 (start utilization
65.96%, 80 chains of 358 to 378 flops), scan shift 86 of 86, SLVT share 3
of 3, clock check 12 of 12, and the routed netlist proved equal to the RTL
with ``scan_en`` at 0 (``make equiv-layout``, exit 0). Table 3 compares the
final layout with release 1.0.

.. table:: Table 3. layout_r18 (release 1.0) and layout_r28

   =======================================  ==========  ==========
   Figure                                   layout_r18  layout_r28
   =======================================  ==========  ==========
   Cells, synthesis                         111,861     105,832
   Cells, routed                            127,207     122,185
   Hold buffers                             8,444       7,002
   Spare cells                              0           1,040
   SLVT share                               18.9%       13.4%
   Core                                     210.60 x    209.79 x
                                            256.50 um   256.50 um
   Starting utilization                     66.11%      65.96%
   Setup WNS, routed, SS, flow (ps)         +10.2       +21.6
   Hold WNS, routed, FF, flow (ps)          +11.5       +5.1
   Router violations                        0           0
   =======================================  ==========  ==========

The flow's hold figure of layout_r28 counts register paths at their own
5 ps margin, and the macro pins with their extra 10 ps. Not run on these
layouts before the whole sign-off: gate-level simulation and the
sign-off's DRC and LVS.
