.. ============================================================================
.. baseline_r1.rst : release 1.0 baseline of power, macro duty and cells
.. ============================================================================

===========================================================
Run baseline_r1: baseline of release 1.0 for power and area
===========================================================

1 Run
=====

This run records the starting point of the power and area work of release
1.1. Release 1.0 is commit b30c39a, signed off by run signoff_r7, whose
figures equal those of signoff_r6. The power figures are those of the
release's sign-off report: the workload run ``+test=workload`` at 678 ps,
mode func, corner TT, with its per-instance table ``power/instances.tsv``.

Three things were measured for this record:

- Power by unit and by instance, with ``python3 scripts/power_by_unit.py
  instances.tsv --limits signoff/ssbm.limits.toml``. The script sums the
  table by hierarchy prefix and adds each macro's fixed power from the
  limits file, which the table does not hold.
- The duty of the 14 macros over the workload, with
  ``tb/monitors/run_duty.sh``, which binds ``tb/monitors/macro_duty.sv``
  into the top bench in Verilator (as the race monitor does) and runs
  ``+test=workload +period_ns=0.678``. It ran on the RTL of b30c39a and
  again on the RTL with the change of section 4.3.
- Cells by type and by unit, with ``python3 scripts/netlist_census.py
  ssbm.v`` on the synthesized netlist of the release's inputs (its
  synthesis input stamp equals that of b30c39a).

No synthesis, layout or power analysis was run on the changed RTL, so no
power or cell figure here is measured on release 1.1. Section 4.4 gives an
estimate from the duty counts instead. No whole sign-off was run.

2 Power at the workload
=======================

Table 1 gives the sign-off's power by group. The four groups sum to the
total, and the leakage is counted inside them.

.. table:: Table 1. Power at the workload by group, mW

   ====================================  ======
   Group                                 mW
   ====================================  ======
   Macros                                121.6
   Registers                             40.5
   Clock tree                            17.9
   Combinational logic                   9.3
   Total                                 189.3
   Leakage, inside the groups above      2.3
   ====================================  ======

The Liberty views of all cells give 141.0 mW internal, 17.5 mW switching and
2.3 mW leakage, 160.8 mW together. The other 28.5 mW is the fixed macro
power of the sign-off limits (``[power.macro_mw]``: 3 mW per 256x256 SRAM,
1.5 mW per two-port register file), so the macros' 121.6 mW is 93.1 mW of
their Liberty views and 28.5 mW fixed. Table 2 splits it by macro type.

.. table:: Table 2. Macro power by type, mW

   ===================  =====  ============  ==========  =======  ==========  =====  =====
   Cell                 Count  Internal      Leakage     Liberty  Fixed       Fixed  Total
                               each          each        all      each        all
   ===================  =====  ============  ==========  =======  ==========  =====  =====
   fakeram7_256x256     5      3.97 to 3.98  0.129       20.50    3.0         15.0   35.50
   fakeregfile_128x64   7      7.94 to 7.97  0.129       56.52    1.5         10.5   67.02
   fakeregfile_64x64    2      7.94          0.129       16.14    1.5         3.0    19.14
   Total                14                               93.15                28.5   121.65
   ===================  =====  ============  ==========  =======  ==========  =====  =====

Nearly all of the Liberty power is internal power on the clock pins. Each
clock pin is charged 1.345 pJ on every rise and every fall, whatever the
enables, which is 2.69 pJ a cycle and 3.97 mW at 678 ps. The register files
have two clock pins (wclk, rclk), so 7.94 mW. The enable and data pins carry
0.013 pJ an edge, and the leakage is 128.9 uW a macro. A macro's Liberty
power therefore falls only with the cycles in which its clock runs, not with
its enables.

3 Largest units and instances
=============================

Table 3 gives the twenty largest units, summed from ``instances.tsv`` by
hierarchy prefix, with each macro's fixed power. Cells that keep no
hierarchical name are summed by kind, in parentheses: the synthesized logic
that lost its names, and the buffers, fill and tap cells that the layout
adds at the top.

