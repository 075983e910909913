.. ============================================================================
.. layout_r45.rst : layout of release 1.3.2's RTL
.. ============================================================================

==========================================
Run layout_r45: release 1.3.2's layout
==========================================

1 Synthesis
===========

Release 1.3.2 changes the tracker's slot search (the reads skip beams
without a run count, a 128-bit slot_waiting mask and a pace counter open
the slots it gives, and the next walk waits only for the reads), so the
layout is a new run of the whole flow. The outline, the pinned core, the
pin table and every flow setting are those of release 1.3.1. The first
run of this netlist stopped in the floorplan stage, whose gate read 66.50%
against the window of 66 +/- 0.5%. That gate counts scan flops by an
estimate of the swap, and the floorplan DEF holds 66.46%, inside the
window. This run was made with the gate widened to one point (commit
f40e1e0). The gate now allows 0.1 point for its estimate beyond the
half-point window (flow/floorplan.mk), which passes the same netlist, and
the floorplan check judges the window on the DEF. The gate only stops the
stage, so the layout does not depend on it.

Table 1 compares the netlists at 606 ps. Release 1.3.1's row is run
layout_r44's.

.. table:: Table 1. Synthesis at 606 ps

   ============================  ========  ===========  =========  ==========  =================
   Netlist                       Cells     Area (um2)   Registers  Estimate    Start utilization
   ============================  ========  ===========  =========  ==========  =================
   release 1.3.1 (layout_r44)    109,024   33,347.3     28,464     -207 ps     66.17%
   release 1.3.2 (layout_r45)    110,345   33,483.8     28,615     -209 ps     66.46%
   ============================  ========  ===========  =========  ==========  =================

The floorplan stage's own estimate, with spares and scan, read 66.50%; the
floorplan check and the utilization check on the floorplan DEF read 66.46%. The tracker
synthesized alone grows by 561 cells and 151 registers (backend unit
datasheet, Table 8.1).

2 Layout
========

The run is ``make layout`` at eight threads of the layout, built from the
files of commit f40e1e0. It took 9 minutes from the netlist to the hand-off
views. Setup and hold below are the ECO stage's, with the routed extraction
and the flow SDC at 606 ps.

.. code-block:: text

   eco.rpt
                                        before   after hold     after Vt
   hold ends under margin, FF               59            0            0
   setup WNS SS (ps)                     10.72        10.72        10.72
   hold WNS SS (ps)                       7.49        20.43        20.43
   hold WNS FF (ps)                      -0.85         7.07         7.02
   SLVT cells                            28864        28864        19905

   stage_5_route.rpt
   cells 126799 (SLVT 15.7%), cell area 20982 um2, utilization 69.6%
   u_fft.u_twiddle2 -> u_fft.u_twiddle2                            103      10.7
   u_fft.u_stage3 -> u_fft.u_stage3                                249      19.7
   u_tracker -> u_tracker                                            8      23.1

Table 2 sets the run beside layout_r44, release 1.3.1's layout. Clock
figures come from the project's clock check on the final layout.

.. table:: Table 2. layout_r44 and layout_r45

   ===================================  ===================  ===================
   Figure                               layout_r44           layout_r45
   ===================================  ===================  ===================
   Setup WNS at SS, 606 ps              +11.7 ps             +10.7 ps
   Hold WNS at FF / SS                  +6.8 / +5.0 ps       +7.0 / +20.4 ps
   Cells, routed                        125,802              126,799
   SLVT share of cells                  18.2%                15.7%
   Final utilization                    68.89%               69.16%
   Core tree, SS: insertion, skew       313 to 347, 34 ps    304 to 347, 43 ps
   Core tree, FF: insertion, skew       196 to 222, 25 ps    194 to 224, 31 ps
   rx tree, SS / FF: skew               17 / 10 ps           14 / 9 ps
   Gated macro pins, least margin       2 ps SS, 1 ps FF     4 ps SS, 3 ps FF
   Hold buffers, all stages (census)    4,895                4,905
   ===================================  ===================  ===================

The worst setup paths at 606 ps lie in the forward transform's second
twiddle multiplier and its register stage 3, as before. The tracker keeps
23.1 ps in the routed layout (18.8 ps in layout_r44).

3 Checks
========

Each check was run on this layout from the build folder of the run.

.. table:: Table 3. Checks of the layout

   =====================  ============================================================
   Check                  Result
   =====================  ============================================================
   make layout-check      19 of 19 pass after the fix below, pin table equal (316 rows)
   make clock-check       27 passed, 0 failed
   make macro-paths       14 macros timed at both corners
   make hold-census       4,905 hold buffers classed by endpoint
   make vt-share          3 passed, SLVT 15.7%, start 66.46%, final 69.16%
   =====================  ============================================================

The floorplan check first failed scan_chains and chain_report on this
layout: repair had put a CKINVDCx20 among the four inverters behind
scan_in[60], and the check, which followed BUF, HB and INV cells only, lost
chain 60 (358 flops on no chain). The check now follows clock inverters in
the scan trace as it already did in the test-enable trace, and passes. The
layout was not changed.
