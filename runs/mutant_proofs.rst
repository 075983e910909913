.. ============================================================================
.. mutant_proofs.rst : answers to the five surviving mutants
.. ============================================================================

==================================================
Run mutant_proofs: tests and proofs for survivors
==================================================

1 Run
=====

The survivors of sign-off run signoff_r5b were answered on commit 68c348a,
whose RTL is that of main at commit 2ee7c42 (the lane's new phase B,
fft_bf_reg and beam_tracker included). Table 1 places them, as the mutant
check's mutants.csv gives them.

.. table:: Table 1. Survivors and their places

   ======  =======  ===========================================================
   Number  Draw     Place and change
   ======  =======  ===========================================================
   23      all      rtl/lane_sdf_stage.sv, u_ifft.u_stage1.g_packed.rd_en
                    stuck at 1
   24      all      rtl/report_isqrt.sv, step[2] inverted (register output)
   26      all      rtl/ingress_parser.sv, cp_hdr[4] (port bit 0) stuck at 1
                    (register output)
   31      all      rtl/bin_scaler.sv, held_mantissa[2] stuck at 0 as the
                    condition of the leading-one search
   95      control  rtl/lane_phase_b.sv, bc >= 77 stuck at 1 in sss_en
   ======  =======  ===========================================================

Three were caught by unit checks and two were given to the equivalence
tool. The proof of mutant 26 gave no answer, and the ingress unit checks
then caught it (section 3.1). Every run used four threads or fewer, on a machine shared with other
runs (load average 13 to 15), so times are wall-clock and only indicative.

.. table:: Table 2. Commands

   ==================================================  ==========================
   Command                                             Result
   ==================================================  ==========================
   ``make unit-backend THREADS=4``                     5 passed, 0 failed
   ``make unit-lane THREADS=4``                        7 passed, 0 failed; 4
                                                       passed, 0 failed; 90 of
                                                       90 early paths found
   ``make mutant-tests THREADS=4``                     3 of 3 mutants caught
   ``make mutant-proofs``, jobs isqrt_step and         equivalent; difference
   isqrt_step_bad by its script, THREADS=4
   ``make mutant-proofs``, jobs parser_port and        no answer, both
   parser_port_bad by its script, THREADS=4, side
   by side
   ``python3 tb/unit/lane/probe_bin_exp.py``           largest bin exponent 41
   ==================================================  ==========================

2 Unit checks
=============

tb_bin_scaler now drives, at each of the 64 exponents, mantissas 0 to 15
and the smallest and largest mantissa of each leading-one position from 4
to 15, before its 200 random mantissas. The lane bench counts, in each
job, the cycles in which the read enable of each delay RAM of the inverse
transform is high over the job's 512-cycle frame, and the cycles in which
phase B's SSS word gate is enabled from one b_done to the next.
run_lane.py fails a job whose counts differ from lane unit datasheet Table
10.3 (256, 512, 512 and 32), or lack a line.

``make mutant-tests`` applies each mutant's patch to a copy of rtl/ and
runs its check there, which must fail with its own message. Table 3 gives
the counts with and without the mutants.

.. table:: Table 3. Unit checks with and without the mutant

   ==============  ======================  ==================  ===============
   Mutant          Count                   Design              Mutant
   ==============  ======================  ==================  ===============
   31 bin_scaler   bins wrong of 15,360    0                   24
   23 sdf_rd_en    stage 1 reads a frame   256 in 7 of 7 jobs  512 in 7 of 7
   95 sss_en       SSS word loads a job    32 in 7 of 7 jobs   51 in 7 of 7
   ==============  ======================  ==================  ===============

In each mutated lane run every result still matched the bit-level model,
so the activity lines alone failed the seven jobs::

   job 0: delay RAM reads of stages 1 to 3 [512, 512, 512], schedule [256, 512, 512]
   0 passed, 7 failed

   job 0: SSS word loads 51, schedule 32
   0 passed, 7 failed

The bin scaler's first errors were::

   FAIL scaled 00000000 expected ffffffff
   FAIL scaled 40000000 expected ffffffff
   FAIL bin scaler: 24 errors

A copy of the lane run's output with the lines of two jobs taken out failed
those jobs (``SSS word loads missing``, ``delay RAM reads of stages 1 to 3
missing``) and the line count, with 5 passed, 3 failed.