.. table:: Table 3. Largest 20 of 114 units, mW

   ============================  ======  ========  =========  =======  =======  =====  =====  =======
   Unit                           Cells  Internal  Switching  Leakage  Liberty  Fixed  Total  Share %
   ============================  ======  ========  =========  =======  =======  =====  =====  =======
   g_lane[0].u_lane.u_ifft        4,031     32.00       0.69     0.41    33.10   4.50  37.60     19.9
   u_accum                        2,161     19.44       0.00     0.52    19.96  12.00  31.96     16.9
   u_rebuf                          445     24.62       0.02     0.39    25.03   4.50  29.53     15.6
   u_fft                          6,256     21.89       0.33     0.29    22.51   3.00  25.51     13.5
   (clock tree buffers)           2,717      6.56      11.08     0.07    17.71   0.00  17.71      9.4
   g_lane[0].u_lane.u_phase_c     1,842     10.92       0.08     0.14    11.14   1.50  12.64      6.7
   u_tracker                      5,915      8.78       0.04     0.15     8.97   3.00  11.97      6.3
   (synthesized logic, unnamed)  82,001      3.23       3.94     0.23     7.39   0.00   7.39      3.9
   g_lane[0].u_lane.u_phase_b     2,007      3.57       0.09     0.01     3.67   0.00   3.67      1.9
   u_report                       1,856      3.49       0.00     0.01     3.50   0.00   3.50      1.8
   g_lane[0].u_lane.u_phase_a     1,455      1.66       0.06     0.01     1.72   0.00   1.72      0.9
   u_config                         829      1.57       0.00     0.00     1.57   0.00   1.57      0.8
   (repair buffers)               4,189      0.23       0.90     0.05     1.18   0.00   1.18      0.6
   u_fifo                         1,292      0.78       0.00     0.00     0.79   0.00   0.79      0.4
   (hold buffers)                 8,444      0.39       0.12     0.01     0.52   0.00   0.52      0.3
   g_lane[0].u_lane                 273      0.50       0.02     0.00     0.51   0.00   0.51      0.3
   u_sched                          270      0.49       0.00     0.00     0.49   0.00   0.49      0.3
   u_parser                         225      0.42       0.02     0.00     0.43   0.00   0.43      0.2
   (port buffers)                   335      0.07       0.12     0.00     0.19   0.00   0.19      0.1
   u_ingress                        231      0.15       0.01     0.00     0.16   0.00   0.16      0.1
   ============================  ======  ========  =========  =======  =======  =====  =====  =======

The four largest units hold 12 of the 14 macros, which are 105.0 of their
124.6 mW. The profile accumulator's four SRAMs cost 28.4 mW although the
workload adds no profile (section 4.2). Table 4 gives the twenty largest
instances: the 14 macros, then the clock buffers that drive macro clock
pins.

