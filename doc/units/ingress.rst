.. ============================================================================
.. ingress.rst : ingress, sample FIFO, parser and configuration
.. ============================================================================

==============================================
Ingress, sample FIFO, parser and configuration
==============================================

1 Design
========

The ingress takes the sample stream at the west edge in the clk_rx domain and
hands it to the core through a Gray-pointer FIFO. rx_ingress registers the
ports, decides which beats are accepted and writes each accepted beat with its
tag into cdc_fifo. The FIFO holds 16 words of 80 bits in flops. On the core
side ingress_parser reads one word every second cycle at most, frames the
carrier-ports, passes samples to the forward transform and configuration words
to config_regs. config_regs keeps the shadow and active configuration and
applies a committed packet at the next carrier-port boundary.

The read side drains up to 737 Mword/s against 491.52 Mbeat/s written, and the
transform accepts a sample in every cycle, so the FIFO stays nearly empty in
operation. It fills only when the core clock is stopped or slowed, or while
the read side is held.

Table 1.1 lists the units with their trial synthesis figures (section 9).

.. table:: Table 1.1 Units

   ==============  ================  ================================  =====  =========
   Module          Clock             Reset                             Cells  Registers
   ==============  ================  ================================  =====  =========
   rx_ingress      clk_rx            rx reset, FIFO reset (rx side)    591    229
   cdc_fifo        clk_rx, clk_core  FIFO reset of each side           4,689  1,322
   ingress_parser  clk_core          FIFO reset (core side)            630    225
   config_regs     clk_core          core reset                        3,003  829
   ==============  ================  ================================  =====  =========

The FIFO reset is the synchronized AND of both port resets, one synchronizer in
each domain, so either reset clears the whole FIFO and the parser.

2 Ingress
=========

2.1 Input registers and FIFO word
---------------------------------

rx_valid, rx_data and rx_tag are registered at the port. The beat sampled at a
clk_rx edge is judged in the following cycle and, when accepted, leaves in the
output register to the FIFO, which writes it at the edge after that. The FIFO
word is laid out as in Table 2.1.

.. table:: Table 2.1 FIFO word

   ======  ==================  ====================================================
   Bits    Field               Content
   ======  ==================  ====================================================
   63:0    data                rx_data of the beat
   76:64   tag                 rx_tag bits 12:0
   78:77   reserved            0
   79      truncated           set on the first beat written after a loss at the
                               full FIFO or after a reset of the FIFO
   ======  ==================  ====================================================

2.2 Acceptance
--------------

The ingress is either accepting or hunting. While accepting it writes every
valid beat. After a reset of the FIFO and after a loss it hunts, and takes the
first beat that is an acceptance point. That beat carries the truncated flag
and the ingress accepts again from it. The acceptance points are:

- the first beat of a carrier-port (sym_start with symbol 1);
- the first word of a configuration packet.

A configuration word is the first of a packet when no packet is open on the
stream. The ingress follows packets on every valid beat, accepted or not. A
configuration word other than COMMIT opens a packet, and COMMIT or a sample
beat closes it. This record is reset by the rx reset only. After a reset of the
core alone the tail of a packet that the reset cut is therefore skipped, and
the next packet is taken whole. After an rx reset the first configuration word
is taken as the start of a packet, because the ingress has no record of the
stream before that reset.

The FIFO reset reaches the acceptance logic two clk_rx edges after the reset
ports are high, so the beats sampled on those two edges are judged while the
ingress still holds the FIFO reset, although they came after the reset. A
packet that opens on one of them started after the reset and is marked fresh.
The next word of a fresh packet is an acceptance point, and the packet is
taken from it, which is what the interface specification asks of a packet
that starts on the first edges after a reset. A packet that opened on an
earlier beat was cut by the reset and its tail is skipped. A reset release
that falls within the setup window of a clk_rx edge moves this line by one
edge.

While the FIFO reset is asserted on the rx side every beat is discarded. The
FIFO reset synchronizer releases on the second clk_rx edge after both reset
ports are high, and the first beat that can be taken is the one sampled on the
third edge, within the four edges that the interface specification allows.