The harness itself was given, in a copy of the tree, an sss_en patch that
changes only a comment. The lane check then passed, and run.sh reported
``FAIL sss_en: not caught, exit 0`` and exited with 1.

The full-block bench still cannot reach mutant 31. probe_bin_exp.py, on the
new phase B, bounds abs(h_Y)^2 C / 256 by 2^56.71 (v = 3, bin 3), against
2^56.66 before, so the largest bin exponent that the ports can give is
still 41, and the mutant needs 42 or 43.

3 Proofs
========

Table 4 gives the verdicts of the equivalence tool. Times are wall-clock for
the equivalence step alone, at four threads. The tool's own lines are
among the log excerpts in tools/.

.. table:: Table 4. Proofs

   ================  ============  ==========  ==========================
   Job               Design        Time        Verdict
   ================  ============  ==========  ==========================
   isqrt_step        report_isqrt  136 s       equivalent (exit 0)
   isqrt_step_bad    report_isqrt  4 s         difference (exit 1)
   parser_port       ssbm          1,790 s     no answer (exit 2)
   parser_port_bad   ssbm          1,800 s     no answer (exit 2)
   ================  ============  ==========  ==========================

Mutant 24 is proved again on this RTL, in 136 s against 69 s on commit
d260cb3 on a quieter machine, and its wrong variant, which moves the last
step, differs.

Mutant 26 was given the block's own proof. The reference is the original RTL
written as ``make equiv`` writes it, the netlist is the synthesis of the
mutated RTL by the block's own script (143 s, with its reference), and the
job is the block's own, in mode replace with the stages of that synthesis as
hints, its budget cut to 1,800 s. On the original RTL the same job proved
the block in 70 s at four threads (``make equiv``). Synthesis removed the
stored port bit as unused, as expected, while the rest of the header kept
its registers. The job ran out of its budget with no relation found and 774
registers of the reference without a partner, among them 18 that no port
rests on. The wrong variant, carrier bit 0 stuck at 1, ran out of the same
budget with no answer, so this job can tell neither mutant from the design,
so no proof of mutant 26 exists. ``make mutant-proofs`` therefore fails at
the parser_port job. Mutant 26 is caught by a unit check instead (section
3.1).

3.1 Port bit in the ingress unit checks
---------------------------------------

The chain bench of the ingress unit checks (tb/unit/ingress/tb_chain.sv)
compares the parser's carrier-port header with the tag of every
carrier-port it sends, and its carrier-ports take ports 0 to 7. Those
checks ran in neither CI nor sign-off. On commit 610ce8b they became ``make
unit-ingress`` (22 passed, 0 failed, 3 min 24 s), in CI and in ``make
signoff`` after the back-end unit checks, and mutant 26 joined ``make
mutant-tests`` as tb/mutants/parser_port.patch. With the mutant applied,
the chain bench fails in both simulators and the fault runs still fail as
expected::

   BENCH FAIL carrier-port 2 header 0b0, expected 0a0
   chain verilator, expect pass       FAILED
   chain four-state, expect pass      FAILED

4 Former proofs
===============

The run of this name on commit d260cb3 gave mutants 23 and 95 module proofs
(on lane and lane_phase_b, from reset, with registers that no reset sets
chosen after the reset). Neither was proved. The job of 23 ended after
1,701 s with a difference at a RAM write pin, on a netlist that did not keep
the registers of the RTL, which was not traced, and that of 95 ended with
no answer after 1,690 s. The wrong variant of 95 differed in 14 s. The unit checks of
section 2 supersede them, and their jobs and patches have left ``make
mutant-proofs``. Mutant 24 was proved there in 69 s, and mutant 26 ended
without an answer after 1,752 s on its own module synthesis of the top.

5 Not run
=========

The top-level bench and the sign-off mutant check were not run on this
commit, whose RTL is newer than that of signoff_r5b. The counts quoted in
the verification document (26 of 30, 19 of 20) are those of signoff_r5b.
The sign-off check runs the bench alone, so the three mutants caught here
still count as survivors there. The wrong variants of mutants 23 and 95
were not rerun, and mutant 26 was not tried with a larger budget or more
threads.
