.. ============================================================================
.. interface.rst : ports, configuration words and report beats
.. ============================================================================

=====================================
Dalhart-SSBM interface specification
=====================================

1 Overview
==========

Dalhart-SSBM takes SS/PBCH block samples of up to four NR FR2 carriers and
eight antenna ports on a 64-bit sample stream in the clk_rx domain, and
reports SS-RSRP, mean delay and RMS delay spread of up to 128 tracked beams on
a 64-bit AXI4-Stream in the clk_core domain. This document gives what is seen
at the ports, completely enough to verify the block from. The internal
pipeline is described in the design specification.

2 Ports
=======

Table 2.1 lists every port. Times are at the SS corner.

.. table:: Table 2.1 Ports

   ===============  ====  =====  ====================================  =====
   Port             Dir   Width  Timing                                Edge
   ===============  ====  =====  ====================================  =====
   clk_core         in    1      1.475 GHz (678 ps) or 1.65 GHz        south
                                 (606 ps), by grade
   clk_rx           in    1      491.52 MHz (2034.5 ps), asynchronous  west
   clk_shift        in    1      100 MHz, scan shift only              south
   rst_core_n       in    1      asynchronous, active low              south
   rst_rx_n         in    1      asynchronous, active low              west
   rx_valid         in    1      clk_rx, 900 ps max, 80 ps min         west
   rx_data          in    64     as rx_valid                           west
   rx_tag           in    16     as rx_valid                           west
   rpt_tdata        out   64     clk_core, 340 ps                      east
   rpt_tvalid       out   1      clk_core, 340 ps                      east
   rpt_tlast        out   1      clk_core, 340 ps                      east
   rpt_tready       in    1      clk_core, 300 ps                      east
   test_mode        in    1      static                                south
   scan_en          in    1      clk_shift, 4 ns                       south
   scan_in          in    80     clk_shift, 4 ns                       south
   scan_out         out   80     clk_shift, 4 ns                       south
   ===============  ====  =====  ====================================  =====

In functional operation test_mode and scan_en are 0 and scan_out is 0.

The block is made in two speed grades, 1.475 GHz and 1.65 GHz, which differ
only in the clk_core period and in the cells measured on each carrier-port
(section 9). Every other port, budget and behaviour is the same at both.

3 Sample stream
===============

3.1 Beats
---------

A beat is accepted on every rising clk_rx edge with rx_valid high. There is no
backpressure. A sample beat carries two complex samples as shown in Table 3.1.
Each component is a 16-bit two's complement number.

.. table:: Table 3.1 Sample beat

   =========  ==========================
   Bits       Field
   =========  ==========================
   15:0       I of sample 2j
   31:16      Q of sample 2j
   47:32      I of sample 2j+1
   63:48      Q of sample 2j+1
   =========  ==========================

A symbol is 256 samples (128 beats) of one OFDM symbol with the cyclic prefix
removed, sample 0 first. A carrier-port is the SSS symbol and both PBCH
symbols of one carrier and antenna port, sent as symbols 1, 2 and 3 of the
SS/PBCH block in that order, 384 beats. Carrier-ports may follow one another
back to back or with any gap, and at most one starts in any 1.9 us.
Configuration beats may be placed between carrier-ports.

3.2 Tag
-------

rx_tag qualifies each beat as given in Table 3.2.

.. table:: Table 3.2 rx_tag

   =======  ===========  ========================================================
   Bits     Field        Meaning
   =======  ===========  ========================================================
   0        cfg          1: configuration word (section 4); all other fields 0
   1        sym_start    1: first beat of a symbol
   3:2      carrier      carrier 0 to 3
   6:4      port         antenna port 0 to 7
   8:7      symbol       1 (PBCH), 2 (SSS), 3 (PBCH); 0 is not used
   11:9     burst_pos    SSB index bits 5:3 of the block
   12       parity       toggles from one SSB burst to the next
   15:13    reserved     0
   =======  ===========  ========================================================

The carrier, port, burst_pos and parity fields are constant over a
carrier-port. A carrier-port with at least one enabled cell whose parity
differs from that of the last such carrier-port starts a new burst.

3.3 Acceptance and drops
------------------------

A reset ends when both reset ports are high. Beats sampled on the first four
rising clk_rx edges after that may be discarded. After either reset ends,
and after a drop, the block accepts from the first
configuration beat or the first beat of a carrier-port's symbol 1 (sym_start
with symbol 1), whichever comes first. Beats before that are discarded.

A carrier-port is dropped whole when any of these occurs. The block then
discards its remaining beats and counts one dropped carrier-port.

