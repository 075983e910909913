.. ============================================================================
.. fft256.rst : forward transform unit specification
.. ============================================================================

=====================
fft256 unit datasheet
=====================

1 Function
==========

fft256 computes the forward DFT of each 256-sample symbol of a carrier-port,

.. math::

   Y[b] = \sum_{n=0}^{255} x[n] \, e^{-j 2 \pi b n / 256},

scales it by a power of two chosen from the symbol's energy, and writes
subcarriers 0 to 239 of the SS/PBCH block to the RE buffer as 8-bit I and Q.
It is a radix-2\ :sup:`2` single-path delay feedback (SDF) pipeline of eight
butterfly stages with three twiddle multipliers, taking at most one sample a
cycle and writing at most one RE a cycle. The 128- and 64-sample delay lines
are the two-port register files ram_2p_128x64 and ram_2p_64x64 with their
write masks tied to all ones. The shorter delay lines are flops, each word
clocked through its own clock gate.

The unit never holds off its input. Each stage drains its own delay line when
a block ends, so the last symbol of a burst leaves the pipeline without further
input, and each stage realigns on the start-of-frame flag that travels with the
data, so a symbol cut short is dropped without an abort input.

2 Ports
=======

Table 2.1 lists the ports. All are synchronous to clk. Outputs are registered.

.. table:: Table 2.1 Ports

   ============  ===  =====  ==================================================
   Port          Dir  Width  Meaning
   ============  ===  =====  ==================================================
   rst_n         in   1      reset, active low, taken through a local register
   scan_en       in   1      opens every clock gate of the delay lines
   smp_valid     in   1      a sample this cycle
   smp_sof       in   1      sample 0 of a symbol
   smp_tag       in   3      {sequence, symbol - 1}, read with smp_sof
   smp_i, smp_q  in   16     sample, two's complement
   re_wr_en      out  1      an RE this cycle
   re_wr_tag     out  3      tag of the symbol the RE belongs to
   re_wr_word    out  6      k / 4
   re_wr_lane    out  2      k mod 4
   re_wr_data    out  16     {Q[7:0], I[7:0]}, each in -127 to 127
   sym_done      out  1      one-cycle pulse, the symbol's last RE was written
   sym_done_tag  out  3      tag of that symbol
   sym_shift     out  5      shift s of that symbol
   sat_inc       out  2      components clipped in the RE written this cycle
   ============  ===  =====  ==================================================

3 Pipeline
==========

3.1 Stages
----------

Stage pairs follow the radix-2\ :sup:`2` decimation in frequency. In each pair
the first stage is a plain butterfly and the second multiplies its lower input
by -j where the position modulo 4D lies in [3D, 4D). A twiddle multiplier
follows the first three pairs. Table 3.1 gives the stages with the width of
each component at their outputs. Fraction bits are counted from the input LSB.

.. table:: Table 3.1 Stages

   ===========  =====  ==========  ===========  ==============  =========
   Block        Delay  Storage     Out width    Fraction bits   Latency
   ===========  =====  ==========  ===========  ==============  =========
   input regs                      16           0               1
   stage 1      128    128x64 RF   17           0               4
   stage 2      64     64x64 RF    18           0               4
   twiddle 1                       25           6               3
   stage 3      32     flops       26           6               1
   stage 4      16     flops       27           6               1
   twiddle 2                       25           4               3
   stage 5      8      flops       26           4               1
   stage 6      4      flops       27           4               1
   twiddle 3                       26           3               3
   stage 7      2      flops       27           3               1
   stage 8      1      flops       28           3               1
   output                          8            0               3
   ===========  =====  ==========  ===========  ==============  =========

Each delay line holds the stage input width plus one bit, because the second
half of a block stores differences. The register-file stages use 34 and 36
bits of the 64-bit word. The integer part of each width holds the largest
value that the transform up to that point can reach from 16-bit samples.

3.2 Stage operation
-------------------

