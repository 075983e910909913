.. ============================================================================
.. re_buffer.rst : RE buffer unit specification
.. ============================================================================

========================
re_buffer unit datasheet
========================

1 Function
==========

re_buffer holds the resource elements of two carrier-ports, one in each half,
in three two-port register files (ram_2p_128x64). Register file m holds symbol
m + 1 of both halves. Word half x 64 + k / 4 holds subcarriers k to k + 3, RE k
in bits 16 (k mod 4) + 15 to 16 (k mod 4). The transform writes one RE a cycle
through the write mask while the lanes read whole words. A half passes through
the states FREE, WRITING and READY, and a READY half stays readable until the
scheduler releases it.

A half is assigned when the first RE of a carrier-port arrives, not at its
first beat. With evenly paced beats a carrier-port's samples take up to 1.9 us
to arrive, and a half taken at the first beat would be held through that time
as well as through the transform and five jobs of 512 cycles, which two halves
cannot cover at one carrier-port per 1.9 us. The samples and REs therefore
carry a sequence bit that alternates from one started carrier-port to the
next, and the unit keeps the header of the carrier-port that waits for its
first RE.

2 Ports
=======

Table 2.1 lists the ports. L is the parameter LANES.

.. table:: Table 2.1 Ports

   ==============  ===  =========  =============================================
   Port            Dir  Width      Meaning
   ==============  ===  =========  =============================================
   cp_start        in   1          a carrier-port starts
   cp_hdr          in   cp_hdr_t   its header
   cp_sequence     in   1          its sequence bit
   cp_abort        in   1          one-cycle pulse, the youngest started
                                   carrier-port is dropped
   cp_assign       out  1          one-cycle pulse, half assign_half is taken
   assign_half     out  1          the half taken
   parser_drop     in   1          the parser counts a drop in this cycle
   cp_drop         out  1          one-cycle pulse, a drop counted here
   re_wr_*         in              one RE from the transform (fft256)
   sym_done        in   1          a symbol is complete, tag sym_done_tag
   sym_shift       in   5          its shift
   cp_ready        out  1          one-cycle pulse, half cp_ready_half is READY
   half_hdr        out  2 x 9      header of each half
   half_shift      out  2 x 3 x 5  shifts of symbols 1 to 3 of each half
   half_writing    out  2          each half is WRITING
   half_release    in   1          the scheduler frees half release_half
   rd_req          in   L x 3      read request of each lane on each macro
   rd_addr         in   L x 3 x 7  its word address
   rd_gnt          out  L x 3      grant, in the cycle of the request
   rd_valid        out  L x 3      rd_data holds the lane's word
   rd_data         out  3 x 64     read data of each macro, shared by the lanes
   ==============  ===  =========  =============================================

The tags re_wr_tag and sym_done_tag are {sequence bit, symbol - 1}. rd_gnt is
combinational from rd_req, cp_drop from a state register and parser_drop,
and half_writing is decoded from the half states. All other outputs are
registered.

3 Carrier-ports and halves
==========================

3.1 Waiting and open carrier-ports
----------------------------------

cp_start stores cp_hdr and cp_sequence as the waiting carrier-port. One entry
is enough, because the first RE of a carrier-port leaves the transform 27
cycles after the last sample of its symbol 1, long before its framing can end,
and a carrier-port cut before that is removed by its abort. The next cp_start
therefore always finds the entry empty.

The open carrier-port is the one whose REs arrive. An RE whose sequence bit
differs from that of the open carrier-port and equals that of the waiting one
is the waiting carrier-port's first RE. It makes the waiting carrier-port the
open one and takes a half as follows.

- If a half is FREE, or is released by the scheduler in the same cycle, the
  half goes WRITING, takes the header, and cp_assign pulses with its number in
  the next cycle. With both halves free the half not taken last is chosen, so
  a half just aborted is the second choice.
- If no half is free, the carrier-port is dropped. None of its REs and none of
  its sym_done reach a half.

An RE or sym_done that matches neither the open nor the waiting carrier-port
belongs to an aborted carrier-port and is ignored.

3.2 Half transitions
--------------------

Table 3.1 gives every transition.