- A beat arrives while the sample FIFO is full.
- A symbol has fewer or more than 128 beats, or the symbols do not arrive as
  1, 2, 3.
- rst_rx_n is asserted during it.
- Both RE buffer halves are still in use when the forward transform writes
  its first resource element.
- A configuration word arrives inside it.

A carrier-port ends with the 128th beat of its symbol 3. Sample beats after
it that start no carrier-port are discarded without a drop.

A configuration packet cut by a drop or a reset is discarded whole.

3.4 Burst changes
-----------------

Table 3.3 gives the least time from the start of the last carrier-port of a
burst to the start of the first carrier-port of the next burst. A
carrier-port without an enabled cell belongs to no burst and does not count.

.. table:: Table 3.3 Least start-to-start time at a burst change

   =========  ========  ==========================  ==========================
   Grade      clk_core  Drain, 1,536 clk_core       Least start-to-start time
                        cycles
   =========  ========  ==========================  ==========================
   1.475 GHz  678 ps    1.041 us                    2.95 us
   1.65 GHz   606 ps    0.931 us                    2.84 us
   =========  ========  ==========================  ==========================

A stream that keeps 2.95 us meets both grades. The time is derived as
follows. Before the first job of a new burst the block finishes every job
of the old one, so that the burst's report is complete. A lane is busy until
1,344 clk_core cycles after its last job starts, and its next job then
starts at its next start position, 2,048 cycles after the last one instead
of 512. The change therefore costs 1,536 cycles of lane time. One lane has
2,802 - 5 x 512 = 242 cycles to spare for each carrier-port at 1.475 GHz
with five cells, and 3,135 - 6 x 512 = 63 at 1.65 GHz with six. It would
need 7 or 25 carrier-ports to win the time back, while the RE buffer holds
only one carrier-port beyond the one being measured. The stream therefore
gives the 1,536 cycles back at the change, and the least start-to-start time
is 1.9 us plus 1,536 cycles, rounded up to 10 ns.

NR streams keep this time by a wide margin. The 256-point transform at
30.72 Msps implies 120 kHz subcarrier spacing, at which the SS/PBCH blocks
follow case D of 3GPP TS 38.213, section 4.1 (Cell search). The first
symbols of the candidate blocks are {4, 8, 16, 20} + 28n of the half frame,
with n = 0 to 3, 5 to 8, 10 to 13 and 15 to 18. The last block of a burst
therefore ends with symbol 527 at the latest, and the bursts repeat every
5 ms or more, so the next burst's first block starts at symbol 564 of the
same count at the earliest. That leaves at least 36 symbols, 321 us at
14 symbols per 125 us slot, between the two bursts on the air. A burst of
64 blocks with 32 carrier-ports each also takes only 3.89 ms of every 5 ms
at one carrier-port per 1.9 us.

4 Configuration
===============

4.1 Packets
-----------

Configuration words are beats with rx_tag bit 0 set. A packet is a sequence
of configuration words ending in a COMMIT word. Words write shadow registers.
COMMIT copies the whole shadow set to the active set at the next carrier-port
boundary, which is the first beat of the next carrier-port's symbol 1. A
carrier-port uses the active set in force at its first beat. Its cell
enables and N_IDs choose the cells that it measures, and its det_threshold,
filter_shift and first_threshold judge their results, however late they are
judged. The other registers act when they are used: report_period at each
burst end, confirm_count and margin during the slot search after each walk,
and rel_threshold at the start of each walk. A packet without COMMIT, or cut
by a drop or a reset, leaves the active set unchanged, and the shadow set is
reloaded from the active set at the start of the next packet.
Words with an opcode not listed are ignored. Bits not listed are ignored.
A packet still open at the first beat of a carrier-port is cut there.
A packet that starts while an earlier COMMIT waits for its boundary builds on
the same shadow set, so if that packet is cut, the waiting COMMIT is
discarded with it.

.. table:: Table 4.1 Configuration words, opcode in rx_data[63:60]

   ======  ======  =============================================================
   Opcode  Name    Fields
   ======  ======  =============================================================
   1       CELL    [57:56] carrier, [54:52] cell slot, [48] enable, [9:0] N_ID
   2       DETECT  [9:0] det_threshold, [19:16] confirm_count,
                   [26:24] filter_shift, [41:32] margin
   3       REPORT  [3:0] report_period, [11:8] rel_threshold,
                   [25:16] first_threshold
   F       COMMIT  none
   ======  ======  =============================================================

4.2 Registers
-------------

Table 4.2 gives each active register, its reset value and its unit. Log values
are 16 log2 of a power, unsigned Q6.4, so one unit is 0.188 dB and 16 units
are 3.01 dB.