2.3 Loss at a full FIFO
-----------------------

The FIFO ignores a write that meets wr_full. The ingress sees wr_full in the
cycle of that write, counts the beat as lost and starts hunting at once, so the
beat behind it is already judged as a hunting beat. A lost sample beat drops
the rest of its carrier-port and counts one carrier-port dropped. A lost
configuration word drops the rest of its packet, including its COMMIT, and is
not counted.

2.4 Status counters and snapshot
--------------------------------

Two 16-bit counters wrap at their width and are cleared by the rx reset only.

- received: first beats of a carrier-port accepted by the ingress, including
  those lost at the FIFO right after;
- dropped: carrier-ports that lost a sample beat at the full FIFO.

The report asks for the counters by toggling snap_req_tgl. The ingress
synchronizes the toggle through two flops, and on each change copies both
counters into snap_received and snap_dropped and sets snap_ack_tgl equal to
the synchronized request on the same edge. The held counts then stay until
the next request. The report synchronizes the acknowledge and reads the held
counts after it. An rx reset clears snap_ack_tgl, and a request that is still
open is answered after the reset with the counts at zero.

3 Sample FIFO
=============

3.1 Storage and pointers
------------------------

Each side has a 5-bit binary pointer and its Gray code in registers, four
address bits and one wrap bit. The read data is the word at the read pointer,
from a 16-to-1 multiplexer on the storage flops (show-ahead). rd_en pops it
when rd_empty is low, and wr_en writes when wr_full is low. wr_full is
registered on the write side and compares the next write pointer with the
synchronized read pointer, with its two top Gray bits inverted. rd_empty is
registered on the read side and compares the next read pointer with the
synchronized write pointer. Both flags are conservative: each side sees the
other's pointer two or three of its own edges late.

3.2 Crossings
-------------

Each Gray pointer bit crosses through its own two-flop sync_cell. Only one bit
of a Gray count changes at each step, so the far side sees either the old or
the new pointer, never a mixture (VHDL Synchronization- two stage FF on all
inputs?, comp.arch.fpga, reply on the counters of a RAM-based FIFO). This holds
while the skew between the bits stays below the time between two pointer
steps. The write pointer steps at most once in 2,034.5 ps and the read pointer
once in 1,356 ps, so the bound of one core period (678 ps) on every crossing
keeps the skew below both.

The read pointer can step twice between two clk_rx edges, and the write side
then misses the middle value. This is harmless because a pointer is a level.
A single-cycle event from the fast domain, by contrast, can fall between two
edges of the slow domain and be lost (ESNUG 281 Item 6, Synch Probs W/ 2 Clock
Domains W/ Close Freqs), so no pulse crosses from the core. The counter
snapshot uses a toggle request and a toggle acknowledge, and the held counts
cross as data qualified by the acknowledge, which is the two-way handshake of
the same reference. Every asynchronous input that logic reads directly passes
through a two-flop synchronizer first (VHDL Synchronization- two stage FF on
all inputs?, comp.arch.fpga).

Table 3.1 lists the crossings of these units and their constraints.

.. table:: Table 3.1 Crossings

   ============================  ==========  ========================================
   Path                          Direction   Scheme and bound
   ============================  ==========  ========================================
   wr_gray to g_wr_sync          rx to core  Gray, two flops a bit, 678 ps
   rd_gray to g_rd_sync          core to rx  Gray, two flops a bit, 678 ps
   storage to parser word        rx to core  qualified by the synchronized write
                                             pointer, 678 ps
   snap_req_tgl                  core to rx  toggle, two flops, 678 ps
   snap_received, snap_dropped   rx to core  held, qualified by snap_ack_tgl, 678 ps
   snap_ack_tgl                  rx to core  toggle, synchronized in the report
   ============================  ==========  ========================================

A word is written on the same clk_rx edge that advances the write pointer.
The read side uses it only after the pointer has passed both synchronizer
flops and the rd_empty register, three clk_core edges at least, so the storage
path has two core periods of margin over its bound.

