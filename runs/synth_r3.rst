.. ============================================================================
.. synth_r3.rst : array reads in range, proof without the x allowance
.. ============================================================================

================================================================
Run synth_r3: reads in range and equivalence at commit 266efeb
================================================================

1 Cause
=======

The equivalence proof of the synthesized netlist let any x of the RTL take
whatever value served, because the RTL read past the end of one-entry
arrays. Table 1 gives the reads that the reference of the RTL reported, at
the lines of commit d260cb3 (the synthesis tool's warnings are kept in
``tools/logs``).

.. table:: Table 1. Reads past the end of an array

   ========================  =====  =========================================
   Read                      LANES  Array and index
   ========================  =====  =========================================
   fft_bf_reg.sv:135, 136    both   line_re, line_im [0:0] by read_addr
   beam_tracker.sv:945       1      res_data [0:0] by lane
   beam_tracker.sv:996       1      transfer [0:0] by lane
   beam_tracker.sv:1047      1      res_valid [0:0] by lane
   beam_tracker.sv:1066      1      res_last [0:0] by lane
   beam_tracker.sv:960       2      res_valid [1:0] by (lane + step) % LANES
   ========================  =====  =========================================

The tracker read the same arrays by lane on five more lines, which the
reference reports once for each array, and wrote res_ready by lane on
seven. The last forward transform stage has a one-word delay line and a
one-bit read address (drain_addr counts to 1 after each drain). The beam
tracker's lane number is one bit wide at one lane, and at two lanes its
round robin indexed res_valid with a signed integer remainder. Verilator's lint
(``-Wall``, both lane counts) gave no warning for any of them, because the
indices are not constant.

With the allowance dropped and the RTL unchanged (commit d260cb3), the proof
of the synthesized netlist had no answer after 660 s of its 3,600 s budget
and was stopped. With the allowance it had taken 47 s.

2 Fix
=====

Commit 266efeb reads the one-word line at word 0 alone, and reads the lane
arrays of the beam tracker through a lane number that is 0 at one lane. The
round robin's candidate is held to the lane width. Every in-range index
reads what it read before. The proof job keeps only the allowance for
registers without reset, and the reference is checked for reads past an
array's end before each proof.

3 Results
=========

``make equiv THREADS=4`` synthesized the RTL and proved the netlist equal
in 57 s (3,504 compare points, 146 outputs, 2,645 macro pins). The
reference now reports no read past an array's end at LANES = 1 or 2, and
the lint at both lane counts has the same warnings as before, none of them
on a select.

Table 2 gives the synthesis figures of ``make cells`` before and after the
fix, both built on the same machine. The slack is the synthesis estimate of
the layout.

.. table:: Table 2. Cell counts

   ========  ======  ========  =========  ==========  ==================
   RTL       LANES   Cells     Registers  Area (um2)  Estimated WNS (ps)
   ========  ======  ========  =========  ==========  ==================
   d260cb3   1       111,754   28,478     33,324.8    -205
   d260cb3   2       155,952   37,875     40,821.8    -194
   266efeb   1       111,993   28,477     33,353.1    -151
   266efeb   2       155,952   37,875     40,821.8    -194
   ========  ======  ========  =========  ==========  ==================

The two-lane netlist has the same counts and area. At one lane the fix adds
239 cells (0.2%) and removes one register. Both one-lane estimates lie well
below the -32 ps of synth_r2, the one before the fix too, so that shift
came with earlier commits and is left open here.

4 Not run
=========

No layout was run, so the routed netlist has not been proved without the
allowance for x. Two lanes are synthesized but not proved.