.. table:: Table 4.2 Active configuration

   ================  =====  =====  ===========================================
   Register          Bits   Reset  Meaning
   ================  =====  =====  ===========================================
   cell enable       1      0      per carrier and cell slot, 32 in all
   N_ID              10     0      physical cell ID, 0 to 1007
   det_threshold     10     64     detection: rsrp - noise at least this (log)
   confirm_count     4      2      bursts in a row above detection to confirm;
                                   0 acts as 1
   filter_shift      3      2      RSRP filter over bursts, 0 takes the latest
   margin            10     16     a beam displaces a slot holder when this
                                   much stronger (log)
   report_period     4      4      bursts per report; 0 acts as 1
   rel_threshold     4      5      bins below peak / 2^rel_threshold are not
                                   counted in the moments
   first_threshold   10     64     first-path search: bin power over noise
                                   per bin (log)
   ================  =====  =====  ===========================================

A COMMIT that changes a cell's N_ID or its enable clears that cell's beams
(all 64 of its SSB indices on its carrier) and frees their profile slots when
applied. Results of jobs that were measured with the old N_ID are discarded.

5 Measurement
=============

5.1 Units
---------

The DFT of a symbol is Y[b] = sum over n of x[n] exp(-j 2 pi b n / 256), with
x[n] the input samples in LSB. Subcarrier k (0 to 239) of the SS/PBCH block is
bin (k - 120) mod 256. Power is in LSB^2 of Y. A delay bin is
1 / (512 x 120 kHz) = 16.276 ns.

5.2 Results of one cell-port
----------------------------

For each enabled cell of the carrier of a carrier-port, the block measures:

- the hypothesis h (0 to 7) of the PBCH DMRS with the highest delay-tolerant
  score, which gives the SSB index {burst_pos, h};
- rsrp, the linear mean of the channel power per resource element
  (SS-RSRP, 3GPP TS 38.215, section 5.1.1), as a log value, taken from the
  128-bin span of section 5.5 so that a cell far from its origin is still
  measured;
- noise, the power per resource element of everything that is not the
  cell's own signal, thermal noise and the other cells of the carrier-port
  alike, as a log value;
- a 64-bin power delay profile P[n] (n = 0 to 63), bin 8 at the cell's
  delay origin.

A cell-port is detected when rsrp - noise is at least det_threshold. The
profile is

  P[n] = abs(sum over k of w_k H_k exp(+j 2 pi (k - 120)(n + origin - 8) / 512))^2 / 2^12,

in units of 2^12 LSB^2, with H_k the cell's channel on subcarrier k in Y
units and w_k the band-edge taper of the lane datasheet (section 5.6), which
is (2k + 1) / 16 on the outer eight subcarriers at each edge and 1 elsewhere.

A profile bin is in units of 2^12 LSB^2 of Y. A path of power P LSB^2 per RE
of Y at a whole bin gives about 232^2 P / 2^12 units (13.1 P) in that bin,
232 being the sum of the estimate's weights over the 240 subcarriers, whose
band edges are tapered. A bin holds 26 significant bits: values below 2^26
units are exact, and each add truncates the smaller value to the step of
the larger. With 16-bit samples one cell-port adds less than 2^45 units to a
bin, so the sum over every port of a carrier for a report_period of 15 stays
below 2^52 units, and a bin never saturates.

5.3 Beams
---------

A beam is {carrier, cell slot, SSB index}, 2,048 in all. For each burst a
beam's burst RSRP is the largest rsrp over its detected cell-ports (3GPP
TS 38.215, section 5.1.1: not lower than any receiver branch). At the end of
each burst every beam is updated as follows.

- Seen in the burst: filtered RSRP y becomes the largest y + (x - y) /
  2^filter_shift (arithmetic shift, truncated) over its detected cell-ports,
  each with x its rsrp and filter_shift that of its carrier-port, or the
  largest x on its first burst. With one filter_shift in the burst, x is
  therefore the burst RSRP. Its run count rises by one, up to 7. It is
  confirmed while its run count is at least confirm_count.
- Not seen: its run count becomes 0 and it is no longer confirmed. Its slot,
  if any, is freed at the next report boundary at which it is still not
  confirmed (section 5.4).

The burst-end update and the slot search use the active set in force when
they run, apart from each cell-port's filter_shift, which is that of its
carrier-port (section 4.1).

5.4 Slots and profiles
----------------------