Every stage keeps its own position p (0 to 255) of the frame at its input.
A sample with the start-of-frame flag sets p to 0, and samples without a frame
in progress are ignored. Within a block of 2D samples the first D are written
to the delay line at address p mod D. Each of the second D is added to and
subtracted from the stored sample of the same address. The sum is the stage
output and the difference goes back into the delay line.

After the last sample of a block the stage reads its D differences out, one a
cycle, as outputs. The next block writes its first half into the same
addresses at the same time. A write never overtakes the drain, because the
drain starts no later than the first write of the next block and the input is
at most one sample a cycle, and a block's second half cannot start before the
drain has ended. The drain therefore never needs the input, and the input is
never held.

The output start-of-frame flag is set on the first sum of block 0 (position
D). Stage outputs of one frame always precede those of the next.

3.3 Flop stages
---------------

Each stage hands the next one its valid and start-of-frame flags one cycle
ahead of the data. A flop stage advances its position on these flags and
registers the write enable of each word, the address and the -j selection. In
the next cycle it takes the sample straight from the previous stage's output
register, reads the delay line, forms the butterfly, writes the line and
registers its output. The drain starts two cycles after the flags of the
block's last sample, so its first output follows the block's last sum. Every
read finds the value it needs already written at least one cycle earlier, so
no bypass is needed, also at a delay of one.

Each word of a delay line, real and imaginary part together, loads a write
bus shared by all words on a clock of its own. The clock comes from the
project's clock gate, whose enable is the word's write-enable register and
whose test input is scan_en, so no word has a hold multiplexer. With scan_en
high every word loads the write bus on each clock.

3.4 Register-file stages
------------------------

The read address and enable leave flops in the cycle after the request is
formed, the register file answers a cycle later, and the wrapper registers the
data, so the stored sample meets the input sample three cycles after the
request. The write of the result reaches the register file two cycles later.
The same address is read again no earlier than D cycles later, and D is 64 or
more, so no bypass is needed. A drain read of address a always comes before
the write of address a by the next block.

3.5 Twiddle multipliers
-----------------------

For pair size N (256, 64, 16) and position q within the pair's block, the
multiplier applies W\ :sub:`N`\ :sup:`n1 (k1 + 2 k2)`, where n1 = q mod N/4 and
k1 and k2 are the upper and lower of the two bits above n1. The coefficient
comes from a 64-entry quarter-wave table of cosine and sine rounded to 12
fraction bits, turned into the other quadrants by multiples of -j. For input
a + jb and coefficient w\ :sub:`r` + jw\ :sub:`i` the product takes three
multiplications, p1 = w\ :sub:`r` (a + b), p2 = a (w\ :sub:`i` - w\ :sub:`r`)
and p3 = b (w\ :sub:`r` + w\ :sub:`i`), with re = p1 - p3 and im = p1 + p2,
which is exact in integers. The table gives w\ :sub:`r` and the two
combinations, each within 14 bits. Each coefficient is split into a signed
upper and an unsigned lower 7 bits, the six partial products are registered,
and the next stage adds them and rounds half up to the output fraction.

4 Scaling and output
====================

4.1 Shift
---------

The energy E is the sum of I\ :sup:`2` + Q\ :sup:`2` over the symbol's 256
samples. The squares are formed on byte halves of the magnitudes over two
stages and accumulated in a 32-bit word with the carry into an 8-bit high word
one cycle later. With L = floor(log2 E), the shift is

.. math::

   s = \max(0, \lfloor (L + 1) / 2 \rfloor - 5),

and s = 0 for E = 0. s lies between 0 and 15 and puts the RE rms between 22.6
and 45.3 LSB. It is ready seven cycles after the symbol's last sample, long
before the first output 33 cycles after it, and is held for the symbol until
its output begins.

4.2 Resource elements
---------------------

Subcarrier k (0 to 239) is bin (k - 120) mod 256. The outputs leave in the
SDF's bit-reversed order, so output m is bin bitrev8(m). Bins 120 to 135
(k = 240 to 255) are not written. For a component v of the stage 8 output,
which carries 3 fraction bits, the RE component is