3.3 Reset
---------

Both sides are reset together by the FIFO reset, and the read side leaves
reset first. Two measures keep stale words from being replayed when the reset
pulse is short (DR-9):

- The write pointer takes wr_rst_n without a local reset register, so no write
  can land after the reset has been asserted.
- After its own reset the read side holds its pointer at zero and rd_empty high
  until the synchronized write pointer reads zero.

Without the second measure a reset pulse shorter than 2 T_rx - T_core
(3.4 ns) lets the read side leave reset before the write pointer is cleared,
and the words left from before the reset come out again. Section 8 gives the
runs that show it. The storage flops are not reset.

4 Parser
========

4.1 Reading and timing
----------------------

The parser raises fifo_rd_en for one cycle whenever rd_empty is low and it did
not read in the previous cycle, and registers fifo_rd_data at the end of that
cycle. The word register loads in no other cycle.
Each word then takes the fixed path of Table 4.1, where cycle r is the cycle of
fifo_rd_en.

.. table:: Table 4.1 Output cycles of one word

   =====  ===================================================================
   Cycle  Outputs
   =====  ===================================================================
   r      fifo_rd_en
   r+1    word registered, framing decoded
   r+2    cfg_valid and cfg_data, cfg_abort, cp_boundary, cp_abort, and
          cp_drop of a framing break
   r+3    cp_start, cp_hdr and cp_sequence, sample 0 with smp_sof on the
          first beat of a symbol
   r+4    sample 1
   =====  ===================================================================

The next read comes at r+2 at the earliest, so the samples of consecutive words
follow without a gap when the FIFO keeps up. smp_tag is {sequence, symbol - 1},
where the sequence bit alternates from one started carrier-port to the next
and is 1 for the first carrier-port after a reset of the parser,
sample 0 of a beat is rx_data[31:0] and sample 1 is rx_data[63:32], I in the
low half. There is no backpressure from the transform, and smp_valid has a gap
whenever the FIFO runs empty.

4.2 Framing
-----------

A carrier-port is symbols 1, 2 and 3 of 128 beats each. Its first beat is the
carrier-port boundary and pulses cp_boundary whether the carrier-port is taken
or not. A beat continues the carrier-port when it is the next beat of the
current symbol with the same symbol field, or the first beat of the next symbol
after 128 beats. The carrier-port ends with the 128th beat of symbol 3. Any
other beat breaks it:

- a beat with the truncated flag;
- a configuration word;
- a first beat of the next symbol before 128 beats, or a 129th beat;
- a symbol field out of order, including the first beat of a new symbol 1.

A sample beat outside a carrier-port that does not start one is discarded.
Beats after the last beat of symbol 3 are such beats, and the completed
carrier-port stands.

4.3 Aborts and drops
--------------------

Table 4.2 gives the outputs for each outcome of a carrier-port. Every first
beat of a symbol 1 starts a carrier-port. "Taken" means that cp_start was
issued for it, and a word that breaks it in the cycle before cannot stop that.
A carrier-port that the RE buffer drops for want of a free half is started
here and counted there (section 7).

.. table:: Table 4.2 Outcomes of a carrier-port

   ==========================================  ========  ========  =======
   Outcome                                     cp_start  cp_abort  cp_drop
   ==========================================  ========  ========  =======
   complete                                    1         0         0
   taken, broken by framing                    1         1         1
   taken, broken by the truncated flag         1         1         0
   taken, cut by a reset of the parser         1         1         1
   cut before its cp_start                     0         0         0
   ==========================================  ========  ========  =======

cp_abort and cp_drop of a reset cut are one pulse each, in the first cycle of
the parser's reset, and only when a taken carrier-port is in framing. The
FIFO reset comes from either port reset and cuts that carrier-port. A
carrier-port whose framing has ended is not aborted by a reset of the parser,
because its REs still leave the transform and complete in the RE buffer. The
beats of a broken carrier-port are discarded until the next acceptance point
(section 2.2).

4.4 Handshake with the RE buffer
--------------------------------