.. table:: Table 4. Largest 20 of 269,948 instances, mW

   =============================================================================  ====================  ========  =========  =======  =======  =====  =====
   Instance                                                                       Cell                  Internal  Switching  Leakage  Liberty  Fixed  Total
   =============================================================================  ====================  ========  =========  =======  =======  =====  =====
   g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro                      fakeregfile_128x64        7.97       0.00     0.13     8.11   1.50   9.61
   u_fft.u_stage1.g_ram128.u_ram.u_macro                                          fakeregfile_128x64        7.94       0.00     0.13     8.07   1.50   9.57
   u_fft.u_stage2.g_ram64.u_ram.u_macro                                           fakeregfile_64x64         7.94       0.00     0.13     8.07   1.50   9.57
   u_rebuf.g_macro[2].u_ram.u_macro                                               fakeregfile_128x64        7.94       0.00     0.13     8.07   1.50   9.57
   u_rebuf.g_macro[0].u_ram.u_macro                                               fakeregfile_128x64        7.94       0.00     0.13     8.07   1.50   9.57
   g_lane[0].u_lane.u_phase_c.u_span_store.u_macro                                fakeregfile_128x64        7.94       0.00     0.13     8.07   1.50   9.57
   u_rebuf.g_macro[1].u_ram.u_macro                                               fakeregfile_128x64        7.94       0.00     0.13     8.07   1.50   9.57
   g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro                     fakeregfile_64x64         7.94       0.00     0.13     8.07   1.50   9.57
   g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro                    fakeregfile_128x64        7.94       0.00     0.13     8.07   1.50   9.57
   u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro                              fakeram7_256x256          3.98       0.00     0.13     4.11   3.00   7.11
   u_accum.u_loop.g_macro[0].u_ram.u_macro                                        fakeram7_256x256          3.97       0.00     0.13     4.10   3.00   7.10
   u_accum.u_loop.g_macro[1].u_ram.u_macro                                        fakeram7_256x256          3.97       0.00     0.13     4.10   3.00   7.10
   u_accum.u_loop.g_macro[2].u_ram.u_macro                                        fakeram7_256x256          3.97       0.00     0.13     4.10   3.00   7.10
   u_accum.u_loop.g_macro[3].u_ram.u_macro                                        fakeram7_256x256          3.97       0.00     0.13     4.10   3.00   7.10
   clkbuf_leaf_5__030483_                                                         BUFx16f_ASAP7_75t_SL      0.01       0.04     0.00     0.05   0.00   0.05
   u_fft_u_stage1_g_ram128_u_ram_u_macro_early_clock_buffer                       BUFx12_ASAP7_75t_SL       0.01       0.04     0.00     0.05   0.00   0.05
   u_rebuf_g_macro_1_u_ram_u_macro_early_clock_buffer                             BUFx12_ASAP7_75t_SL       0.01       0.04     0.00     0.05   0.00   0.05
   g_lane_0_u_lane_u_ifft_u_stage2_g_macro128_u_delay_u_macro_early_clock_buffer  BUFx12_ASAP7_75t_SL       0.01       0.04     0.00     0.05   0.00   0.05
   g_lane_0_u_lane_u_ifft_u_stage3_g_macro64_u_delay_u_macro_early_clock_buffer   BUFx12_ASAP7_75t_SL       0.01       0.04     0.00     0.05   0.00   0.05
   u_fft_u_stage2_g_ram64_u_ram_u_macro_early_clock_buffer                        BUFx12_ASAP7_75t_SL       0.01       0.04     0.00     0.05   0.00   0.05
   =============================================================================  ====================  ========  =========  =======  =======  =====  =====

4 Macro duty
============

4.1 Counts and the rule of a used read
--------------------------------------

The monitor counts clk_core cycles from the release of the core reset to
the end of the run, 134,441 cycles in the workload. For each macro it counts
the cycles with an enable active (ce: ce_in for the SRAMs, wen_in or ren_in
for the register files), with a write enable (we: ce_in and we_in, or
wen_in), with a read enable (re: ce_in without we_in, or ren_in), with a
write (the write enable, with a mask that is not zero for the register
files), and with a read whose data is used. A unit takes a word two cycles
after the read enable at the macro, since the macro and then the wrapper
register it. The monitor fails a take with no read enable two cycles
earlier, so a change that removes a used read fails it. Table 5 gives when
a read is used, macro by macro.

.. table:: Table 5. Rule of a used read

   =================================  =============================  ==============================================
   Macro                              Read enable                    A read is used when, two cycles later
   =================================  =============================  ==============================================
   u_fft stage 1 (128x64), stage 2    second half of a block, and    the stage sends the word on: p_sum[2] or
   (64x64)                            the drain after it             p_drain[2]
   u_rebuf, three 128x64              a lane's granted request       the word returns to the lane (grant_d3)
   lane transform stage 1 (128x64)    every second cycle (pos[0])    the stage position is even and the samples
                                                                     belong to a job's frame
   lane transform stages 2 (128x64)   every cycle                    the sample belongs to a job's frame
   and 3 (64x64)
   lane span store (128x64)           the back end's scan and        scan_pipe[2] or valid_pipe[2]
                                      result beats
   u_accum, four 256x256              an issued operation            the loop selects the macro's word (from_ram)
                                                                     and the operation uses the old word: an add,
                                                                     a read or a readout, not a clear
   u_tracker beam table (256x256)     an issued operation            the loop selects the macro's word and the
                                                                     operation is not a clear
   =================================  =============================  ==============================================