.. math::

   r = \lfloor (v + 2^{s+2}) / 2^{s+3} \rfloor ,

that is round(Y / 2\ :sup:`s`) with halves rounded up, saturated to -127 and
127. sat_inc counts the clipped components of the RE written in that cycle.
Since every bin satisfies \|Y\| <= 16 sqrt(E) and the shift rule keeps sqrt(E)
below 45.26 x 2\ :sup:`s`, \|Y\| / 2\ :sup:`s` stays below 724, and the
output stage keeps only 12 bits of v after the shift.

4.3 Accuracy
------------

Rounding a twiddle output to F fraction bits errs by at most 2\ :sup:`-(F+1)`
in each part. The rest of the transform weights these errors with factors w
whose sum of \|Re w\| + \|Im w\| over the inputs of one bin is at most 81.4,
20.1 and 4.0 after twiddles 1, 2 and 3. The coefficient table errs by at most
0.647, 0.552 and 0.516 x 2\ :sup:`-12` in magnitude over the entries that
twiddles 1, 2 and 3 use, and each twiddle multiplies partial sums whose
magnitudes add up to at most 16 sqrt(E) per bin, less than 724 x 2\ :sup:`s`.
The quantized coefficients exceed unit magnitude by at most 1.2 x 10\ :sup:`-4`,
which changes none of the figures below in their third digit.

Table 4.1 gives the resulting bound on each component of a bin, in output LSB
and before the final rounding.

.. table:: Table 4.1 Error budget in output LSB

   ==========================  ========================  ==============
   Source                      Bound                     Output LSB
   ==========================  ========================  ==============
   twiddle 1 rounding, F = 6   81.4 x 2^-7               0.636 / 2^s
   twiddle 2 rounding, F = 4   20.1 x 2^-5               0.628 / 2^s
   twiddle 3 rounding, F = 3   4.0 x 2^-4                0.250 / 2^s
   coefficients, 3 twiddles    724 x 1.715 x 2^-12       0.303
   total                                                 1.514 / 2^s + 0.303
   ==========================  ========================  ==============

The total is below 1.82 at s = 0, 1.06 at s = 1, 0.68 at s = 2 and 0.49
from s = 3 on. Rounding and saturation part two values by at most the next
integer above their distance, so each RE lies within 2 LSB of
round(Y / 2\ :sup:`s`) for s = 0 and 1, and within 1 LSB for s of 2 and more.

5 Frames, tags and cut symbols
==============================

The tag is taken with sample 0 of a symbol and leaves with the shift when the
symbol's energy is complete. The output stage loads both with its own output
start-of-frame flag and carries them along with each RE, so a following symbol
never changes the tag of REs still in flight.

A symbol is cut when the next start-of-frame flag arrives before its 256th
sample. Every stage then realigns at once. A cut symbol never reaches the
output, because a stage that receives L samples of it, with L below its block
of 2D, passes on only L - D sums, fewer than the next stage's block, so the
last stage passes on none. No delay line is drained for it and no RE or
sym_done is written for it. The drain of an earlier, complete symbol goes on
undisturbed. A cut symbol's energy is never completed, so its shift is never
used.

6 Timing
========

Table 6.1 gives the simulated delays from the cycle in which the symbol's last
sample is on smp_valid. They do not depend on the pacing of the input.

.. table:: Table 6.1 Delays

   ===========================================  ======
   Event                                        Cycles
   ===========================================  ======
   first RE write of the symbol                 27
   sym_done                                     283
   ===========================================  ======

sym_done follows the symbol's last re_wr_en by exactly one cycle, and its tag
and shift are those of the REs just written.

7 Reset
=======

rst_n is registered once in the unit. While reset is applied every valid and
frame flag and every write enable of the flop delay lines is cleared, and
every stage waits for a start-of-frame flag. Data
registers and the register files are not reset. A symbol in progress at reset
is lost.