Profiles are kept for up to 128 beams, in slots. At each report boundary the
beams that hold a slot and are not confirmed at the boundary lose their slots
when the report walk has read its last profile, and a profile added to such a
slot after the walk has read it is not reported. Then confirmed beams without
a slot are taken in beam order (carrier, cell slot, SSB index).
Each takes the lowest free slot, or, when no slot is free, the slot of the
weakest holder, but only when its filtered RSRP exceeds the holder's by more
than margin. A slot that changes owner is emptied before
the new owner's profiles are added. Each detected cell-port of a beam with a
slot adds its 64 bins into the slot's profile, in the bin format of
section 5.2.

The slot search reads the beams in beam order, skipping beams whose run count
is 0, and ends about 1,300 clk_core cycles after the walk plus about 8 cycles
for each beam with a run count (2,649 cycles, 1.8 us at 678 ps, with 129 such
beams; all 2,048 would take about 17,700 cycles); each weakest-holder search
adds up to about 2,500 cycles. Measurement goes on meanwhile, and a burst
that ends during the search is applied to the beams at once. The search
takes each beam in the state in which it reads it, so a beam that it reads
after such a burst's update is judged on the updated run count and filtered
RSRP, and a weakest-holder search during the update starts again. A slot that
the search gives opens to results at the pace of one beam every five clk_core
cycles from the end of the walk: a detected cell-port of its beam adds
nothing to the slot when its result arrives before about 5 (b + 1) cycles
after the walk's end, b being the beam index carrier x 512 + cell slot x 64 +
SSB index (up to 10,240 cycles, 6.9 us at 678 ps), unless the next walk has
ended first, at which the slot opens.

5.5 Delay origin
----------------

Each cell has a delay origin in bins, 0 after reset and after its N_ID
changes. Profiles place the origin at bin 8. At each report boundary the
origin moves to the earliest path seen during the period: the earliest bin,
over the 128 bins from origin - 64 to origin + 63, whose power is at least
the noise per bin times 2^(first_threshold / 16) and at least the span's
peak / 128 (21 dB down, so that sidelobes of a strong path are not taken for
a path), over all detected cell-ports of that cell. A path at origin + 56 to
origin + 103 has an image 128 bins earlier that the estimate cannot tell
from a path. A bin from origin - 64 to origin - 17 is therefore taken only
when its power is at least twice (3 dB above) the largest at origin + 56 to
origin + 103. When only such bins pass the other two tests, the path is
taken 128 bins after the first of them. A cell with paths by these tests in
the period, but none in a detected cell-port, has its paths among the noise
bins, and its origin moves 64 bins later, modulo 256 as a signed byte. The
origin changes only at report boundaries, so all profiles of a report
period share one origin. The move takes effect at the
end of the period's last burst, before any cell-port of the next period is
measured.
The origin stays within -128 to 127 bins, so profiles hold paths from -136
to +182 bins of the stream's symbol timing.

6 Report
========

6.1 Walk
--------

A report boundary comes at the end of a burst, once every cell-port of it has
been measured, when at least report_period bursts have ended since the last
boundary, the last boundary's walk has read its last profile and the slot
search after it (section 5.4) has ended. A burst that ends earlier belongs
to the next period, so a period holds more than report_period bursts while
a walk is stalled or long or a search is long, and every report covers
exactly one period. A new report_period applies from the next burst end,
and the bursts of the period so far count towards it. The report then walks the 128
slots in order and sends two beats for each slot that holds a beam, then one
status beat with rpt_tlast high. Each slot's profile is read and cleared
as it is walked. rpt_tvalid stays high until rpt_tready takes each beat, and
the beat does not change while it waits. Measurement goes on during a walk
and any stall. A cell-port's profile counts whole in the walk's period when
it is added before the walk reaches its slot, in the next period when added
after the walk has passed the slot, and in either when it meets the walk at
the slot. A profile measured with another origin than the one that the
report holding it applies (section 5.5) is added aligned to that origin. With
o_m the origin it was measured with and o_r the report's, both signed bytes,
its bin n is added to bin n + o_m - o_r, and bins that fall outside 0 to 63
are dropped. This is the case for a profile of the next period that is
added before the walk reaches its slot when the cell's origin moved at the
boundary.

6.2 Moments
-----------

For the slot's profile P[n] (n = 0 to 63), with peak P_max, each bin is
taken on the step of the peak's 26 significant bits as p[n] = floor(P[n] / q),
q = 2^max(0, floor(log2 P_max) - 25), so that p[n] = P[n] while P_max is
below 2^26. The bins with p[n] at least p_max / 2^rel_threshold (integer
division) count, p_max being the peak's p. Over them M0 = sum p[n],
M1 = sum n p[n], M2 = sum n^2 p[n], computed exactly. With
V = M0 M2 - M1^2 and the origin in force during the period, the results in
units of 2^-16 bins are as follows.

