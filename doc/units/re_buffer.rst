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

2 Ports
=======

Table 2.1 lists the ports. L is the parameter LANES.

.. table:: Table 2.1 Ports

   ==============  ===  =========  =============================================
   Port            Dir  Width      Meaning
   ==============  ===  =========  =============================================
   cp_start        in   1          a carrier-port starts in half wr_half
   cp_hdr          in   cp_hdr_t   its header
   cp_abort        in   1          the carrier-port being written is dropped
   wr_free         out  1          some half is FREE
   wr_half         out  1          the half the next cp_start takes
   re_wr_*         in              one RE from the transform (fft256)
   sym_done        in   1          a symbol is complete, tag sym_done_tag
   sym_shift       in   5          its shift
   cp_ready        out  1          one-cycle pulse, half cp_ready_half is READY
   half_hdr        out  2 x 9      header of each half
   half_shift      out  2 x 3 x 5  shifts of symbols 1 to 3 of each half
   half_release    in   1          the scheduler frees half release_half
   rd_req          in   L x 3      read request of each lane on each macro
   rd_addr         in   L x 3 x 7  its word address
   rd_gnt          out  L x 3      grant, in the cycle of the request
   rd_valid        out  L x 3      rd_data holds the lane's word
   rd_data         out  3 x 64     read data of each macro, shared by the lanes
   ==============  ===  =========  =============================================

wr_free and wr_half are decoded from state registers. rd_gnt is combinational
from rd_req. All other outputs are registered.

3 Half states
=============

3.1 Transitions
---------------

Table 3.1 gives every transition. Each half also keeps the number of the next
symbol it expects (1, 2 or 3).

.. table:: Table 3.1 Half transitions

   ===========  ========================================  ===========
   From         Event                                     To
   ===========  ========================================  ===========
   FREE         cp_start while wr_half names it           WRITING
   WRITING      sym_done of its symbol 3, symbols 1 and   READY, and
                2 counted before                          cp_ready
   WRITING      cp_abort, if it is the open half          FREE
   READY        half_release naming it                    FREE
   ===========  ========================================  ===========

The open half is the half of the last accepted cp_start. It stays open until
it becomes READY or is aborted. cp_abort has no effect on any other half, and
it may be held high for many cycles, as it is during the parser's reset. A
cp_start with no half FREE is ignored.

With both halves FREE, wr_half is the half not taken last, so a half just
aborted is the second choice. Otherwise it is the FREE half. After reset both
halves are FREE and wr_half is 0.

3.2 Header and shifts
---------------------

cp_start loads cp_hdr into half_hdr of the half taken, visible from the next
cycle and held until that half is started again. A sym_done with tag
{half, symbol - 1} for a WRITING half stores sym_shift in half_shift of that
half and symbol, and advances the expected symbol when it matches. The half
becomes READY only on symbol 3 when symbols 1 and 2 were counted. A sym_done
for a half that is not WRITING is ignored.

A symbol of an aborted carrier-port can leave the transform after its half
was started again. Such a symbol can only come before every symbol of the new
carrier-port, because the transform keeps the order of symbols. It may leave a
stale shift or stale REs, which the new carrier-port's own symbols overwrite,
and it never makes the half READY early.

4 Write port
============

re_wr_en writes re_wr_data into macro re_wr_tag[1:0], word
{re_wr_tag[2], re_wr_word}, lane re_wr_lane, if the half re_wr_tag[2] is
WRITING. The address, data and mask are registered and reach the register
file one cycle later, so a write is in the array two cycles after re_wr_en.
Writes to a FREE or READY half are dropped.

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
   cp_start and cp_abort                the open half goes FREE, the half named
                                        by wr_half goes WRITING and becomes open
   cp_abort and the final sym_done of   the abort wins, the half goes FREE and
   the open half                        no cp_ready is sent
   half_release and the final sym_done  the release is ignored, because the
   of the same half                     half is not yet READY
   half_release and cp_start            independent: wr_half is decoded before
                                        the release, so cp_start takes the
                                        other half if it is FREE, else nothing
   two lanes on one macro               one grant, round robin
   write and read of one word           the read returns the old word
   ===================================  ========================================

7 Reset
=======

rst_n is registered once in the unit. Reset makes both halves FREE, closes the
open half, clears the pending reads and gives lane 0 priority on every macro.
The register files, headers and shifts are not reset.