.. table:: Table 3.1 Half transitions

   ===========  ========================================  ===========
   From         Event                                     To
   ===========  ========================================  ===========
   FREE         first RE of the waiting carrier-port      WRITING, and
                                                          cp_assign
   WRITING      sym_done of the open carrier-port's       READY, and
                symbol 3, symbols 1 and 2 counted before  cp_ready
   WRITING      cp_abort while no carrier-port waits      FREE
   READY        half_release naming it                    FREE
   ===========  ========================================  ===========

cp_abort removes the waiting carrier-port if there is one, and otherwise
closes the open one and frees its half. The parser sends it only for a
started carrier-port that is still in framing, which is always the youngest.
A half that becomes READY closes the open carrier-port.

3.3 Symbols and shifts
----------------------

The open carrier-port keeps the number of the next symbol it expects, 1, 2
or 3. A sym_done with the open carrier-port's sequence bit stores sym_shift
in half_shift of its half and symbol, and advances the expected symbol when
it matches. The carrier-port completes only on symbol 3 when symbols 1 and 2 were
counted.

The sequence bit repeats every second carrier-port. A symbol of an aborted
carrier-port can therefore leave the transform after the next carrier-port of
the same bit has started, and be taken as its first RE. Such a symbol can only
come before every symbol of the new carrier-port, because the transform keeps
the order of symbols. It leaves stale REs and a stale shift, which the new
carrier-port's own symbols overwrite, and it never completes the count early.

3.4 Drops
---------

A dropped carrier-port that completes its three symbols is counted here, with
one cp_drop pulse after its last sym_done. One that is broken or cut before
that is counted by the parser with its abort, so every drop is counted once.
cp_drop waits while parser_drop is high, so that the two pulses never share a
cycle of the report's single drop input.

4 Write port
============

re_wr_en writes re_wr_data into macro re_wr_tag[1:0], word
{half, re_wr_word}, lane re_wr_lane, where half is that of the open
carrier-port, or the half taken in the cycle of the first RE. Writes of a
dropped carrier-port and writes that match no carrier-port are ignored. The
address, data and mask are registered and reach the register file one cycle
later, so a write is in the array two cycles after re_wr_en.

5 Read ports
============

5.1 Arbitration
---------------

Each macro has a round-robin arbiter over the L lanes. In a cycle with
requests, the first requesting lane at or after the priority lane is granted
(rd_gnt high in that cycle), and the priority moves to the lane after it. The
granted address goes into a flop that drives the register file. After reset
lane 0 has priority. A lane that is not granted keeps its request. With two
lanes requesting one macro in every cycle, each is granted every second cycle.

5.2 Read data
-------------

rd_valid[l][m] is high exactly three cycles after the cycle in which
rd_gnt[l][m] was high, and rd_data[m] then holds the word read. rd_data is
shared by the lanes, and only the lane with rd_valid may take it.

5.3 Read against write
----------------------

A read and a write of the same macro in one cycle are both served. A read
granted in the cycle of an re_wr_en to the same word returns the word before
that write, and a read granted in any later cycle returns the new word.
sym_done follows the last RE write of a symbol by one cycle and cp_ready
follows sym_done by one more, so every read granted after cp_ready sees the
whole symbol.

6 Outcomes of meeting requests
==============================

Table 6.1 gives the outcome of requests in one cycle.

.. table:: Table 6.1 Requests in one cycle

   ===================================  ========================================
   Requests                             Outcome
   ===================================  ========================================
   cp_abort and the first RE of the     the waiting carrier-port is removed and
   waiting carrier-port                 the RE is ignored
   final sym_done of the open           the open half goes READY and the next
   carrier-port and the first RE of     carrier-port takes the other half if it
   the next                             is free
   half_release and the first RE of     the released half can be taken
   the waiting carrier-port
   half_release and the final sym_done  the release is ignored, because the
   of the same half                     half is not yet READY
   cp_start and the first RE of the     the first RE takes the waiting entry,
   waiting carrier-port                 and cp_start fills it again
   a drop counted here and parser_drop  cp_drop waits a cycle
   two lanes on one macro               one grant, round robin
   write and read of one word           the read returns the old word
   ===================================  ========================================

7 Reset
=======

rst_n is registered once in the unit. Reset makes both halves FREE, empties
the waiting entry, closes the open carrier-port, clears a drop waiting to be
counted and the pending reads, and gives lane 0 priority on every macro. The
register files, headers, sequence bits and shifts are not reset.
