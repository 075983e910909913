.. ============================================================================
.. synth_r1.rst : first synthesis of the full RTL, both lane counts
.. ============================================================================

============================================
Run synth_r1: trial synthesis, LANES 1 and 2
============================================

1 Run
=====

The RTL at commit 1cda485, with the beam tracker's working-tree edits, was
synthesized at the slow corner (ASAP7 LVT, SS) against the flow SDC, once
for each lane count, with registers kept by name and polarity. The build is
``make cells``, whose results stand in ``build/synth`` (LANES = 1) and
``build/synth_lanes2``.

Table 1 gives the figures. The slack is the synthesis estimate of the layout
(wires, clock tree and port buffers), not a placed figure, and the macro
timing rests on the typical views, so it is an estimate as well.

.. table:: Table 1. Trial synthesis

   ========  ========  =========  ==========  =================
   LANES     Cells     Registers  Area (um2)  Estimated WNS (ps)
   ========  ========  =========  ==========  =================
   1         111,711   28,441     33,315      -33
   2         155,492   37,824     40,800      -37
   ========  ========  =========  ==========  =================

2 Cell count
============

Both counts lie above the plan's 68,000 and 94,000. One lane comes to
44,000 cells (9,368 registers), against 26,000 planned, and the forward
transform and the tracker hold 5,991 and 5,774 registers. One cell in five
is an INVx1 (21,507 at one lane, 30,704 at two), most of them behind a flop,
because the ASAP7 flops have an inverted output only. A build without
``--same-polarity`` on an earlier RTL gave 164,368 cells against 164,753,
so the inverters do not come from the polarity rule.

The sign-off command fits about 110,000 synthesized cells on this machine,
and the scan plan of 80 chains of at most 450 flops takes 36,000 flops.
Two lanes exceed both (37,824 flops, 475 a chain), so LANES was set to 1,
the count nearer 85,000. One lane still stands 1,700 cells over the
capacity, and the lane is being reduced.

3 Timing
========

The worst estimated paths are listed below. The report outputs miss their
340 ps budget by 33 ps because the estimate counts the whole clock tree on
the output path, and the layout taps those flops early on the core tree.
The register paths that miss are the forward transform's twiddle products
(11 ps) and the drain select of its third stage (7 ps).

::

   u_report.rpt_tdata[12]$_DFFE_PP_/QN -> rpt_tdata[12]                   slack -32.8
   u_fft.u_twiddle3.c_re[1] -> u_fft.u_twiddle3.p_k1_low[30]              slack -11.1
   u_fft.u_stage3.drain -> u_fft.u_stage3.g_word[0].word_im[25]           slack  -7.3
   u_fft.u_twiddle2.c_diff[8] -> u_fft.u_twiddle2.p_k2_high[31]           slack  -6.9

With ideal clocks and wires by fan-out alone, before repair, the worst path
reads -233 ps, in the lane's phase B, where one register drives a wide
fan-out that layout buffers.

4 Open
======

- The lane reduction, then a new count at both lane counts.
- The twiddle products and the third-stage drain select of the forward
  transform need a shorter stage before placement.
- The equivalence check of this netlist was not finished at the time of
  this record.