- mean delay = floor(M1 2^16 / M0) + (origin - 8) 2^16
- RMS delay spread = floor(isqrt(V 2^32) / M0), isqrt being the integer
  square root

A profile with M0 = 0 reports both as 0 and sets the flag empty.

6.3 Beats
---------

Table 6.1 gives the three kinds of beat.

.. table:: Table 6.1 Report beats

   ======  ======  =======================================================
   Beat    Bits    Field
   ======  ======  =======================================================
   A       63:62   2, first beat of a beam
   \       61:55   slot
   \       54:53   carrier
   \       52:50   cell slot
   \       49:44   SSB index
   \       43:34   N_ID
   \       33:24   filtered RSRP (log)
   \       23:14   noise (log) of the last detected cell-port added to
                   the slot since the beam took it, 0 if none
   \       13:7    number of bins counted in the moments
   \       6:1     reserved, 0
   \       0       empty (M0 = 0)
   B       63:62   3, second beat of a beam
   \       61:32   mean delay, signed, 14 integer and 16 fraction bits
   \       31:0    RMS delay spread, unsigned, 16 integer and 16 fraction
                   bits
   status  63:62   1
   \       61:46   carrier-ports received since the rx domain's reset
   \       45:30   carrier-ports dropped since reset, both domains' counts
   \       29:14   cell-port profiles computed since the core reset
   \       13:0    RE components saturated since the core reset,
                   saturating
   ======  ======  =======================================================

Counters wrap at their width unless stated.

7 Resets
========

rst_core_n and rst_rx_n are asserted asynchronously and released in step
with their clocks. Table 7.1 gives what each does alone.

.. table:: Table 7.1 Resets

   ===========  ================================================================
   Reset        Effect
   ===========  ================================================================
   rst_rx_n     The rx domain and the whole sample FIFO are reset. A carrier-port
                in progress is dropped. Configuration, beams, profiles and slots
                are kept. The rx counters restart at 0.
   rst_core_n   Every core unit and the whole sample FIFO are reset, rpt_tvalid
                is low, and beams, profiles and slots are cleared by a sweep of
                256 cycles. Beats are discarded while the core is in reset.
                Configuration returns to Table 4.2.
   ===========  ================================================================

8 Accuracy
==========

The block is judged against an ideal floating-point computation of sections
5 and 6 on the same input, at SNR per RE of 10 to 25 dB, with the
tolerances of Table 8.1. Above 25 dB the rounding of the 8-bit REs, about
38 dB under the RE power, adds to the noise reading. The noise tolerance
allows for the scatter of an estimate taken from 128 bins of the delay
profile that hold no path, whose standard deviation is about 0.75 dB, so
that about 4 % of single readings lie outside it even without a bias.
The 1.5 dB with about 4 % outside holds up to an SNR per RE of 15 dB. Above
it the noise reads high by up to 10 log10(1 + 10^((SNR - 28) / 10)) dB,
0.6 dB at 20 dB and 1.8 dB at 25 dB, because rsrp - noise of a noiseless path
has a floor of 28 to 30 dB.

For mean delay and RMS delay spread the ideal computes P[n] of section 5.2
from the true channel of each cell, not from the pilot interpolation. With
the paths within the spread of Table 8.1, noise puts up to about 4 % of
single readings outside 0.5 bins at 15 to 25 dB, and up to about 15 % at
10 dB when the paths are more than 20 bins apart.

.. table:: Table 8.1 Tolerances

   ==================  ===========================================
   Result              Tolerance
   ==================  ===========================================
   rsrp                0.5 dB
   noise               1.5 dB for one cell-port
   hypothesis          exact at SNR of 0 dB or more
   mean delay          0.5 bins, up to four paths within 25 bins
   RMS delay spread    0.5 bins, up to four paths within 25 bins
   counters            exact
   ==================  ===========================================

9 Throughput
============

Each lane finishes one cell-port profile per 512 clk_core cycles. The block
is built with one lane (LANES = 1). At one carrier-port per 1.9 us it
measures every enabled cell of each carrier-port without a miss up to the
count of Table 9.1, provided that the stream keeps the start-to-start time
of section 3.4 at every burst change. Two lanes would measure eight.

.. table:: Table 9.1 Cells measured on each carrier-port, one lane

   =========  ========  ================================  =====
   Grade      clk_core  clk_core cycles in 1.9 us         Cells
   =========  ========  ================================  =====
   1.475 GHz  678 ps    2,802                             5
   1.65 GHz   606 ps    3,135                             6
   =========  ========  ================================  =====
