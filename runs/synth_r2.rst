.. ============================================================================
.. synth_r2.rst : synthesis and equivalence of the frozen RTL candidate
.. ============================================================================

=====================================================
Run synth_r2: cell counts and equivalence at c67954e
=====================================================

1 Run
=====

The RTL at commit c67954e, with LANES = 1 as the top's default, was
synthesized by ``make cells`` at both lane counts and proved equal to its
RTL by ``make equiv``. The routed netlist of the same RTL was proved by
``make equiv-layout``. Slacks are the synthesis estimate of the layout and
rest on the SRAMs' typical views, so they are estimates.

Table 1 gives the figures, with those of synth_r1 for comparison.

.. table:: Table 1. Cell counts

   =========  ======  ========  =========  ==========  ==================
   Run        LANES   Cells     Registers  Area (um2)  Estimated WNS (ps)
   =========  ======  ========  =========  ==========  ==================
   synth_r1   1       111,711   28,441     33,315      -33
   synth_r1   2       155,492   37,824     40,800      -37
   synth_r2   1       111,932   28,455     33,368      -32
   synth_r2   2       156,229   37,837     40,857      -34
   =========  ======  ========  =========  ==========  ==================

One lane stays 1,900 cells above the sign-off capacity of about 110,000
synthesized cells, and 21,265 of the cells are INVx1. The limits' ceiling
of 170,000 cells and the size check (1.5 times it) hold.

2 Timing
========

The report outputs miss their 340 ps budget by 32 ps in the estimate,
which counts the whole clock tree on the output path. The worst register
paths are products in the lane's 512-point twiddle and the forward
transform's first twiddle, and the third forward stage's word select.

::

   u_report.rpt_tdata[13] -> rpt_tdata[13]                                    -31.8
   g_lane[0].u_lane.u_ifft.u_tw512.u_cmul.dif_dc[11] -> ...u_cmul.k2_high[16]  -17.6
   u_fft.u_twiddle1.c_sum[9] -> u_fft.u_twiddle1.p_k3_high[23]                -14.0
   u_fft.u_stage3.b_addr[3] -> u_fft.u_stage3.g_word[0].word_im[19]           -11.7

3 Equivalence
=============

The first jobs named all three clocks and the hints of synthesis, and
failed to decide. Without a reset the search found no relation between the
registers, and with both resets held it used up its hour:

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 2919 s; no-proof no relation between the registers was
   found; the reset leaves registers unset, so it may hold with
   unset_registers: chosen_after_reset

The reference of the RTL holds x where one-lane arrays of one entry are read
past their end (beam tracker and forward transform), and the datapath
registers have no reset. With ``golden_x: dont_care`` and
``unset_registers: chosen_after_reset`` the same netlist was proved equal in
65 s, and it now takes 47 s at four threads.

The routed netlist with scan (scan_en held at 0, scan_out taken off both
sides) ran 27 minutes at two threads without an answer before it was
stopped. With the stages of synthesis as hints it was proved in 71 s.

.. table:: Table 2. Equivalence jobs

   ==========================  ==================  ================
   Job                         Before              After
   ==========================  ==================  ================
   Synthesized netlist         no answer, 50 min   equal, 47 s
   Routed netlist, with scan   no answer, 27 min   equal, 71 s
   ==========================  ==================  ================

4 Open
======

- The cell count at one lane lies over the sign-off capacity.
- The four register paths above need a shorter stage, or repair in the
  layout, which met setup on the routed runs.