The parser takes no input from the RE buffer. cp_start passes the header and
the sequence bit of every started carrier-port, and the RE buffer assigns a
half when the carrier-port's first RE leaves the transform. cp_abort always
names the youngest started carrier-port, and it leaves in r+2, one cycle
ahead of the cp_start of a carrier-port that the same word starts, so the
two never share a cycle.

4.5 Configuration words
-----------------------

Every configuration word goes out on cfg_valid and cfg_data in cycle r+2. The
parser follows packets as the ingress does and raises cfg_abort for one cycle
when an open packet meets a sample beat or a word with the truncated flag. A
truncated configuration word aborts the open packet and starts a new one, with
cfg_abort and cfg_valid in the same cycle. cfg_abort is also held high through
the reset of the parser.

5 Configuration registers
=========================

5.1 Shadow, commit and apply
----------------------------

The first word of a packet reloads the shadow set from the active set and then
writes its own field. CELL, DETECT and REPORT words write the shadow, COMMIT
marks it committed, and words of other opcodes write nothing. At the next
cp_boundary a committed shadow is copied whole to the active set, and
cell_changed pulses for one cycle, together with the new values, for every cell
whose N_ID or enable differs from the value it replaces. The cell index is
{carrier, cell slot} of the CELL word.

A packet that starts while a COMMIT waits for its boundary is not reloaded and
builds on the committed shadow. When it commits too, both packets apply at the
same boundary. When it is aborted, the waiting COMMIT is discarded with it,
because the two share one shadow set. cfg_abort with no packet open changes
nothing, so a waiting COMMIT survives a reset of the rx domain.

5.2 Outputs
-----------

The outputs are the active registers, with the reset values of the interface
specification, section 4.2. Only the core reset resets them.

6 Where requests meet
=====================

Table 6.1 gives the outcome where events meet on one resource.

.. table:: Table 6.1 Coincident events

   ==================================================  ===========================================
   Case                                                Outcome
   ==================================================  ===========================================
   a beat meets a full FIFO                            lost, the rest of its carrier-port or packet
                                                       dropped, the next written beat truncated
   an acceptance point in the cycle of a loss          written, with the truncated flag
   the first beat of symbol 1 is lost                  received and dropped counted in the rx
                                                       domain, the core never sees the carrier-port
   rx reset in a carrier-port                          taken carrier-port aborted and counted in
                                                       the core, rx counters at 0, configuration
                                                       and a waiting COMMIT kept
   core reset in a carrier-port or packet              all core state reset, beats discarded while
                                                       the FIFO reset lasts, the cut packet's tail
                                                       skipped
   COMMIT, then the boundary                           applied at that boundary, seen from the
                                                       carrier-port's first cycle on (r+3)
   packet open at a first beat of symbol 1             cfg_abort and cp_boundary in one cycle,
                                                       abort first, nothing applied
   COMMIT waiting, next packet aborted                 both discarded
   two committed packets before one boundary           applied together
   cfg_abort and cfg_valid in one cycle                the open packet is discarded, the word
                                                       starts a new packet
   one word breaks a carrier-port and starts the next  cp_abort at r+2, cp_start at r+3 with the
                                                       next sequence bit
   packet from the first clk_rx edge after a reset     words on the first two edges lost, the
                                                       packet taken from its next word
   configuration word inside a carrier-port            carrier-port broken, word taken
   ==================================================  ===========================================

7 Dropped carrier-ports
=======================

The status beat reports the sum of the rx count and the core count. A
carrier-port that loses a sample beat at the full FIFO is counted once by the
ingress, and the parser does not count its abort on the truncated flag. The
parser counts framing breaks and reset cuts with cp_drop. The RE buffer counts
a carrier-port that it dropped for want of a free half, only if the
carrier-port completes, so that one broken later is counted by the parser
alone. The top ORs the two core pulses, which the RE buffer keeps apart. A
carrier-port that the RE buffer dropped and that then loses a beat at the
FIFO is counted in the rx domain only.

8 Verification
==============

