.. ============================================================================
.. layout_r44.rst : layout of release 1.3.1's mended RTL
.. ============================================================================

==========================================
Run layout_r44: release 1.3.1's layout
==========================================

1 Synthesis
===========

Release 1.3.1 changes the RTL of the lane, the tracker, the accumulator, the
report and the parser, so the layout is a new run of the whole flow rather
than an ECO on layout_r43's database. The outline, the pinned core, the pin
table and every flow setting are those of release 1.3. Synthesis now keeps
the best of three seeds by its estimate, because a single build of the
mended RTL moved by about 1% in area with the seed, more than the half
point of starting utilization that the floorplan check allows.

Table 1 compares the netlists at 606 ps. Release 1.3's row is run
layout_r42's.

.. table:: Table 1. Synthesis at 606 ps

   ==========================  ========  ===========  =========  ==========  =================
   Netlist                     Cells     Area (um2)   Registers  Estimate    Start utilization
   ==========================  ========  ===========  =========  ==========  =================
   release 1.3 (layout_r42)    110,257   33,351.7     not read   -252 ps     66.26%
   release 1.3.1 (layout_r44)  109,024   33,347.3     28,464     -207 ps     66.17%
   ==========================  ========  ===========  =========  ==========  =================

2 Layout
========

The run is ``make layout`` at eight threads of the layout, built from the
files of commit 58afc52. It took 12 minutes from the netlist to the hand-off
views. Setup and hold below are the ECO stage's, with the routed
extraction and the flow SDC at 606 ps.

.. code-block:: text

   eco.rpt
                                        before   after hold     after Vt
   hold ends under margin, FF               53            0            0
   setup WNS SS (ps)                     11.68        11.68        11.68
   hold WNS SS (ps)                       4.31         5.03         5.03
   hold WNS FF (ps)                       6.78         6.78         6.78
   SLVT cells                            29889        29889        22850

   stage_5_route.rpt
   cells 125802 (SLVT 18.2%), cell area 20831 um2, utilization 69.3%
   u_fft.u_twiddle3 -> u_fft.u_twiddle3                             97      11.7
   u_fft.u_stage3 -> u_fft.u_stage3                               1038      11.8

Table 2 sets the run beside layout_r43, release 1.3's layout. Clock figures
come from the project's clock check on the final layout.

.. table:: Table 2. layout_r43 and layout_r44

   ===================================  ===================  ===================
   Figure                               layout_r43           layout_r44
   ===================================  ===================  ===================
   Setup WNS at SS, 606 ps              +4.1 ps              +11.7 ps
   Hold WNS at FF / SS                  +5.2 ps / not read   +6.8 / +5.0 ps
   Cells, routed                        127,386              125,802
   SLVT share of cells                  17.9%                18.2%
   Final utilization                    69.10%               68.89%
   Core tree, SS: insertion, skew       280 to 330, 49 ps    313 to 347, 34 ps
   Core tree, FF: insertion, skew       186 to 215, 29 ps    196 to 222, 25 ps
   rx tree, SS / FF: skew               10 / 9 ps            17 / 10 ps
   Gated macro pins, least margin       1 ps SS, 6 ps FF     2 ps SS, 1 ps FF
   Hold buffers, all stages (census)    4,879                4,895
   ===================================  ===================  ===================

The worst setup paths at 606 ps stay inside the forward transform's
register stage 3 and its twiddle multiplier, as in release 1.3. Of the
changed units, the report's moments keep 14.4 ps, the accumulator's loop
15.8 ps and the tracker 18.8 ps. The core tree is 33 ps later than layout_r43's at SS and
15 ps tighter in skew. The least margin of a gated macro pin is now the
register file of the inverse transform's stage 1 at FF, 1 ps inside the
registers' span.

3 Checks
========

Each check was run on this layout from the build folder of the run.

.. table:: Table 3. Checks of the layout

   =====================  ============================================================
   Check                  Result
   =====================  ============================================================
   make layout-gate       8 of 8 pass after make layout-ci wrote its checks, setup
                          +0.012 ns, hold +0.005 ns, no router DRC
   make layout-check      19 of 19 pass, pin table equal to release 1.3's (316 rows)
   make clock-check       27 passed, 0 failed
   make macro-paths       14 macros timed at both corners
   make hold-census       4,895 hold buffers classed by endpoint
   make scan-shift        86 passed, 0 failed, 80 chains of 355 to 378 flops
   make reset-x           13 passed, 0 failed
   make vt-share          3 passed, SLVT 18.2%, start 66.17%, final 68.89%
   =====================  ============================================================

The floorplan check first failed gate_test_enables on this layout, with
125 clock gates reported as not driven by scan_en: repair had put CKINVDCx16
inverters in the scan_en tree, which the check did not follow. The check
now follows clock inverters as it follows other inverters, and passes.
