.. ============================================================================
.. mutant_proofs.rst : proofs and bounds for the five surviving mutants
.. ============================================================================

=======================================================
Run mutant_proofs: the survivors of signoff_r5b answered
=======================================================

1 Run
=====

The mutant check was repeated on the RTL of commit d260cb3 (``signoff run
signoff/ssbm.toml --only mutants -j 4``, 877 s). It gave the counts of
signoff_r5b: 26 of 30 caught in the draw over all modules, with two proved
equivalent and one set aside, and 19 of 20 in the control draw. Its
mutants.csv places the five survivors as Table 1 shows.

.. table:: Table 1. Survivors and their places

   ======  =======  ===========================================================
   Number  Draw     Place and change
   ======  =======  ===========================================================
   23      all      rtl/lane_sdf_stage.sv:99, u_ifft.u_stage1.g_packed.rd_en
                    stuck at 1
   24      all      rtl/report_isqrt.sv:51, step[2] inverted (register output)
   26      all      rtl/ingress_parser.sv:239, cp_hdr[4] (port bit 0) stuck at
                    1 (register output)
   31      all      rtl/bin_scaler.sv:59, held_mantissa[2] stuck at 0 as the
                    condition of the leading-one search
   95      control  rtl/lane_phase_b.sv:735, bc >= 77 stuck at 1 in sss_en
   ======  =======  ===========================================================

Each of the four that were held to change no output was written as a patch
of the RTL and proved with ``make mutant-proofs``: the mutated module is
synthesized, and the equivalence tool compares it with the original RTL of
the same module from reset (mode reset, reset held eight cycles). Only exit
code 0 counts as a proof.

2 Results
=========

Table 2 gives the verdicts. Times are wall-clock for the equivalence step
alone, with the thread count shown.

.. table:: Table 2. Proofs

   ===========  ============  =======  ==========  ==========================
   Mutant       Module        Threads  Time        Verdict
   ===========  ============  =======  ==========  ==========================
   24           report_isqrt  4        69 s        equivalent (exit 0)
   95           lane_phase_b  2        1,687 s     no answer (exit 2)
   95           lane_phase_b  1        1,690 s     no answer (exit 2), with
                                                   chosen_after_reset
   23           lane          2        382 s       stopped, no answer
   23           lane          1        1,701 s     difference (exit 1), with
                                                   chosen_after_reset, not
                                                   traced
   26           ssbm          2        1,586 s     difference (exit 1) at the
                                                   forward transform, not
                                                   counted
   26           ssbm          2        1,752 s     no answer (exit 2), with
                                                   chosen_after_reset and
                                                   registers kept
   ===========  ============  =======  ==========  ==========================

The verdict of mutant 24::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode reset, with registers free (not paired one to one), assuming the
   run starts from a reset, 8 ticks of clk: reset=1

Only mutant 24 is proved, on a netlist whose registers were not kept. Its
repeat with kept registers, at one thread, had no verdict after 300 s when
this record was written. The jobs of mutants 95 and 23, and the first
job of mutant 26, ran on netlists from a synthesis that did not keep the
registers of the RTL. Both differences lie at write pins of RAMs that
their jobs compare pin for pin::

   Found difference for PO: u_fft.u_stage1.g_ram128.u_ram.u_macro.wdata_in[63]
   Found difference for PO: u_ifft.u_stage3.g_macro64.u_delay.u_macro.wdata_in[27]

The port bit of mutant 26 cannot reach the forward transform, so that
difference comes from the netlist and not from the mutant. The synthesis of
the proofs now keeps the registers, as the block's own synthesis does, and
the second job of mutant 26 ran on such a netlist. The difference of
mutant 23 was not traced, and its job was not repeated with kept registers.
The last verdict of mutant 26::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
   relation used up its share at 1752 s; no-proof no relation between the
   registers was found

Mutants 23, 26 and 95 therefore stay survivors, with the reasons of the
verification document (section 5.1), and ``make mutant-proofs`` fails at
the first of them.

3 Wrong variants
================

The wrong variant of mutant 24 inverts bit 2 in the end test alone, which
moves the last step. It ended in a difference in 3 s::

   Verdict: NOT-EQUIVALENT (exit 1)

The wrong variant of mutant 95 skips the first SSS load of each job. Its
job on lane_phase_b, with kept registers and chosen_after_reset, found the
difference in 14 s and named the register that the patch changes::

   suspect: sss_en$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) net at its data, should
   be the complement of the golden's _374_; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)

The wrong variants of mutants 23 and 26 (rd_en inverted, carrier bit 0
stuck at 1) were not run, because their proofs did not pass.

4 Bin scaler
============

Mutant 31 makes the saturation test miss a bin of mantissa 4 to 7 at a bin
exponent of 42 or 43. tb/unit/lane/probe_bin_exp.py bounds the exponent
over every input of the ports: the estimate is linear in each symbol's
samples, so abs(h_Y[n]) is at most the full scale times 256 times the
2-norm of the RE weights of bin n, summed over the three symbols. With
rounding allowances it prints::

   largest abs(h_Y)^2 C / 256: 2^56.66 (v = 0, bin 3)
   largest bin exponent: 41
   bin exponent 42 needs 2^57: not reachable
   bin exponent 43 needs 2^58: not reachable

No bench run can therefore reach the mutant, and the equivalence tool,
which knows no constraint on the inputs, cannot prove it either. It stays a
survivor. No bench run was changed.

5 Not run
=========

The bench and the mutant check were not run again, because neither the
bench nor the RTL changed. The first attempt on lane_phase_b, with
registers that no reset sets started at fixed values, ended without an
answer after 1,687 s::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
   relation used up its share at 1687 s; no-proof no relation between the
   registers was found; the reset leaves registers unset, so it may hold
   with unset_registers: chosen_after_reset