The unit checks stand in tb/unit/ingress/ and run by run.sh in Verilator and
in the four-state simulator. Table 8.1 lists them.

.. table:: Table 8.1 Unit checks

   ===============  ==================================================================
   Check            Content
   ===============  ==================================================================
   lint, slang      Verilator -Wall with lint.vlt, and a read by the Yosys slang front
                    end, of each unit
   tb_fifo          writes and reads at random rates on jittered clocks of 2,034.5 ps
                    and 678 ps, the FIFO full and refusing, 40 resets of either port
                    in mid-traffic (7 to 21 ns wide, and 1 to 3 ns in the short-reset
                    run), a scoreboard on every word
   tb_chain         the four units and the four reset synchronizers as in the top, a
                    check of the sequence bit at every cp_start and sample, 22
                    directed cases and 6 counter snapshots: configuration before
                    traffic, back-to-back carrier-ports, each framing break, a
                    carrier-port broken in symbol 1, packets cut or stacked, overflow
                    with the core clock slowed, each reset in a carrier-port or
                    packet, a packet from the first clk_rx edge after a core reset
                    and one from the last edge of it, a beat one cycle before and in
                    the first cycle of acceptance
   ===============  ==================================================================

Each bench has an input that must fail and is run as an expected failure:
tb_fifo with FAULT=1 (a scoreboard that keeps refused writes) and tb_chain with
FAULT=1 (a carrier-port that loses a beat the checks are not told of).
Mutants of the RTL, each changing one rule of sections 2 to 5, were also run
by hand against tb_chain, and each failed it. For the fresh packet of section
2.2 these were the ingress without the rule, a window of three beats and a
window without its limit. A configuration word carries symbol 0, so the
symbol check alone already breaks a carrier-port on it, and a mutant without
the configuration-word rule passes for that reason.

The short-reset hazards of section 3.3 were found by tb_fifo. Table 8.2 gives
the runs, each with a scoreboard that follows the reset timing of the FIFO
under test.

.. table:: Table 8.2 Reset pulse width against replayed words

   ===========================================  =========  ====================================
   FIFO                                         Seeds      Replayed words
   ===========================================  =========  ====================================
   local reset register on both sides, no hold  3 a width  at 1 ns (3), 2 ns (2), 3 ns (1),
                                                           none at 4, 5 and 7 ns
   read-side hold, write pointer one edge late  5 a width  at 1 ns (1), from a write on the
                                                           first clk_rx edge of the reset
   write pointer on wr_rst_n, no hold           8 a width  at 1 ns (2)
   as it stands                                 8 a width  none at 1, 2, 3 and 7 ns
   ===========================================  =========  ====================================

Not verified here: the units inside the top with the real RE buffer, transform
and report, gate-level simulation, timing constraints and placed timing, and
metastability, which no simulation shows.

9 Synthesis
===========

Each unit was synthesized alone with the ASAP7 LVT libraries at the SS corner,
clk_core at 678 ps and clk_rx at 2,034.5 ps, port delays of 100 ps (900 ps on
the rx ports), and the FIFO crossings bounded at 678 ps. Table 9.1 gives the
results. Slack is the synthesis estimate, which spends spare time on area.

.. table:: Table 9.1 Trial synthesis

   ==============  =====  =========  ==========  ===========
   Module          Cells  Registers  Area (um2)  Slack (ps)
   ==============  =====  =========  ==========  ===========
   rx_ingress      591    229        89.7        1,105
   cdc_fifo        4,689  1,322      693.2       22
   ingress_parser  630    225        96.3        56
   config_regs     3,003  829        451.9       19
   ==============  =====  =========  ==========  ===========

The figures were taken before the fresh-packet rule and the sequence bit,
which add two registers to rx_ingress and remove one from ingress_parser.
The FIFO and the configuration registers exceed their first estimates. Each
stored bit takes a flop, the inverter on its QN output and an enable
multiplexer, and the FIFO adds the 16-to-1 read multiplexer. The configuration
holds two sets of 397 bits. The ingress and the parser are well under theirs.
