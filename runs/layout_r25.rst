.. ============================================================================
.. layout_r25.rst : core tree skew with clock gates, final layout
.. ============================================================================

==================================================================
Runs layout_r24 to layout_r29: core tree skew and the final layout
==================================================================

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
   layout_r28  as r27, through a buffer at the tap         32.7 ps,        59 ps          passes, but the
                                                           299 to 332 ps                  OCC gates' test
                                                                                          enable on scan_en
   layout_r29  as r28, OCC gates keep their tied test      not read        40 ps          passes
               enable (commit df2c24f)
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

3 The OCC gates' test enable
============================

A reading of the final DEF of layout_r28 for the integration notes found
the test enable of both OCCs' functional and shift gates on scan_en. The
RTL ties them low, so that the functional gate stays shut in shift. The
scan swap of commit bf78ba0 had moved every gate whose test enable was
tied low onto scan_en, to mend the inferred gates, and the OCCs' gates
with them. In shift the trees would then have carried clk_core or clk_rx
besides clk_shift. No check had caught it: the scan shift check runs
clk_shift alone, the equivalence proofs hold scan_en at 0, and the OCC
simulation runs the RTL. Commit df2c24f leaves the OCCs' gates alone in
the scan swap, and the floorplan check now holds the test enable of every
clock gate (item gate_test_enables). It fails on a copy of the placed DEF
with the core OCC's functional gate moved onto scan_en::

   FAIL  gate_test_enables  984 clock gates, 1 with the wrong test enable u_occ_core.u_func_gate

4 The final layout
==================

layout_r29 is the layout of release 1.1, made by ``make layout-final`` at
commit df2c24f from the netlist of synth_r5. Its worst setup paths at SS
with the final parasitics lie in the forward transform's energy
multiplier and the profile loop's bypass, its worst hold at FF in the
lane's phase C::

   Startpoint: u_fft.u_energy.a_q_hh[2]$_DFF_P_
   Endpoint: u_fft.u_energy.b_energy[27]$_DFF_P_                    9.0   slack (MET)
   Startpoint: u_accum.u_loop.last_data[135]$_DFF_P_
   Endpoint: u_accum.u_loop.write_data[157]$_DFF_P_                10.8   slack (MET)
   Startpoint: g_lane[0].u_lane.u_phase_c.gain_2[7]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_phase_c.u_correct.low_q[7]$_DFF_P_   7.3   slack (MET)

The profile loop's bypass is among the worst setup paths again, 10.8 ps
at SS in the flow's own timing. The ECO stage (``reports/.../eco.rpt``)
found no endpoint below 5 ps at FF, so it routed nothing again, and it
swapped 7,019 SLVT cells back to LVT::

                                        before   after hold     after Vt
   hold endpoints < 5 ps, FF                 0            0            0
   setup WNS SS (ps)                      9.00         9.00         9.00
   hold WNS FF (ps)                       7.32         7.32         7.32
   SLVT cells                            23797        23797        16778
   leakage SS (mW)                       4.980        4.980        4.680

Global routing ended with 35 tracks of overflow on 35 gcell edges (the
release's layout_r18 had 65), and detailed routing cleared them with no
violation. The layout picture is ``doc/ssbm_layout.png``.

Table 2 gives the project's clock check. The core tree's skew at SS is
40 ps against the limit of 60 ps, so 20 ps are left, and 45 ps at FF. The
same tree settings gave 59 ps in layout_r28, whose placement differed only
by the four rewired test enables, so the margin is a property of the run
as much as of the settings. What moves it is the tap that the two
northern profile macros find (they ran 17 and 32 ps behind the mean in
layout_r28) and the spread of the gated branches, of which the tracker's
128 slot gates are the latest.

.. table:: Table 2. Clock check of layout_r29

   =============  ======  =========  =====  ==============  ====  ============
   Mode           Corner  Clock      Tree   Insertion (ps)  Skew  Macros (ps)
   =============  ======  =========  =====  ==============  ====  ============
   func, capture  SS      clk_core   core   298 to 338      40    302 to 325
   func, capture  SS      clk_rx     rx     166 to 188      22    none
   shift          SS      clk_shift  core   297 to 336      40    300 to 324
   shift          SS      clk_shift  rx     288 to 309      22    none
   func, capture  FF      clk_core   core   176 to 220      45    175 to 204
   func, capture  FF      clk_rx     rx     106 to 123      17    none
   shift          FF      clk_shift  core   175 to 220      45    175 to 203
   shift          FF      clk_shift  rx     188 to 205      17    none
   =============  ======  =========  =====  ==============  ====  ============

Own checks on layout_r29: floorplan and scan 18 of 18 (start utilization
65.92%, 80 chains of 358 to 378 flops, every clock gate's test enable as
it must be), scan shift 86 of 86, SLVT share 3 of 3, clock check 12 of 12,
and the routed netlist proved equal to the RTL with ``scan_en`` at 0
(``make equiv-layout``, exit 0). Table 3 compares the final layout with
release 1.0.

.. table:: Table 3. layout_r18 (release 1.0) and layout_r29

   =======================================  ==========  ==========
   Figure                                   layout_r18  layout_r29
   =======================================  ==========  ==========
   Cells, synthesis                         111,861     105,832
   Cells, routed                            127,207     123,386
   Hold buffers                             8,444       8,165
   Spare cells                              0           1,040
   SLVT share                               18.9%       13.6%
   Core                                     210.60 x    209.79 x
                                            256.50 um   256.50 um
   Starting utilization                     66.11%      65.92%
   Setup WNS, routed, SS, flow (ps)         +10.2       +9.0
   Hold WNS, routed, FF, flow (ps)          +11.5       +7.3
   Global route overflow                    65          35
   Router violations                        0           0
   =======================================  ==========  ==========

The hold buffers fell by 279 only, although register paths are repaired
to 5 ps instead of 15. The likely cause, not measured here, is the 752
inferred gates: their registers are clocked behind a gate, later than the
registers that feed them, and need hold buffers that release 1.0 did not. The flow's hold figure counts
register paths at their own 5 ps margin and the macro pins with their
extra 10 ps. Gate-level simulation, DRC and LVS were left to the whole
sign-off (run signoff_r8).
