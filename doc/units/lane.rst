.. ============================================================================
.. lane.rst : measurement lane, one cell-port profile per job
.. ============================================================================

================
Measurement lane
================

1 Function
==========

A lane measures one cell on one carrier-port per job. It reads the cell's
PBCH DMRS and SSS resource elements from one half of the RE buffer, finds
the SSB index hypothesis and the cell's delay, estimates the channel on all
240 subcarriers, takes a zero-padded 512-point inverse transform and sends a
64-bin power delay profile with RSRP, noise and first-path results.

The work is split into three phases that run on different jobs at once.

- Phase A reads the 144 DMRS resource elements and scores the eight
  hypotheses (section 4).
- Phase B reads the winning DMRS and the SSS again, forms the channel
  estimate and feeds the transform one subcarrier a cycle (section 5).
- Phase C turns the transform output into power, measures noise and RSRP,
  searches the first path and sends the result (section 7).

The transform runs on a frame of 512 positions, one a cycle, which waits at
one position while a job is being set up. A lane therefore finishes one job
every 512 cycles when jobs are waiting and its output is taken (section 9). The top contains LANES lanes, and each lane contains four
register-file macros (section 10).

2 Ports
=======

Table 2.1 lists the ports. All are on clk_core. Outputs come from flops,
out_settings through a four-way multiplexer.

.. table:: Table 2.1 Ports

   ===============  ===  =====  ===================================================
   Port             Dir  Width  Function
   ===============  ===  =====  ===================================================
   clk              in   1      clk_core
   rst_n            in   1      synchronized core reset, active low
   scan_en          in   1      opens every clock gate of the lane (section 10)
   job_valid        in   1      a job is offered
   job_ready        out  1      phase A takes the job in this cycle if job_valid,
                                low while the lane is in reset
   job              in   46     job_t (Table 3.1)
   job_settings     in   23     cp_settings_t of the offered job (Table 3.2)
   job_expected     in   1      jobs of the running burst are on their way
                                (section 9.1)
   rd_req           out  3      read request, one per RE buffer macro
   rd_addr          out  3x7    word address, half x 64 + word
   rd_gnt           in   3      request granted in this cycle
   rd_valid         in   3      read data of this lane is on rd_data
   rd_data          in   3x64   read data, shared by the lanes
   b_done           out  1      one-cycle pulse, phase B has read its last RE
   b_done_half      out  1      half of the job that raised b_done
   busy             out  1      a job is in the lane, unsent output included
   out_valid        out  1      result beat valid
   out_ready        in   1      result beat taken when both are high
   out_last         out  1      last beat of a result
   out_data         out  128    result beat (Table 3.3)
   out_settings     out  23     settings of the result at the output
   ===============  ===  =====  ===================================================

A request on rd_req stays with its address until rd_gnt. Read data are
matched to requests by rd_valid, in request order for each macro, so the
lane does not depend on the read latency. A request is never withdrawn.
rst_n clears every control register through one local reset register. The
datapath, the transform and the macros are not reset, and data left in them
never reaches a result, because every job carries its own valid flags.

3 Jobs and results
==================

Table 3.1 gives the job fields that the lane uses.

.. table:: Table 3.1 Job fields (job_t)

   ==========  ======  ============================================================
   Field       Bits    Use
   ==========  ======  ============================================================
   half        1       RE buffer half, bit 6 of every rd_addr
   hdr         9       carrier, port, burst position and parity, copied to the result
   cell_index  3       copied to the result
   n_id        10      physical cell ID N_ID, 0 to 1007
   origin      8       signed, bin at which the cell's first path is expected
   shift1..3   5 each  RE scaling of symbols 1, 2, 3: RE = Y / 2^shift
   ==========  ======  ============================================================

job_settings comes with the job and is taken with it. It holds the active
configuration in force at the first beat of the job's carrier-port, as Table
3.2 gives. The lane keeps it with the job until the job's last beat, uses
first_threshold for the first-path search and gives the whole set on
out_settings from the result's header to its last beat, for the tracker.

.. table:: Table 3.2 Job settings (cp_settings_t)

   ===============  ====  ========================================================
   Field            Bits  Use
   ===============  ====  ========================================================
   det_threshold    10    not used in the lane, given on out_settings
   filter_shift     3     not used in the lane, given on out_settings
   first_threshold  10    first-path threshold, Q6.4 log2 units (section 7.6)
   ===============  ====  ========================================================

A result is nine beats. Beat 0 carries lane_result_t in out_data[85:0] with
out_data[127:86] zero. Beats 1 to 8 carry the profile: beat b holds bins
8(b-1) to 8(b-1)+7, bin 8(b-1)+j in out_data[16j+15:16j]. out_last is high
on beat 8. Table 3.3 gives the fields of beat 0.

.. table:: Table 3.3 Result header (lane_result_t)

   ===========  ====  ===========================================================
   Field        Bits  Value
   ===========  ====  ===========================================================
   hdr          9     from the job
   cell_index   3     from the job
   n_id         10    from the job
   origin       8     from the job
   hyp          3     winning hypothesis h* (section 4.4)
   metric       10    16 log2 abs(S_h*), Q6.4 (section 4.4)
   rsrp         10    16 log2 RSRP, Q6.4 (section 7.5)
   noise        10    16 log2 N, Q6.4 (section 7.4)
   bin_exp      6     profile exponent (section 7.3)
   first_valid  1     a bin passed the first-path test (section 7.6)
   first_bin    8     signed, first path bin minus 8, 0 when first_valid is 0
   delay_est    8     signed, delay estimate in bins (section 4.5)
   ===========  ====  ===========================================================

In the formulas below, x >> s is an arithmetic shift right (floor), and
lg(x) is the log function of section 8.

4 Phase A
=========

4.1 Reads
---------

The PBCH DMRS of a cell occupies subcarriers k = 4n + v with v = N_ID mod 4
(3GPP TS 38.211, section 7.4.3.1, Table 7.4.3.1-1). DMRS index m runs over
144 resource elements as shown in Table 4.1, and RE m is lane v of its word,
I in bits [16v+7:16v] and Q in bits [16v+15:16v+8].

