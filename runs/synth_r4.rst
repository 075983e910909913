.. ============================================================================
.. synth_r4.rst : clock gating, gated SRAM clocks, complement storage
.. ============================================================================

======================================================================
Runs synth_r4 and synth_r5: clock gating and registers stored inverted
======================================================================

1 Runs
======

Both runs are ``make synth THREADS=8`` at one lane, with the census of
``scripts/netlist_census.py`` on ``build/synth/ssbm.v``. synth_r4 is the
RTL of commit 2f3392c (read-modify-write enables and the gated 256x256
wrapper) with the synthesis script of commit d28f803, which turns on clock
gating. synth_r5 adds the complement storage of commit 603441d. The
release's netlist (run baseline_r1) is the reference.

2 Clock gating
==============

Synthesis now puts a clock gate in place of the feedback multiplexers of
every bank of eight or more register bits with one enable
(``set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8``)::

   Note: [SEQ-011] module ssbm: 752 clock gates for 5270 bits, of which 0
   keep a multiplexer; no gate for 737 bits in small sets and 115 with a
   late or untimed enable

The census counts a register as held by a multiplexer when the gate on its
data pin reads the register's own output. That count falls from 6,814 to
2,068. The remaining ones are banks below eight bits, late enables and
registers whose hold is mixed with other logic. The gated registers
count as sinks of the same trees, behind their gates. The inferred gates
came with their test enable tied low, which the layout's scan swap
connects to ``scan_en`` (run layout_r19, section 4).

3 Registers stored inverted
===========================

The kit's flip-flops have an inverted output only, so every register whose
true value is read costs an inverter after its output. The synthesis keeps
every register's name and polarity, which the sign-off's RTL comparison
needs, and a trial without ``-same_polarity`` under the keep policy gave
the same netlist, cell for cell. The free policy (no register pairing)
gave 104,289 cells but still 13,590 inverters driven by a flop, and it
joins and drops registers that the RTL comparison cannot follow. The RTL
therefore stores the complement where the flop's inverted output then
serves the reader: delay-line taps of alternating polarity in the lane's
transform stages 4 to 8 and the forward transform's address and data
pipeline, the configuration's cell IDs and enables, the tracker's origins,
slot owners, noise and staging values, the ingress and parser data words,
the RE buffer and span-store write data, and the report's beats. Reset
values follow the stored polarity. The FIFO words and the 256x256 write
data were tried and reverted: the first keeps a feedback multiplexer per
bit, which needs the stored value whatever its polarity, and the second
only moved its inverters into the bypass.

4 Figures
=========

Table 1 compares the runs.

.. table:: Table 1. Synthesis of release 1.0, synth_r4 and synth_r5

   ===================================  ============  ========  ========
   Figure                               release 1.0   synth_r4  synth_r5
   ===================================  ============  ========  ========
   Cells                                111,861       108,386   105,832
   Registers                            28,634        28,634    28,636
   Area (um2)                           33,401        33,085    33,047
   Clock gates                          227           984       984
   Registers held by a multiplexer      6,814         2,068     2,190
   Inverters driven by a flop           14,754        13,799    9,575
   INVx1 cells                          20,626        19,754    15,893
   Clock missed by, estimate (ps)       155           176       193
   ===================================  ============  ========  ========

The estimate of the layout (FLOW-040) is the synthesis tool's own and is
not met at synthesis in any of the three runs; the layout's repair closes
it (run layout_r28). The equivalence proof of the synthesized netlist
passed on synth_r5 (``make equiv``, exit 0, EQUIVALENT). The aim of fewer
than 3,000 inverters driven by a flop is missed: the largest remaining
sources are the FIFO words (1,248), feedback loops of accumulators and
counters, and registers read by both logic and a flop, where one
polarity cannot serve both.