A sample of transform stage s at stage position q belongs to the frame
whose sample 0 entered the transform (phase B's feed_first) 0, 257 or 389
cycles plus q earlier, for stages 1, 2 and 3. In the first 256, 128 or 64
positions the delayed sample is the difference half of the frame before, so
a read there belongs to that frame.

4.2 Release 1.0
---------------

Table 6 gives the counts of the release RTL. The used reads of the lane
transform are 256, 512 and 512 for each of the 101 jobs of the run, as the
lane unit datasheet's Table 10.3 gives for one job.

.. table:: Table 6. Macro duty of release 1.0 over the workload (134,441 cycles)

   ==============================================================  =======  =======  =======  ==========  =======
   Macro                                                           ce       we       re       Used reads  Writes
   ==============================================================  =======  =======  =======  ==========  =======
   u_fft.u_stage1.g_ram128.u_ram.u_macro                           34,849   28,416   28,416   28,416      28,416
   u_fft.u_stage2.g_ram64.u_ram.u_macro                            35,298   28,416   28,416   28,416      28,416
   u_rebuf.g_macro[0].u_ram.u_macro                                17,187   6,000    12,120   12,120      6,000
   u_rebuf.g_macro[1].u_ram.u_macro                                13,586   6,000    8,080    8,080       6,000
   u_rebuf.g_macro[2].u_ram.u_macro                                17,433   6,000    12,120   12,120      6,000
   g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro       67,221   67,221   67,221   25,856      67,221
   g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro     134,440  134,440  134,440  51,712      134,440
   g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro      134,440  134,440  134,440  51,712      134,440
   g_lane[0].u_lane.u_phase_c.u_span_store.u_macro                 21,660   3,232    19,392   19,392      3,232
   u_accum.u_loop.g_macro[0].u_ram.u_macro                         256      256      0        0           256
   u_accum.u_loop.g_macro[1].u_ram.u_macro                         256      256      0        0           256
   u_accum.u_loop.g_macro[2].u_ram.u_macro                         256      256      0        0           256
   u_accum.u_loop.g_macro[3].u_ram.u_macro                         256      256      0        0           256
   u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro               35,527   17,891   17,636   17,508      17,891
   ==============================================================  =======  =======  =======  ==========  =======

Every read of the forward transform, the RE buffer and the span store is
used. The workload adds no profile, so the profile SRAMs see only the 256
writes of their reset sweep. The cycles that carry no used read, or a write
that changes nothing, are these:

- Lane transform: 41,365 reads of stage 1 and 82,728 of each of stages 2 and
  3 fall in frames without a job, and so do their writes. The transform runs
  in every frame and is flushed on zeros.
- Beam table: 128 reads by clear operations, whose old word is not used by
  the tracker, and 15,459 write-backs of read operations, which write the
  word back unchanged. With 2,432 writes that change a word, 17,508 used
  reads would need 19,940 enable cycles of the 35,527.

No read of the workload was bypassed (the loop took the word of an older
operation in flight instead of the macro's).

4.3 Change and the counts after it
----------------------------------

The read-modify-write loop (``rtl/rmw_loop.sv``) takes two pairs of tag
parameters, NO_READ_MASK and NO_READ_VALUE for operations that do not use
their old word, KEEP_MASK and KEEP_VALUE for operations that leave it
unchanged. It does not read the word of the first, and does not write back
the word of the second. The enables stay flops, the bypass still forwards a
kept word, and the arbiter's hold of the modify cycle is unchanged, so the
units' ports keep their cycle timing. The profile accumulator does not read
for a clear and does not write back a read. The beam table does not write
back a read, but a clear still reads, because ``done_data`` returns the old
word of every operation and the beam table's pair check (``tb_beam_pairs``)
holds it for clears too: with the clear read removed that check failed, so
that part was dropped.

The lane transform was not changed. The lane unit check holds the read
enables of the three delay RAMs in each job's frame to exactly 256, 512 and
512 (lane unit datasheet, Table 10.3). In a job's frame that follows an
idle frame, part of those reads belong to the idle frame, so they cannot be
removed without failing the check. Removing the unused reads outside the
jobs' frames needs a mark of a job's frame at each stage, which the
transform's ports do not carry. Its register files' Liberty power is on
their clock pins, so their enables do not change the power figure. The
single bypassed read of the profile_rmw run (none in the workload) was left
too: removing it needs two 10-bit address compares in the issue cycle,
ahead of the enable flop.

Table 7 gives the counts with the change, on the same run. Only the beam
table changes.

.. table:: Table 7. Macro duty with the change of section 4.3 over the workload (134,441 cycles)

   ==============================================================  =======  =======  =======  ==========  =======
   Macro                                                           ce       we       re       Used reads  Writes
   ==============================================================  =======  =======  =======  ==========  =======
   u_fft.u_stage1.g_ram128.u_ram.u_macro                           34,849   28,416   28,416   28,416      28,416
   u_fft.u_stage2.g_ram64.u_ram.u_macro                            35,298   28,416   28,416   28,416      28,416
   u_rebuf.g_macro[0].u_ram.u_macro                                17,187   6,000    12,120   12,120      6,000
   u_rebuf.g_macro[1].u_ram.u_macro                                13,586   6,000    8,080    8,080       6,000
   u_rebuf.g_macro[2].u_ram.u_macro                                17,433   6,000    12,120   12,120      6,000
   g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro       67,221   67,221   67,221   25,856      67,221
   g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro     134,440  134,440  134,440  51,712      134,440
   g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro      134,440  134,440  134,440  51,712      134,440
   g_lane[0].u_lane.u_phase_c.u_span_store.u_macro                 21,660   3,232    19,392   19,392      3,232
   u_accum.u_loop.g_macro[0].u_ram.u_macro                         256      256      0        0           256
   u_accum.u_loop.g_macro[1].u_ram.u_macro                         256      256      0        0           256
   u_accum.u_loop.g_macro[2].u_ram.u_macro                         256      256      0        0           256
   u_accum.u_loop.g_macro[3].u_ram.u_macro                         256      256      0        0           256
   u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro               20,068   2,432    17,636   17,508      2,432
   ==============================================================  =======  =======  =======  ==========  =======

The beam table's enable cycles fall from 35,527 to 20,068 (26.4% to 14.9%
of the run), of which 128 are the clear reads kept. In the profile_rmw and
slots runs, which add profiles, the monitor passes with the change as well,
and each profile SRAM loses its clear reads and its unchanged write-backs
(512 and 656 of 4,608 enable cycles on the first one in profile_rmw).

The checks below ran with the gated 256x256 wrapper of release 1.1 in
place, before the change and after it, and passed both times with the same
output, the sign-off figures bench_burst_drops 0 and bench_profile_cycles
512 included:

- ``signoff run signoff/ssbm.toml --only lock,design,bench -j 4``: lock 3 of
  3, design 14 of 14, bench 17 of 17 (the twelve runs).
- ``make unit-backend unit-ingress unit-lane THREADS=4``: back end 5 passed,
  ingress 22 passed, lane 7 passed (read enables 256, 512, 512 in every
  job), late path 4 passed, alias guard 90 of 90.
- ``tb/unit/lane/check_ifft.py``: 1,024 passed. ``tb/unit/fft/run.sh``: 5
  and 56 passed, and the fault run failed as expected.
- ``tb/monitors/run.sh``: race monitor pass.
- ``tb/monitors/run_duty.sh``: pass, Table 7. It fails, as it should, on a
  wrong instance path (build error), on a missing macro line, and on a run
  that does not end in BENCH PASS.

4.4 Estimate with gated macro clocks
------------------------------------

With the 256x256 wrapper's clock gated by its enable, each SRAM's internal
power falls to about 3.97 mW times the share of cycles with ce. From Tables
6 and 7 that is 0.03 mW for the four profile SRAMs together, and 1.05 mW
for the beam table at release 1.0 against 0.59 mW with the change, against
19.85 mW for the five with free-running clocks. These are estimates from
the duty counts, not a power run. The fixed macro power of the limits
(15 mW for the five) and the leakage do not change.

5 Cells
=======

``netlist_census.py`` on the synthesized netlist of the release's inputs
counts 111,861 cells, of which 28,634 are registers and 227 clock gates
(223 ICGx1 and 4 ICGx2). The release's sign-off counted 111,847 synthesized
cells. 6,814 registers hold their value through a multiplexer on their data
pin that reads their own output, directly or through one inverter. 14,754
inverters are driven by a register's output. Table 8 gives what they drive.

.. table:: Table 8. Inverters driven by a register, by their loads

   =====================================  ======
   Loads                                  Count
   =====================================  ======
   logic only                             9,419
   register data or scan inputs only      3,278
   registers and logic                    877
   macro inputs only                      552
   registers and macro inputs             512
   logic and a port                       64
   logic and macro inputs                 52
   Total                                  14,754
   =====================================  ======

Table 9 gives the cells by unit. A cell that keeps no name of its own is
counted in the unit of the first register or macro that its output reaches.

.. table:: Table 9. Synthesized cells by unit, largest 15

   ============================  ======
   Unit                          Cells
   ============================  ======
   u_fft                         28,885
   g_lane[0].u_lane.u_ifft       16,419
   u_tracker                     15,157
   g_lane[0].u_lane.u_phase_b    9,925
   g_lane[0].u_lane.u_phase_a    8,252
   g_lane[0].u_lane.u_phase_c    7,936
   u_report                      7,826
   u_accum                       5,167
   u_fifo                        4,007
   u_config                      3,149
   u_sched                       1,248
   u_parser                      1,074
   u_rebuf                       839
   g_lane[0].u_lane              620
   u_ingress                     508
   ============================  ======

Table 10 gives the most frequent cell types.

.. table:: Table 10. Synthesized cells by type, largest 15

   ====================  ======
   Cell                  Count
   ====================  ======
   DFFHQNx1_ASAP7_75t_L  28,146
   INVx1_ASAP7_75t_L     20,626
   AO32x1_ASAP7_75t_L    10,974
   FAx1_ASAP7_75t_L      4,855
   AO21x1_ASAP7_75t_L    4,046
   AND2x2_ASAP7_75t_L    3,612
   OR2x2_ASAP7_75t_L     3,555
   XOR2x2_ASAP7_75t_L    2,738
   OA332x1_ASAP7_75t_L   2,585
   OA22x2_ASAP7_75t_L    1,969
   OA21x2_ASAP7_75t_L    1,921
   OAI22x1_ASAP7_75t_L   1,905
   OA222x2_ASAP7_75t_L   1,790
   AO332x1_ASAP7_75t_L   1,769
   NOR2x1_ASAP7_75t_L    1,519
   ====================  ======

The routed layout of layout_r18 has 127,207 cells, 15,360 more than the
sign-off's synthesized count. Of them, 2,360 came when the hold repair
margin went from 10 to 15 ps (layout_r17 had 124,847).

6 Not run
=========

No synthesis, layout, power analysis, equivalence proof, coverage, mutant
check or whole sign-off was run on the changed RTL. The power figures of
sections 2 and 3 are those of release 1.0 only, and section 4.4 is an
estimate.
