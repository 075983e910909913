.. ============================================================================
.. layout_r46.rst : layout of release 1.3.3's RTL
.. ============================================================================

==========================================
Run layout_r46: release 1.3.3's layout
==========================================

1 Synthesis
===========

Release 1.3.3 changes the tracker twice. A result measured with another
origin than its report's is added aligned to that origin, through a claim
of its slot and a shifted add of all eight words, and a burst end during
the slot search is no longer a boundary, while its update no longer waits
for the search. The layout is a new run of the whole flow on the RTL of
commit 9d67a15. The outline, the pinned core, the pin table and every flow
setting are those of release 1.3.2.

Table 1 compares the netlists at 606 ps. Release 1.3.2's row is run
layout_r45's.

.. table:: Table 1. Synthesis at 606 ps

   ============================  ========  ===========  =========  ==========  =================
   Netlist                       Cells     Area (um2)   Registers  Estimate    Start utilization
   ============================  ========  ===========  =========  ==========  =================
   release 1.3.2 (layout_r45)    110,345   33,483.8     28,615     -209 ps     66.46%
   release 1.3.3 (layout_r46)    109,619   33,429.6     28,664     -188 ps     66.36%
   ============================  ========  ===========  =========  ==========  =================

The whole netlist is 726 cells smaller although the tracker grows. The
tracker synthesized alone at 678 ps gives 16,142 cells and 6,118 registers
against 15,454 and 6,079 for release 1.3.2's tracker in the same session
(backend unit datasheet, Table 8.1), so the rest of the difference lies
within the spread of about 1% that the synthesis seed gives.

2 Layout
========

The run is ``make layout`` at eight threads of the layout. It took 9.5
minutes from the netlist to the hand-off views. Setup and hold below are
the ECO stage's, with the routed extraction and the flow SDC at 606 ps.

.. code-block:: text

   eco.rpt
                                        before   after hold     after Vt
   hold ends under margin, FF                1            0            0
   setup WNS SS (ps)                     14.01         7.65         7.98
   setup WNS FF (ps)                    107.17       107.17       107.17
   hold WNS SS (ps)                       6.86        19.68        19.68
   hold WNS FF (ps)                       6.09         6.59         6.59
   SLVT cells                            32085        32085        21219

   final_timing.rpt
   slow  setup     13.90 ps  hold     11.31 ps
   fast  setup    107.17 ps  hold      4.95 ps

   stage_5_route.rpt
   cells 128472 (SLVT 16.5%), cell area 21096 um2, utilization 69.8%
   u_fft.u_twiddle3 -> u_fft.u_twiddle3                             76      13.9
   u_fft.u_stage8 -> u_fft.u_stage8                                  7      17.4
   g_lane[0].u_lane -> g_lane[0].u_lane                            235      18.3

In the routed layout the tracker's worst path within the unit keeps 28.9
ps (23.1 ps in layout_r45). Table 2 sets the run beside layout_r45. Clock figures come from the
project's clock check on the final layout.

.. table:: Table 2. layout_r45 and layout_r46

   ===================================  ===================  ===================
   Figure                               layout_r45           layout_r46
   ===================================  ===================  ===================
   Setup WNS at SS, 606 ps (ECO stage)  +10.7 ps             +8.0 ps
   Hold WNS at FF / SS (ECO stage)      +7.0 / +20.4 ps      +6.6 / +19.7 ps
   Cells, routed                        126,799              128,472
   SLVT share of cells                  15.7%                16.5%
   Final utilization                    69.16%               69.38%
   Core tree, SS: insertion, skew       304 to 347, 43 ps    298 to 348, 50 ps
   Core tree, FF: insertion, skew       194 to 224, 31 ps    191 to 221, 30 ps
   rx tree, SS / FF: skew               14 / 9 ps            21 / 15 ps
   Gated macro pins, least margin       4 ps SS, 3 ps FF     10 ps SS, 4 ps FF
   Hold buffers, all stages (census)    4,905                5,336
   ===================================  ===================  ===================

3 Checks
========

Each check was run on this layout from the build folder of the run.

.. table:: Table 3. Checks of the layout

   =====================  ============================================================
   Check                  Result
   =====================  ============================================================
   make layout-check      19 of 19 pass, pin table equal (316 rows)
   make clock-check       27 passed, 0 failed
   make macro-paths       14 macros timed at both corners
   make hold-census       5,336 hold buffers classed by endpoint
   make vt-share          3 passed, SLVT 16.5%, start 66.36%, final 69.38%
   =====================  ============================================================