.. table:: Table 4.1 DMRS index and RE buffer word

   =========  =========  ======  ==============
   m          Symbol     Macro   Word
   =========  =========  ======  ==============
   0 to 59    1 (PBCH)   0       m
   60 to 71   2 (SSS)    1       m - 60
   72 to 83   2 (SSS)    1       m - 24
   84 to 143  3 (PBCH)   2       m - 84
   =========  =========  ======  ==============

Phase A reads m = 0 to 143 in order, one request a cycle at most. Before it
moves from macro 0 to macro 1 and from macro 1 to macro 2 it waits for all
its outstanding data, so data always arrive in m order.

4.2 Reference sequence
----------------------

The reference of hypothesis h (0 to 7, the three LSBs of the SSB index,
L_max = 64) is r_h(m) = ((1 - 2c(2m)) + j(1 - 2c(2m+1))) / sqrt(2)
(3GPP TS 38.211, section 7.4.1.4.1). c is the Gold sequence of 3GPP TS
38.211, section 5.2.1, with N_c = 1600 and

  c_init = 2^11 (h + 1)(floor(N_ID / 4) + 1) + 2^6 (h + 1) + (N_ID mod 4).

The three terms occupy bits 21:11, 9:6 and 1:0 of c_init and do not
overlap. The lane keeps each m-sequence as a 31-bit window, bit i holding
x(n + i). The x1 window at n = 1600 is the constant 31'h5e485840, and the x2
window at n = 1600 is M c_init over GF(2), where bit i of the result is the
parity of c_init AND row i of Table 4.2. The rows were made by stepping the
x2 recurrence 1600 times from each unit vector. The windows move two steps
for each DMRS index, so that at index m bit i of x1 XOR bit i of x2 is
c(2m + i).

.. table:: Table 4.2 Rows of the x2 advance matrix M (1600 steps)

   ===  ============  ===  ============  ===  ============  ===  ============
   Row  Mask          Row  Mask          Row  Mask          Row  Mask
   ===  ============  ===  ============  ===  ============  ===  ============
   0    31'h0099110e  8    31'h19110e0f  16   31'h110e0e0e  24   31'h0e0e0ffe
   1    31'h0132221c  9    31'h32221c1e  17   31'h221c1c1c  25   31'h1c1c1ffc
   2    31'h02644438  10   31'h6444383c  18   31'h44383838  26   31'h38383ff8
   3    31'h04c88870  11   31'h48887077  19   31'h0870707f  27   31'h70707ff0
   4    31'h099110e0  12   31'h1110e0e1  20   31'h10e0e0fe  28   31'h60e0ffef
   5    31'h132221c0  13   31'h2221c1c2  21   31'h21c1c1fc  29   31'h41c1ffd1
   6    31'h26444380  14   31'h44438384  22   31'h438383f8  30   31'h0383ffad
   7    31'h4c888700  15   31'h08870707  23   31'h070707ff
   ===  ============  ===  ============  ===  ============  ===  ============

Phase B starts its symbol 2 and symbol 3 windows at m = 60 and m = 84. Their
x1 windows are the constants 31'h40dbcc52 (n = 1720) and 31'h28d8e460
(n = 1768). Their x2 windows are the winner's M c_init stepped 120 and 168
times, eight steps a cycle.

4.3 Score
---------

For each pair of neighbouring pilots in one symbol (m - 1, m), with m in
1..59, 61..71, 73..83 or 85..143 (140 pairs), the lane forms

  q_m = RE_m conj(RE_{m-1}),  qI = I_m I_{m-1} + Q_m Q_{m-1},
  qQ = Q_m I_{m-1} - I_m Q_{m-1},

from the raw 8-bit REs. With x = c(2m-2) XOR c(2m), y = c(2m-1) XOR
c(2m+1) and s = c(2m-2) XOR c(2m-1) of hypothesis h, the product
u = r_h(m-1) conj(r_h(m)) is one of four values, and S_h accumulates q_m u
as given in Table 4.3.

.. table:: Table 4.3 Score update

   =====  =====  =====  ====  ====================
   x      y      s      u     S_h += (I, Q)
   =====  =====  =====  ====  ====================
   0      0      any    1     (qI, qQ)
   1      1      any    -1    (-qI, -qQ)
   0      1      0      +j    (-qQ, qI)
   0      1      1      -j    (qQ, -qI)
   1      0      0      -j    (qQ, -qI)
   1      0      1      +j    (-qQ, qI)
   =====  =====  =====  ====  ====================

This is the delay-tolerant score: S_h = sum of z_m conj(z_{m-1}) with
z_m = RE_m conj(r_h(m)). The components of S_h are 24-bit signed and cannot
overflow (140 x 32,768 < 2^23).

4.4 Winner and metric
---------------------

The eight scores are normalized by one common shift. With
a(x) = x for x >= 0 and -x - 1 otherwise, A is the OR of a(S_hI) and a(S_hQ)
over all h, p = msb(A) (0 when A = 0) and sh_a = max(0, p - 10). Then
xI_h = S_hI >> sh_a and xQ_h = S_hQ >> sh_a are 12-bit signed, and
E_h = xI_h^2 + xQ_h^2. The winner h* is the lowest h with the largest E_h.

  metric = 0 when E_h* = 0, else min(1023, (lg(E_h*) + 32 sh_a) >> 1).

4.5 Delay estimate
------------------

A path at d bins of the 512-point transform turns the pilot-pair phase by
-2 pi 4 d / 512, so d = -angle(S_h*) x 64 / pi. The angle is found by a
10-step CORDIC on (x, y) = (xI_h*, xQ_h*) in 14-bit signed arithmetic, with
angles in units of 2 pi / 4096.

1. If x < 0, (x, y, t) = (-x, -y, 2048), else (x, y, t) = (x, y, 0).
2. For i = 0 to 9: if y >= 0, (x, y, t) = (x + (y >> i), y - (x >> i),
   t + A_i), else (x, y, t) = (x - (y >> i), y + (x >> i), t - A_i),
   with A = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1
   (round(atan(2^-i) x 4096 / 2 pi)).
3. t is taken modulo 4096 as a signed 12-bit value ts.
4. d = (16 - ts) >> 5, and delay_est = ((d + 64) mod 128) - 64, so +64
   reads as -64.

5 Phase B
=========

5.1 Common exponent
-------------------

Phase B works at the exponent e = max(shift1, shift2, shift3), so every
estimate is in units of 2^e Y. A component x of symbol s is rescaled with
d_s = min(15, e - shift_s) as

  R(x, d) = 4x when d = 0, else (4x + 2^(d-1)) >> d.

5.2 Pilot estimates
-------------------

For word w = 0 to 59 the lane takes the DMRS RE of lane v from each symbol
that carries one: symbols 1 and 3 always, symbol 2 for w in 0..11 and
48..59. With a = 1 - 2c(2m) and b = 1 - 2c(2m+1) of the winner's sequence
at that symbol's m (Table 4.1),

  zI = R(a I + b Q, d_s),  zQ = R(a Q - b I, d_s),

which is 4 sqrt(2) times the LS estimate. The pilot of word w is

  P_w = 2 (z1 + z3) for w in 12..47, else P_w = z1 + 2 z2 + z3,

14-bit signed, 16 sqrt(2) times the combined LS estimate.

5.3 SSS estimates
-----------------

The SSS sequence d_SSS(n), n = 0..126, follows 3GPP TS 38.211, section
7.4.2.3, with N_ID1 = floor(N_ID / 3) (computed as (683 N_ID) >> 11, exact
for N_ID up to 1007), N_ID2 = N_ID mod 3, m0 = 15 floor(N_ID1 / 112) +
5 N_ID2 and m1 = N_ID1 mod 112. For k = 56 to 182 on symbol 2 the estimate
is sI = R(d I, d_2), sQ = R(d Q, d_2) with d = d_SSS(k - 56), 11-bit signed.

5.4 Rotation
------------

Every estimate at subcarrier k is turned by exp(+j 2 pi k (origin - 8) /
512), so that a path at origin bins lands on bin 8 of the profile. The phase
index is ph = (k (origin - 8)) mod 512. The angle of a quarter-wave table T
is looked up as c = T[r], s = T[128 - r] with r = ph mod 128, and the
quadrant q = ph >> 7 maps (c, s) to (c, s), (-s, c), (-c, -s) and (s, -c)
for q = 0, 1, 2, 3. A complex value (pI, pQ) is rotated with F fraction
bits as

  rot(p) = ((pI c - pQ s + 2^(F-1)) >> F, (pI s + pQ c + 2^(F-1)) >> F).

Table 5.1 gives the two tables. No entry lies on a rounding tie.

.. table:: Table 5.1 Rotation tables

   =========  ============================================  ====  ===========
   Use        T[r], r = 0..128                              F     Result
   =========  ============================================  ====  ===========
   pilot      round(1024 cos(2 pi r / 512))                 10    P'_w, 14 bit
   SSS        round(1024 sqrt(2) cos(2 pi r / 512))         8     S'_k, 14 bit
   =========  ============================================  ====  ===========

The pilot uses k = 4w + v. The SSS table carries sqrt(2) and F = 8 carries
a factor 4, so S'_k is on the scale of P'_w.

5.5 Interpolation and combination
---------------------------------

For subcarrier k = 4w + l (l = k mod 4) the bracketing pilots and the weight
j are:

- l >= v: (A, B, j) = (P'_w, P'_w+1, l - v), except (P'_59, -, 0) when
  w = 59 and l > v;
- l < v: (A, B, j) = (P'_w-1, P'_w, l - v + 4), except (P'_0, -, 0) when
  w = 0.

D_k = (4 - j) A + j B is the linear interpolation times 4. Outside the SSS
band the combined estimate is X_k = 2 D_k. In the SSS band (k = 56 to 182)
it is

  X_k = 2 D_k + a_k (4 S'_k - D_k) / 16,
  a_k = min(2 min(k - 56, 182 - k) + 1, 16),

which is D_k + 4 S'_k from eight subcarriers inside each SSS edge on. X_k is
128 sqrt(2) 2^-e times the estimate in Y units. The weight a_k of the SSS
ramps in as 1, 3, .. 15 over the outer eight subcarriers of the SSS band,
because a step of the pilot weight at the SSS edges gives the
interpolator's images of a late path sidelobes that reach every noise bin
(section 7.4).

5.6 Band-edge taper and transform input
---------------------------------------

The outer eight subcarriers at each band edge are tapered to keep the band
edge sidelobes out of the noise bins (section 7.4). With c_k = 2k + 1 for
k = 0..7, c_k = 2(239 - k) + 1 for k = 232..239 and c_k = 16 otherwise,
each component is

  U_k = clip((2 D_k c_k + 128) >> 8, -2047, 2047) outside the SSS band,
  U_k = clip((32 D_k + a_k (4 S'_k - D_k) + 128) >> 8, -2047, 2047) in it,

12-bit signed, which is (X_k c_k) / 256 rounded once. The SSS band takes
4 S'_k - D_k (17-bit signed) through the taper's multiplier with a_k in
place of c_k, and 32 D_k is added to the product. The transform input is
sample i = k for k = 0..239 (conjugated, section 6) and zero for
i = 240..511. Feeding subcarrier k at i = k instead
of (k - 120) mod 512 only multiplies every output bin by a unit phase, so
the powers are unchanged.

6 Inverse transform
===================

The transform is a 512-point radix-2^2 single-path delay feedback (SDF)
pipeline in decimation in frequency. It computes the forward DFT of the
conjugated input, (UI_k, -UQ_k), whose bin n is the conjugate of
sum_k U_k exp(+j 2 pi k n / 512). Stage s = 1..9 has span L = 2^(9-s).
Stages 1 and 2, 3 and 4, 5 and 6, 7 and 8 form radix-2^2 pairs, and stage 9
is a radix-2 stage. Table 6.1 gives each stage.

.. table:: Table 6.1 Transform stages

   =====  ====  ==========  =======  ======  ==============================
   Stage  Span  Trivial -j  Scaled   Width   Delay line
   =====  ====  ==========  =======  ======  ==============================
   1      256   no          no       13      128x64 macro, two samples a word
   2      128   yes         no       14      128x64 macro
   3      64    no          no       15      64x64 macro
   4      32    yes         no       16      flops
   5      16    no          yes      16      flops
   6      8     yes         yes      16      flops
   7      4     no          yes      16      flops
   8      2     yes         yes      16      flops
   9      1     no          yes      16      flops
   =====  ====  ==========  =======  ======  ==============================

At stage s the element at position q of each block of 2L is combined with
the one at q + L: the upper output is a + b and the lower is a - b. In a
scaled stage each output is (a +- b + 1) >> 1. In a stage with the trivial
multiply, b is first replaced by -j b (bI, bQ become bQ, -bI) when the
position within the block of 4L is 3L or more. After stages 2, 4 and 6 the
element at position p, with q = p mod 4L, b1 = floor(q / 2L),
b2 = floor(q / L) mod 2 and r1 = q mod L (L the span of the pair's second
stage), is multiplied by W_4L^m with m = r1 (b1 + 2 b2):

  (re, im) = ((xI wI - xQ wQ + 2^8) >> 9, (xI wQ + xQ wI + 2^8) >> 9),

with wI = round(512 cos(2 pi m / 4L)) and wQ = round(-512 sin(2 pi m /
4L)), taken from a quarter-wave table of 129 entries as in section 5.4 (no
entry is a tie). The lane forms the two sums from three products,
c (a + b), a (d - c) and b (c + d), which gives the same integers. After
stage 8 the multiply is by W_8^m, m = r1 (b1 + 2 b2), r1 = q mod 2: m = 0
passes, m = 2 gives (xQ, -xI), and m = 1 and 3 give
(((xI + xQ) 1448 + 2^10) >> 11, ((xQ - xI) 1448 + 2^10) >> 11) and
(((xQ - xI) 1448 + 2^10) >> 11, ((-xI - xQ) 1448 + 2^10) >> 11).

The widths in Table 6.1 hold for every input, since only inputs 0..239 are
nonzero. The output at position t (0..511) is bin n = bitrev9(t), 16-bit
signed per component, and

  h_out[n] = conj(h_Y[n]) sqrt(2) / (4 x 2^e), with
  h_Y[n] = sum_k w_k H'_k exp(+j 2 pi k n / 512),

where H'_k is the rotated combined estimate in Y units and w_k = c_k / 16,
so that abs(h_Y[n])^2 = abs(h_out[n])^2 2^(2e+3). The result differs from
the exact value by the rounding of the five scaled stages and the twiddles,
about 1.3 LSB rms. The twiddles carry 9 fraction bits. With 11 fraction
bits the error is 1.0 LSB rms, and the noise reading of section 7.4 and the
limits of section 11 change by less than 0.3 dB.

7 Phase C
=========

7.1 Power and bin classes
-------------------------

P[n] = hI^2 + hQ^2 of each output, 32-bit unsigned. Table 7.1 gives the
classes of bins.

.. table:: Table 7.1 Bin classes

   ========  ============================  =========================================
   Class     Bins n                        Use
   ========  ============================  =========================================
   window    0..63                         profile, exponent
   tail      112..135, 208..263, 344..391  noise (128 bins)
   span      456..511 and 0..71            RSRP, first path, n - 512 for n >= 456
   ========  ============================  =========================================

The interpolator repeats every window path at +128, +256 and +384 bins, and
the image at +384 (-128) of a path late in the window is nearly as strong as
the path. Its response is zero at bins 128, 256 and 384, and the tail takes
the bins from 16, 48 and 40 bins below those zeros to 8 bins above them,
where the images of window paths and their sidelobes are weakest. Bins
further above the zeros would take the images of the first path, and bins
below 208 and 344 the near side of a late path's images.

Span bins are kept in the span store (section 10) in transform order and
read back in bin order.

7.2 Gain correction
-------------------

Linear interpolation between pilots four subcarriers apart passes a path at
bin n with the power gain g(n) < 1, which falls from 1 at bin 0 to 0.98 at
bin 8, 0.80 at bin 28 and 0.34 at bin 63. g(n) is computed from the exact
weights of sections 5 and 6, averaged over v = 0..3. Every span bin is
corrected before any other step:

  Pc[n] = (P[n] C[n]) >> 10,  C[n] = round(256 / g(n)),

so that Pc[n] is a quarter of the power of a path at bin n. C[n] lies between
256 and 984, and Pc[n] < P[n]. Table 7.2 gives C by the distance of n from
bin 0. The other bins pass as Pc[n] = P[n].

.. table:: Table 7.2 Gain correction C[n] for n = 0..71 (n < 0 uses C[-n])

   =========  ===================================================================
   n          C[n]
   =========  ===================================================================
   0..11      256 256 256 257 257 258 259 260 261 262 263 265
   12..23     267 268 270 273 275 278 280 283 286 290 293 297
   24..35     301 305 309 314 319 324 329 335 341 347 353 360
   36..47     367 375 382 391 399 408 418 427 438 448 460 472
   48..59     484 497 510 524 539 554 570 587 605 623 642 662
   60..71     683 705 728 752 777 803 830 858 888 918 950 984
   =========  ===================================================================

7.3 Profile bins
----------------

The span bins are kept as 16-bit floats (section 10): with
f = max(0, msb(Pc) - 10), the stored value is Ps = (Pc >> f) << f, which
keeps 11 significant bits. With Pmax the largest window value of Pc (before
this rounding), x = max(0, msb(Pmax) - 15) and

  m[n] = Ps[n] >> x,  bin_exp = min(63, x + 2e + 5),

so that abs(h_Y[n])^2 / g(n) = m[n] 2^bin_exp within the truncation of m, in
units of Y^2 (Y the unnormalised 256-point DFT output, section 6). bin_exp is
exact for e up to 21.

7.4 Noise
---------

For white noise of power N per RE of Y, the expected power of bin n is
G(n) N 2^-(2e+3) in P units. G is the noise gain of sections 5 and 6
(the sum over all noise sources of the squared magnitude of their response
at bin n), computed from the exact weights above and averaged over v = 0..3.
Its mean over the tail is G_T = 29.246. With ST the sum of P over the tail,

  noise = 0 when ST = 0, else clamp(lg(ST) + 32e + 48 - 190, 0, 1023),

where 190 = round(16 log2(128 G_T)).

7.5 RSRP
--------

RSRP is the linear mean of the channel power per RE (SS-RSRP, 3GPP TS
38.215, section 5.1.1), taken as the corrected span power less its noise,
divided by 512 times the taper energy sum_k w_k^2 = 229.3125. With SS the
sum of Pc over the span, and G_S = 7,901.7 the sum over the span of
G(n) C[n] / 1024,

  sh = max(0, msb(SS) - 15), ss = SS >> sh, st = min(ST >> sh, 65535),
  diff = ss - ((st x 540) >> 8),
  rsrp = 0 when diff <= 0, else clamp(lg(diff) + 16 sh + 32e + 48 - 237,
  0, 1023),

where 540 = round(256 G_S / (128 G_T)) and 237 =
round(16 log2(512 x 229.3125)) - 32, the 32 undoing the quarter of Pc.

7.6 First path
--------------

The noise per bin at bin n is ST G(n) C[n] / (1024 x 128 G_T) in Pc units,
and PS is the largest Pc over the span. PE is the largest Pc over bins
64..111, the last eight span bins and the bins between the span and the
tail (Pc = P from bin 72 on). Bin n of the span qualifies when Ps[n] > 0 and

  ST = 0 or lg(Ps[n]) >= lg(ST) + first_threshold + GS[g], and
  lg(Ps[n]) >= lg(PS) - 112, and
  n > 111 - 128 + G or lg(Ps[n]) >= lg(PE) + 16, with G = 8,

with g = floor(abs(n) / 4), first_threshold from the job's settings,
GS[g] = round(16 log2(G_g / (128 G_T))), G_g the mean of G(n) C[n] / 1024
over the span bins with abs(n) in 4g..4g+3, and 112 = 16 log2(128). The second test is the interface's peak / 128 rule, taken to
the resolution of lg (about 0.2 dB). The search runs from n = -56 to 71, and
the first qualifying bin gives first_valid = 1 and first_bin = n - 8. When
no bin qualifies but a bin passes the first two tests and fails only the
third, the first such bin n gives first_valid = 1 and first_bin = n + 120,
the path 128 bins after its image (64 to 111). Table 7.3 gives GS.

The third test is the alias guard. The interpolator cannot tell a path at
bin n from the image of a path at n + 128, and that image is nearly as
strong as the path (section 7.1). A path at bins 64..111 has its image, or
the image's sidelobes, in the span bins -56..-9. For one path at bins 72 to
111 the bit-level model puts the image from 24 units below to 12 units
above the path's own P, while a real path at bins -56 to -9 lies at least
34 units above its own image at n + 128. The guard therefore takes bins
-56..-9 only 16 units (3 dB) above PE. A real path there is lost when a
bin of 64..111 lies less than 3 dB below it, that is, when a path about 64
to 128 bins later is nearly as strong. When only images remain, their
first bin names the path past the span, a sidelobe a few bins before it. A
path in the tail bins 112..135 is not guarded against. It raises the noise
reading, and the origin step of the beam_tracker datasheet (section 4.8)
recovers the cell.

G follows from the width of the image's sidelobes. Table 7.4 gives, for one
noiseless path (hypotheses 2 and 5 agree within two units), lg(Ps) - lg(PS) +
112 at k bins above the image, where a positive value passes the peak test.
Up to k = 6 the image passes it. From k = 7 on every value is at least 24
units (4.5 dB) below it, and from k = 9 on at least 28 units. G = 8 covers
the six bins with two bins of margin.

.. table:: Table 7.4 Image of a late path against the peak test, lg units

   ======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   Bin     k=0   1     2     3     4     5     6     7     8     9
   ======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   66.5    .     .     .     .     .     .     18    -24   -38   -65
   68.0    .     .     .     .     -2    6     7     -132  -33   -127
   69.3    .     .     .     43    25    -16   17    -53   -31   -91
   70.0    .     .     -21   45    -1    7     7     -128  -34   -118
   70.7    .     46    26    42    -75   18    -7    -49   -45   -66
   71.5    86    27    40    38    -57   22    -20   -34   -57   -53
   ======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

A dot marks a bin below the span. The guard costs 112 registers: the peak
PE, its copy at the end of the job, lg(PE) + 16, taken from the shared log
unit in an idle cycle of the job's end, 10 bits in each of the two queue
entries and in the scanned job, the bin class flag, and the first rejected
bin with its flag.

.. table:: Table 7.3 Span noise gain GS[g], Q6.4

   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   g     0     1     2     3     4     5     6     7     8
   GS    -93   -93   -93   -93   -94   -94   -94   -94   -95
   g     9     10    11    12    13    14    15    16    17
   GS    -95   -95   -96   -96   -97   -97   -97   -97   -98
   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

8 Log function
==============

For an unsigned x > 0, with e = msb(x) and f = bits e-1..e-6 of x (zero
below bit 0), lg(x) = 16 e + LT[f], which is floor(16 log2 x) within one
unit. lg(0) = 0. LT[f] = floor(16 log2(1 + (2f + 1) / 128)), as listed in
Table 8.1.

.. table:: Table 8.1 Log table LT[f]

   =========  ================================================
   f          LT[f]
   =========  ================================================
   0..15      0 0 0 1 1 1 2 2 2 3 3 3 4 4 4 5
   16..31     5 5 5 6 6 6 6 7 7 7 7 8 8 8 8 9
   32..47     9 9 9 10 10 10 10 11 11 11 11 11 12 12 12 12
   48..63     13 13 13 13 13 14 14 14 14 14 14 15 15 15 15 15
   =========  ================================================

9 Timeline
==========

9.1 Frame
---------

The transform, phase C up to the span store write, and the sample feed of
phase B keep step with a 512-position frame counter, frame_pos. The counter
advances by one in every cycle except at the hold position 477, where it
may wait any number of cycles. Let frame f be the frame in which the samples
of a job enter the transform. Table 9.1 gives the events of one job with the
output taken at once and no wait between its start and its last beat.

.. table:: Table 9.1 Timeline of a job

   ========================================  =======  ===========  =====
   Event                                     Frame    frame_pos    Phase
   ========================================  =======  ===========  =====
   job started (section 9.2)                 f - 1    478          B
   DMRS reads of word w, all symbols         f - 1    479 + 4w     B
   SSS reads of word w (14..45), macro 1     f - 1    488 + 4w     B
   sample k at the transform input           f        k            B
   b_done                                    f        215          B
   phase B free for the next set-up          f        240          B
   transform output t                        f + 1    21 + t       C
   end of the stream (t = 511)               f + 2    20           C
   gain-corrected stream ends                f + 2    22           C
   noise, RSRP and exponent done             f + 2    35           C
   first-path scan of the 128 span bins      f + 2    37 to 170    C
   header beat                               f + 2    174          C
   last beat                                 f + 2    286          C
   ========================================  =======  ===========  =====

Positions past 511 fall in the next frame. Phase B and the back end of
phase C (from the noise and RSRP steps on) run on cycles, so their rows hold
as cycles after the start and after the end of the stream. A wait at
position 477 of frame f or f + 1 moves the later rows of phase C by its
length, and the latency from the start of a job to its last beat is
1,344 cycles plus the cycles that the frame waits in between. A read request
is made at the position given and is granted within four cycles under
contention. Phase B takes the data of DMRS word w from its queue 11 cycles
after the request and those of SSS word w 13 cycles after, and queues of two
words absorb the spread of the grants.

The registers that keep step with the frame take their clock from one clock
gate (frame_clk), whose enable is the advance of the cycle. The advance is
decided three cycles ahead, from lead_pos, the position that the frame will
have then, and passes through three registers to the gate. Table 9.2 lists
the registers of the frame.

.. table:: Table 9.2 Frame registers

   ==========  ====  =====  ========================================================
   Register    Bits  Reset  Function
   ==========  ====  =====  ========================================================
   frame_pos   9     474    position, advances when advance is high
   lead_pos    9     477    frame_pos three cycles on, advances with the decision
   advance_2   1     1      decision for the cycle two on
   advance_1   1     1      decision for the next cycle
   advance     1     1      the frame advances in this cycle, enable of frame_clk
   streams     2     0      frame passes left before the last started job's stream
                            has reached phase C, set to 2 at a start
   ==========  ====  =====  ========================================================

The frame moves on from position 477 unless all of the following hold in
the cycle of the decision (lead_pos = 477):

- phase B is not READY,
- fewer than three started jobs are in the lane (started and not yet sent),
- a job is offered to the lane, phase A holds a job, phase B is loading or
  setting one up, job_expected is high, or streams is 0.

So the frame waits for a job on its way through phase A and set-up or still
in the RE buffer, and it rests at position 477 when the lane has nothing in
the transform. The scheduler raises job_expected while a half of the running
burst is being written or queued with jobs left (scheduler datasheet,
section 5.1). A wait for job_expected lasts until the carrier-port is READY
and its job reaches the lane, or until the carrier-port is aborted, and
meanwhile only delays the results of jobs already in the transform. The
frame never waits on the output or on the rule of three jobs, because the
results of those jobs may themselves need the frame to move. Phase A and the set-up
need nothing from the frame, and every wait therefore ends. streams falls
by one each time the frame leaves position 477. It reaches 0 when the frame
leaves position 477 of frame f + 1, and the stream of the job has passed the
span store write (frame f + 2, position 35) before the frame next comes to
position 477. After reset the frame stops at position 477 three cycles after
the reset is released.

9.2 Job start
-------------

A job starts at frame_pos 478 when phase B is set up and fewer than three
earlier jobs are still in the lane. When phase B becomes READY while the
frame waits at position 477, the frame leaves it three cycles later and the
job starts in the fourth cycle. A job that is set up while the frame is
elsewhere starts the next time the frame reaches position 478. The rule
holds the span bank and the job table entry of a job (section 10) until its
last beat has been taken, whatever the stalls of the output, so a stalled
output stalls the lane and no result is lost.

Phase A takes a job whenever it is idle, so it works on job j + 1 while
phase B holds job j. It reads the 144 DMRS REs, at most one a cycle, and
needs about 50 cycles beyond its reads: 10 for the seeds, 8 for the common
shift, 11 for the winner, 3 for the metric, 10 for the angle and 3 for the
winner's seed. Its requests wait in a queue of two in each read port. Within
one lane phase B has priority on every read port, and a port holds a
request that it has already loaded until it is granted. Phase B takes the
result of phase A when it is idle and spends at most 118 cycles on its
set-up (the longest is stepping the SSS generators to m1 = 111).

In steady state a job starts at frame_pos 478 of every frame without a
wait, so the lane finishes one job every 512 cycles. Phase A then has about
620 cycles for a job, from taking it at frame_pos 241 of frame f to frame_pos
360 of frame f + 1, when phase B must begin its set-up, and it needs about
330 under contention. A later job makes the frame wait instead of losing a
frame. The back end of phase C is busy about 250 cycles of each 512.

busy is high while phase A holds a job, phase B is not idle, or a started
job has not been sent. When no job starts, phase B feeds zeros, so the
transform is flushed on zeros. Stream positions that belong to no job are
ignored by phase C, and data left in the transform and the macros never
reach a result.

9.3 Start latency
-----------------

L is the time from a carrier-port's READY to the start of its first job. A
carrier-port's half is written for at least 900 cycles before it is READY,
and job_expected is high all that time unless a half of a new burst is
queued. So a lane whose own earlier jobs
have started finds the frame waiting at position 477, or about to wait
there, and

  L = issue + A + B + 4,

where issue is the scheduler's delay from READY to the job's transfer, A
the time in phase A, B the set-up and 4 the cycles from READY of phase B to
the start. Two cases are longer. A job whose lane started its previous job
less than 512 cycles before this one is set up starts 512 cycles after
that start, because the transform takes one job a frame. The first job of
a new burst waits for the lanes to drain (scheduler datasheet, section 5),
and the frame does not wait for it. Without job_expected (a lane on its
own) a job offered just after the frame has passed position 477 to drain
earlier streams waits until the frame comes round, and L reaches 515 plus
issue, three cycles more than the frame because the wait is decided three
cycles ahead.

Table 9.3 gives L as measured on release 1.3 and on release 1.2.1. The
probe testbench holds one lane with job_expected low, and an RE buffer that
grants every request or, for two lanes, every other request of each port.
Its L counts from the job's offer. The idle rows sweep the offer over the
frame in steps of two cycles after reset, and the next two rows offer the
job at every fourth cycle from 0 to 1,600 cycles after the previous job's
start, after one and after five earlier jobs (N_ID 333). The top-level rows
count L from READY and take the start as 249 cycles before the first
b_done. They are the mixed_pacing and mixed_pacing_six cases (nine frame
phases each) and two sweeps generated with the same generator and
waveforms, in which an evenly paced carrier-port k - 1 comes before the
evenly paced k, k starts later than the full rate by 0 to 172 clk_rx cycles
in steps of 4 (606 ps, six cells, 44 episodes) or by 160 to 418 in steps of
6 (678 ps, five cells, 44 episodes), and k + 1 to k + 3 follow at the full
rate. The sweeps put READY of k from 314 to 877 and from 465 to 1,221 cycles
after the last start of k - 1. They are not kept as cases.

.. table:: Table 9.3 Start latency L, clk_core cycles

   ================================================  ============  =============
   Condition                                         Release 1.3   Release 1.2.1
   ================================================  ============  =============
   probe, idle lane, N_ID 0, one lane                246           242 to 752
   probe, idle lane, N_ID 333 (longest set-up)       341           338 to 848
   probe, idle lane, N_ID 0, two lanes               387           384 to 892
   probe, idle lane, N_ID 333, two lanes             482           480 to 988
   probe, offer after a start or a pass, one lane    up to 515     up to 863
   probe, offer after a start or a pass, two lanes   up to 596     up to 1,023
   mixed_pacing, 678 ps, five cells                  248           263 to 711
   mixed_pacing_six, 606 ps, six cells               248           275 to 720
   sweep after k - 1, 678 ps, five cells             248           248 to 752
   sweep after k - 1, 606 ps, six cells              248           252 to 752
   ================================================  ============  =============

9.4 Half release
----------------

A half of the RE buffer is released at the last job's b_done, 251 cycles
after that job starts (b_done and the scheduler's release pulse), so the
half of carrier-port k with n jobs is free at

  READY(k) + L + (n - 1) x 512 + 251.

Carrier-port k + 2, sent at the full rate 2P after k, takes its first RE at
READY(k) + P + D, where P is the cycles of a carrier-port and D the first RE
of k + 2 after its first beat less READY of k after its own first beat. The
mixed-pacing runs give D = 133 at 678 ps and D = 179 at 606 ps. The margin
of that first RE is therefore

  M = P + D - 251 - (n - 1) x 512 - L.

Table 9.4 gives M for both grades.

.. table:: Table 9.4 Margin of the next-but-one carrier-port's first RE

   =======  =====  ===  ===  =======  =======  =======  =======
   Grade    P      D    n    M        L = 248  L = 341  L = 515
   =======  =====  ===  ===  =======  =======  =======  =======
   678 ps   2,802  133  5    636 - L  388      295      121
   606 ps   3,135  179  6    503 - L  255      162      -12
   =======  =====  ===  ===  =======  =======  =======  =======

The mixed-pacing runs and both sweeps of section 9.3 measured 388 and 255
cycles (L = 248) in every episode. When the frame waits for the job, L is at
most 341 plus the scheduler's delay at one lane, which leaves at least 295
cycles at 678 ps and 162 at 606 ps. Evenly paced carrier-ports at the full
rate leave at least 754 - 341 = 413 cycles (678 ps, five cells) and
575 - 341 = 234 (606 ps, six cells) from the last start of k - 1 to READY
of k, so the limit of one job a frame holds L to at most 99 and 278, below
the set-up path. The column L = 515 is a lane whose frame passes position
477 just before READY while it drains the previous carrier-port, which
job_expected prevents. On the RTL without job_expected the 606 ps sweep
reached L = 509 and dropped carrier-port k + 2 for want of 6 cycles.

10 Memories
===========

Table 10.1 gives the four register-file macros of a lane. Each is behind
its wrapper (2-cycle read latency, registered output), its inputs come
straight from flops, its write mask is tied to all ones, and its read data
are used only after the wrapper's register.

.. table:: Table 10.1 Macros of a lane

   ========================  =============  ======================================
   Instance                  Wrapper        Use
   ========================  =============  ======================================
   u_ifft.u_stage1           ram_2p_128x64  delay of 256 samples, two samples a
                                            word, written every second cycle
   u_ifft.u_stage2           ram_2p_128x64  delay of 128 samples
   u_ifft.u_stage3           ram_2p_64x64   delay of 64 samples
   u_phase_c.u_span_store    ram_2p_128x64  span store, four banks of 32 words
   ========================  =============  ======================================

A delay sample occupies two sign-extended 16-bit fields {Q, I} in bits 31:0
of its word. In stage 1 the later sample of each pair is in bits 63:32. The
256-sample delay fits one macro at two samples a word, so the fourth macro
holds the span store.

The span store keeps the 128 span bins of a job as 16-bit floats {f[4:0],
mantissa[10:0]} of value mantissa x 2^f (section 7.3). One span bin arrives
in each group of four transform positions t, so a word holds the span bins
of t = 16a to 16a + 15, that of group g = floor(t / 4) in bits
16(g mod 4) + 15 to 16(g mod 4), at address {tag, a}. Span bin n is read
back from group g = bitrev7(n mod 128). The tag is the job's 2-bit number,
counted at each start. It also selects the job's entry in a four-entry job
table that holds hdr, cell_index, n_id, origin, hyp, metric, delay_est, the
exponent e and the job's settings from the start of the job until its last
beat. The entry of the next tag is never in use at a start position, because
at most three jobs are in the lane, so it is written in every cycle at
frame_pos 478 whether a job starts or not.

Words that are loaded only now and then take their clock from the project's
clock gate, one gate a word or group of words, with the enable from a flop
set one cycle ahead and scan_en on the test input, so these words have no
hold multiplexer. With scan_en high every gated word loads on each clock.
Table 10.2 lists them.

.. table:: Table 10.2 Clock-gated words

   ==============================  ====  ==========================================
   Words                           Bits  Loaded
   ==============================  ====  ==========================================
   phase A scores, eight pairs     384   at set-up and with each pilot pair
   phase A x2 generators, eight    248   each at its seed step, and with each pilot
   phase A x1 generator            31    at set-up and with each pilot
   phase B pilot REs and codes     55    once every four cycles while feeding
   phase B SSS word                64    once every four cycles of the SSS
   job table entries, four         114   at frame_pos 478, for its tag
   finished-job queue, two         47    at step 8 of the end sequence
   span store staging, three       16    with each span bin, for its slot
   transform, phase C input side   4139  in every cycle that the frame advances
                                         (frame_clk)
   ==============================  ====  ==========================================

10.1 Activity
-------------

A delay RAM is read, and a gated word is loaded, only in cycles whose data
are taken. In each frame of 512 positions stage 1 reads one word at every
second position (its read enable follows bit 0 of the stage position), and
both samples of the word are used, the second one from a hold register at
the next position. Its read and write enables are low at position 477, so
it neither reads nor writes while the frame waits. Stages 2 and 3 read in
every cycle from the end of reset, held cycles included, because they run
on the free clock and their butterflies take the delayed sample at every
position. Their read address is registered from lead_pos less the stage's
offset (257 for stage 2, 389 for stage 3), which is the position that the
stage will have two cycles after the address register, so that a word read
before a wait is still the one the stage needs when the frame moves on.
While the frame waits they write the same word to the same address again.
The span store's write enable and the staging enables are low at position
477. Phase B loads the SSS word once for each of its 32
words, at the ends of bc = 78 + 4w (w = 0 to 31), one cycle before the word
is first used. Table 10.3 gives the counts of one job, which the lane unit
check holds exactly. The frame of a job is counted from its first sample at
the transform input, and the SSS loads from its start to b_done. The counts
of stages 2 and 3 grow by the cycles that the frame waits within the job's
frame. Their clock pins are not gated, so a wait costs their macros nothing
beyond the free clock that they already take.

.. table:: Table 10.3 Reads and loads of one job (W cycles of wait in its frame)

   ===========================  ======
   Enable                       Cycles
   ===========================  ======
   u_ifft.u_stage1 read enable  256
   u_ifft.u_stage2 read enable  512 + W
   u_ifft.u_stage3 read enable  512 + W
   phase B SSS word gate        32
   ===========================  ======

11 Limits
=========

The tail bins contain, besides noise, the rounding of the REs to 8 bits
(section 5, about 38 dB below the RE power), the rounding of the transform
and the leakage of the cell's own paths through the band edges and the
interpolator's images. Table 11.1 gives, for one noiseless path at the
profile bin shown and REs at an rms of 32 LSB, the measured rsrp - noise
(the worst of v = 0..3 and three path phases, from
tb/unit/lane/probe_late_path.py --floor). The measured rsrp - noise
saturates near this value, and the noise reads high by
10 log10(1 + 10^((SNR - L) / 10)) dB for a per-RE SNR above the table's
value L.

.. table:: Table 11.1 Floor of rsrp - noise for one path

   ==========  ====  ====  ====  ====  ====  ====  ====
   Path bin    0     8     16    24    32    48    60
   L (dB)      30    30    30    30    29    28    28
   ==========  ====  ====  ====  ====  ====  ====  ====

Without the SSS weight ramp of section 5.5 and with the tail at 192..255
and 320..383, the same probe gives 30, 30, 30, 30, 29, 24 and 18 dB, and a
path 53 to 55 bins after the origin read 7 to 8 dB high at 20 dB SNR. A single
path late in the window still raises the reading a little. For the noise
draw of tb/unit/lane/probe_late_path.py the reading stays at 279 to 283
from 0 to 55 bins after the origin at 20 dB SNR (ideal bounds 268 to 285).
At 25 dB SNR it rises from 256 to 260, one unit above the bounds of 242 to
259 at 49 to 51 and 55 bins.

The noise reading of one carrier-port is an estimate from the 128 tail bins,
whose noise is correlated over a few bins, and it scatters about the noise
of that carrier-port's REs with a standard deviation of about 0.73 dB
(0.71 dB with the earlier estimator and tail). About 4 % of the readings
lie more than 1.5 dB from the noise of their REs. model/lane_consts.py
prints both figures from 6,000 draws of white noise through the exact
weights of sections 5 and 6. The gain correction of section 7.2 makes RSRP
and the profile independent of the path's bin within 0.05 dB at an SNR of
20 dB.

The first-path test takes sidelobes of a strong path that lie less than
21 dB below the span's peak for a path, so first_bin may lie up to about
six bins before the path. A strong path more than 55 bins after the origin
has an image 128 bins earlier on the pilot grid that is nearly as strong,
and a sidelobe of that image can pass the noise and peak tests. The alias
guard of section 7.6 rejects it. Without the guard the echo cell of the
top-level delay run (two paths 61 bins apart at 4 dB SNR) takes a sidelobe
at bin -55 at first_threshold 64, which passes the noise test by 4 units,
and its origin moves 63 bins early. With the guard its first path is at
bin 6, a sidelobe of the early path at bin 9, and the origin moves 2 bins.
A path at bins 72 to 111 has its image in the span itself, and the guard
rejects that image as well. Such a job gives a first path in bins -8..71,
often a sidelobe of the path at the span's end, or past the span, at the
path.

REs of other cells on the carrier-port that carry no reference of the cell
measured count as noise in every result.

bin_exp saturates at 63 for e above 21. A symbol whose shift is 10 or more
below the largest has its REs rounded to zero (section 5.1).
