.. ============================================================================
.. verification.rst : test plan of the top-level testbench
.. ============================================================================

===================================
Dalhart-SSBM top-level verification
===================================

1 Testbench
===========

The top-level testbench ``ssbm_tb`` (tb/ssbm_tb.sv) instantiates ``ssbm dut``
with its default parameters and checks it through its ports only, against the
interface specification. It is written from that
specification and from the reference model in model/, not from the RTL. It
runs in Verilator (``--binary --timing``) and in the simulator, uses no DPI,
writes no files and reaches into no instance.

Each run reads three files from tests/cases/RUN/, which the case generator
writes:

- wave.hex, the sample beats of every distinct carrier-port of the run, 384
  beats each;
- stim.hex, the stimulus program (carrier-ports with their tags, gain,
  pacing and events, configuration words, idle time, walk waits and the
  rpt_tready pattern);
- expect.hex, the expected report walks, beat by beat, with the bounds of
  each field.

A carrier-port of the program names a waveform and a gain. The bench scales
every sample component s to (s g + 2048) >> 12, saturated to 16 bits, which
the model repeats bit for bit, so one waveform serves many levels, tags and
bursts.

1.1 Clocks and drive
--------------------

Table 1.1 gives the clocks and the drive of the inputs.

.. table:: Table 1.1 Clocks and inputs

   ==============  ==========================================================
   Port            Drive
   ==============  ==========================================================
   clk_core        678 ps, or +period_ns, held low during a forced overflow
   clk_rx          2034.5 ps (2034 ps at the 1 ps resolution), or +rx_period_ns
   clk_shift       idle (0), because test_mode is 0
   rst_core_n      low at time 0, asserted asynchronously, released 0.3 ns
                   after the first clk_core edge that follows the launch of
                   the next beat
   rst_rx_n        low at time 0, asserted asynchronously, released 0.9 ns
                   after a clk_rx edge together with the next beat
   rx_valid, rx_*  launched 0.9 ns after the clk_rx edge (the input delay)
   rpt_tready      changed 0.3 ns after the clk_core edge
   test_mode,      0
   scan_en
   scan_in         a new pseudo-random value 0.3 ns after every clk_core edge
   ==============  ==========================================================

A reset in mid-traffic is asserted 0.6 ns after the beat it is placed on is
launched, before the clk_rx edge that would capture that beat. Either reset
is released before the clk_rx edge that samples the beat launched with it,
so that beat falls on the first edge after both resets are high.

1.2 Checks
----------

Every beat taken (rpt_tvalid and rpt_tready high at a clk_core edge) is
compared with the next expected beat. Table 1.2 lists the checks.

.. table:: Table 1.2 Checks of every run

   ========================  ==================================================
   Item                      Check
   ========================  ==================================================
   beat order                beat A, beat B for each expected slot in slot
                             order, then the status beat with rpt_tlast;
                             rpt_tlast on no other beat
   slot, carrier, cell,      exact
   SSB index, N_ID
   filtered RSRP, noise      within the model's bounds (section 2.2)
   reserved bits of beat A   0
   empty, bins, mean delay,  within the bounds of one of the expected
   RMS spread                alternatives (section 2.3)
   one counted bin           RMS spread 0 and mean delay a whole bin, exactly,
                             because V = 0 and M1 / M0 = n
   status counters           within the expected range, a single value where
                             nothing races the walk
   stalled beat              rpt_tvalid, rpt_tdata and rpt_tlast unchanged
                             until taken
   core reset                rpt_tvalid low from the third clk_core edge of
                             the reset on
   rpt_tvalid                never unknown out of reset
   scan_out                  0 in every cycle, with scan_in random
   end of run                every expected walk seen, and no beat in the
                             next 2,000 clk_rx cycles
   ========================  ==================================================

A run ends with BENCH PASS, or BENCH FAIL with the error count and the first
error. A walk that does not complete within the time its wait allows, or a
run past its watchdog (twice the stimulus time plus 200 us), fails the run.

2 Reference model
=================

The model (model/ssbm_model.py, with the sequences in model/nr.py) computes
the report of sections 5 and 6 of the interface specification for the
stimulus of a run. model/gen_cases.py describes the twelve runs and the
cases of sections 10 and 11 and writes their files.
``python3 model/gen_cases.py`` regenerates every file byte for byte from
fixed seeds, after running model/selftest.py. The model takes the clk_core
period of the case, which enters only where clk_rx times are compared with
clk_core cycles.

2.1 Signals
-----------

The SS/PBCH block follows 3GPP TS 38.211: the SSS of section 7.4.2.3 at
k = 56 to 182 of symbol 2, the PBCH DMRS of section 7.4.1.4.1 with the Gold
sequence of section 5.2.1 and the mapping of section 7.4.3.1 (v = N_ID mod 4,
i_SSB the three LSBs of the SSB index for L_max = 64), and QPSK PBCH data
elsewhere. The time samples of a symbol are the inverse DFT of the REs times
the channel, so that the forward DFT of section 5.1 gives them back. A
channel has up to four paths, with delays in bins of 16.276 ns (fractional
delays allowed) and complex gains. White Gaussian noise is added and the
samples are rounded to 16 bits.

The self-test compares the Gold sequence with a second computation by a
GF(2) matrix advance, the SSS of all 1008 N_ID with a shift-register
computation, and the DMRS c_init and RE positions with values typed from the
standard. ``python3 model/selftest.py --inject gold`` (or sss, dmrs)
corrupts one reference and must fail.

2.2 Estimated values
--------------------

Values that the block estimates are carried as integer bounds: the ideal
value on the same input, widened by the tolerance of section 8 of the
interface specification (0.5 dB, or 2.66 log units). Table 2.1 gives the
ideal value of each.

.. table:: Table 2.1 Ideal values

   =============  =============================================================
   Value          Ideal
   =============  =============================================================
   rsrp           mean of abs(H_k)^2 over the cell's SSS REs, over its SSS
                  and DMRS REs together, and the power of the channel's
                  512-point profile in the 128-bin span per subcarrier, with
                  the span at origin 0 and at the first path; the bounds span
                  all four
   noise          mean power of the input's DFT less the cell's own REs, which
                  leaves thermal noise and the other cells alike, over the SSS
                  REs, the DMRS REs and both; the bounds span all three
   hypothesis     the transmitted i_SSB
   burst RSRP     the largest bounds over the detected cell-ports of the beam
   filtered RSRP  the filter of section 5.3 run on the lower and on the upper
                  bounds, which gives exact bounds because the filter is
                  monotonic in both inputs
   =============  =============================================================

A cell-port counts as detected when even its worst bounds give rsrp - noise
of det_threshold or more, and as missed when even its best bounds stay below.
The slot rules of section 5.4 are applied in the same way. A schedule in
which any such decision rests on the tolerance is rejected by the generator,
so every expected beat follows from the specification.

For the echo cell of the delay run (section 3), whose transmitted
hypothesis wins phase A narrowly, the generator confirms the win with the
bit-level lane model on the REs of model/fft_model.py and refuses the case
otherwise.

2.3 Profiles and moments
------------------------

The model's profile of a cell-port is the power of the unnormalised 512-point
inverse transform of the ideal channel on subcarriers 0 to 239, in units of
2^12 LSB^2, placed in absolute delay bins. The moments of section 6.2 are
computed on the integer sum of a slot's profiles exactly as specified, with
integer division and the integer square root. The expected mean delay and
spread are these values plus or minus 0.5 bins (32,768 units of 2^-16 bin).
The expected bin count is the count at a threshold 0.5 dB either side of
P_max / 2^rel_threshold, widened by two bins for each path.

A slot without a profile in the period (M0 = 0) is expected empty with all
64 bins counted, because every bin is at least P_max / 2^rel_threshold = 0.

A profile is checked only when it is trusted: it must not fall below 64
units over the range of scales of section 4, its paths must span 26 bins or
less, and, while the cell's delay origin is still 0, they must lie within
bins -5 to 50. Otherwise empty, bins, mean and spread of that beam are not
checked.

For a cell listed as exact (N_ID 77 in the delay run), the model follows the
delay origin of interface section 5.5 and the profile to the bit. The
interface leaves the estimate whose bins the origin's tests judge to the
design, and a path's sidelobes lie close to peak / 128, so the ideal channel
cannot place the first path to the bin. The lane unit datasheet (sections 5
to 7) fixes that estimate, the first-path test and the 64 bins with their
exponent, and model/lane_model.py follows it on the REs of model/fft_model.py.
The model then moves the cell's origin to its earliest first path at each
report boundary, and expects the beam's empty flag, bin count, mean delay and
spread exactly, from the bins encoded as the back end encodes them
(floor(m 2^bin_exp / 2^12) as a bin word {E, M}), summed in the slot with
the accumulator's add in arrival order and taken on the peak's step as
interface section 6.2 gives. rsrp and noise of such a cell keep the bounds
of section 2.2. The origins that the
model computes this way for every cell of the delay, levels, profile_rmw,
config, slots, overflow, backpressure, burst_end and even_pacing runs were
compared once with those that the RTL sets, printed by a copy of the RTL
with a display in the tracker, and all agreed; that comparison is not part
of the bench.

A result of a beam that the slot search after a walk gives a slot adds
nothing to it when it arrives before the search reaches the beam
(interface specification, section 5.4). The model takes a result to arrive
1,805 to 2,131 cycles after its carrier-port's last beat, plus 512 cycles
for each job ahead of it, counted from the status beat that the bench waited
for, and the search to reach beam b no earlier than 300 + 5 b cycles after
that beat. A result at least 2,000 cycles before that time adds nothing, a
result after it adds, and a schedule in between is rejected. The config
run sends two new beams into the search. On release 1.3 beam (3, 7, 57) got
a slot about 10,600 cycles after its walk, and its next result, at about
3,800 cycles, must leave the slot empty in the next walk. Beam (0, 0, 14)
gets a slot after about 470 cycles, and its result at about 5,800 cycles
must add. These times come from a probe bound to the tracker in one
simulation of the config run, which is not part of the bench. A copy of the
model without the rule, and one that dropped the early beam's result as
well, each made the bench fail in walk 5 of the config run. The search now
reads only the beams with a run count and ends about 1,300 cycles after the
walk, but a slot that it gives opens only when a pace of one beam every five
cycles from the walk's end has passed the slot's beam (interface
specification, section 5.4), so both results keep their outcome. Without
the pace, the search reached beam (3, 7, 57) about 1,800 cycles after the
walk, that result added and the config run failed in walks 5 and 6 (slot 1
not empty, noise 277) at both periods. A slot that the pace has not passed
when the next walk ends opens there, which the model does not follow: it
refuses a result of such a beam that may arrive before the pace would have
passed it, and lets a later one add.

A profile whose job can finish during a walk is counted either in that walk
or in the next period. The model takes the walk to have passed a slot only
after the high end of its start (1,500 cycles after the boundary), the
marking pass (8 cycles for each held slot, backend unit datasheet, section
4.6) and 200 cycles for each slot up to it. Each such profile gets a group, and a beam's
expected fields are given for every choice of its groups. The bench accepts
any choice that matches, and holds each group to one choice over all the
walks in which it appears. A profile counted twice or lost therefore fails.

2.4 Counters
------------

Counters are exact where nothing can race the walk. The carrier-port that
starts a burst, and every carrier-port sent before the bench next waits for
a walk, may or may not be counted in that walk's status beat, and the
expected range covers both. Most runs start each burst with a carrier-port
of noise alone on carrier 3, whose only enabled cell (N_ID 1000) is never
transmitted, and wait for the walk. That leaves a range of one in the
received and computed counts, and no profile in the race. RE saturations are
counted exactly, from the arithmetic of the forward transform that the fft256
unit datasheet fixes in section 4 (coefficient table, fraction bits after each
twiddle, shift rule, output rounding), through the bit-accurate transform of
model/fft_model.py, which the unit check of tb/unit/fft compares RE by RE with
the unit. The levels run adds eight carrier-ports of six tones each, off the
SSS and off the DMRS of its carrier's cell, whose 36 components a
carrier-port lie far above the clipping level while every other RE is 0
(288 in its third walk), and then two carrier-ports of eight such tones
whose 48 components lie 0.016 to 0.61 LSB above the rounding point of the
clipping level, so that each is clipped only if the transform keeps to that
arithmetic down to the last bit of every coefficient (384 in its last walk).

3 Runs
======

Table 3.1 lists the runs. Each is selected by its plusarg; the sign-off tool
adds +period_ns=0.678.

.. table:: Table 3.1 Runs

   ============  ==================  ==========================================
   Run           Plusargs            Checks
   ============  ==================  ==========================================
   workload      +test=workload      12 carrier-ports at 1.9 us with five
                                     cells a carrier, one and then two
                                     carrier-ports from an idle lane, two
                                     saturating bursts of eight; counters,
                                     their balance, and the two figures
   reset_core    +test=reset_core    rst_core_n at beats 1, 60 and 127 of
                                     symbols 1, 2 and 3, configuration from
                                     the first clk_rx edge after each, its
                                     first required word on the fifth, cut
                                     beats after the configuration, then two
                                     bursts measured correctly
   reset_rx      +test=reset_rx      rst_rx_n at the same beats, a packet cut
                                     by a reset, configuration from the first
                                     edge after each, beams kept
   overflow      +test=overflow      clk_core held for 300 clk_rx cycles
                                     inside a carrier-port: it is dropped and
                                     counted, its beam keeps the other port's
                                     profile only, the next one is measured
   backpressure  +test=backpressure  rpt_tready low for 1 to 3,000 cycles at
                                     random over three walks of six beams
   config        +test=config        N_ID change, cell enable and disable in
                                     mid-burst, a packet without COMMIT and an
                                     unknown opcode: old beams gone in the
                                     next walk, new cells in the one after;
                                     a carrier-port of a carrier without
                                     enabled cells, with the next burst's
                                     parity, does not end the burst; the
                                     uncommitted packet's filter_shift of 0
                                     does not reach a beam 6 dB louder in
                                     its second burst; carrier 3 cell 7
                                     keeps its beam through a COMMIT that
                                     leaves it unchanged, then loses it to
                                     an N_ID change and takes a new one;
                                     two new beams meet the slot search
                                     after a walk (section 2.3)
   profile_rmw   +test=profile_rmw   six beams, each updated from two ports
                                     with different delays, then a burst sent
                                     during a walk stalled at random; then
                                     walks of 128 and 115 holders, each
                                     raced by six carrier-ports
   delay         +test=delay         cells 200 ns early and late, two paths at
                                     0 and 400 ns (mean and spread 200 ns), a
                                     four-path channel and a cell 6 dB down;
                                     then an exact cell whose origin moves to
                                     a sidelobe and whose next profile, 30
                                     bins after it, is checked to the bit;
                                     then a two-path echo at 4 dB SNR whose
                                     phase A score passes a power of two on
                                     the last DMRS pair, reported with its
                                     SSB index in two walks, its first
                                     path held by the alias rule
   levels        +test=levels        input rms of 8,000 and of 6 LSB, two
                                     ports of one beam 6 dB apart, and a cell
                                     with a neighbour 16 dB down that is not
                                     configured, whose noise includes it;
                                     288 saturated RE components far above
                                     the clipping level and 96 just above
                                     it, exact
   burst_end     +test=burst_end     last carrier-port of each burst with
                                     five jobs and 10 us of silence after it
   slots         +test=slots         132 beams from 44 carrier-ports, then
                                     levels moving near rank 128, three
                                     beams leaving and two arriving, then a
                                     core reset and 24 new beams at once
   even_pacing   +test=even_pacing   one beat every 4.95 ns, each
                                     carrier-port right behind the last, five
                                     cells a carrier; nothing dropped
   ============  ==================  ==========================================

In the slots run, carriers 1 and 2 hold the same N_ID in all five cell
slots. Each of their carrier-ports then gives five beams of one level, 110
in all from 22 carrier-ports, and the two bursts of 132 beams take 84 us each
instead of 250 us. Carriers 0 and 3 keep one cell slot, so that the bottom
holders and the beams that compete for their slots each have a level of
their own and the weakest holder is unique.

Two long walks end profile_rmw, each raced by the results of six
carrier-ports. A slot is served about every 174 clk_core cycles and a
result arrives every 512. The first walk serves all 128 slots, filled by
eight beams of carrier 0 and by 120 beams from 24 carrier-ports of carriers
1 and 2, and one result's add of slot 71 begins 11 cycles before the walk
locks that slot. On the RTL of the freeze the lock held the last seven
words of that add until after the read-and-clear, so the walk reported
slot 71 from one word and the run failed (commit 899ebd5). The accumulator
now lets such an add finish before the walk's first read (back-end
datasheet, section 3.5). In the second walk, of 115 holders from 23
carrier-ports, result lookups on the read port that the slot engine also
uses fall between the slot-table read of a reply and the beam-table read
that completes it, where the reply must keep the owner that it read. Both
placements rest on these counts of holders.

The ports cannot show that these races take place, because a result
arrives 1,805 to 2,131 cycles after its carrier-port's last beat, as the
port drifts against the lane's 512-cycle frame. The race monitor step
(``make race-monitor``, tb/monitors/run.sh) therefore runs a profile_rmw
case on the RTL in Verilator with monitors bound into the design, which the
bench of the sign-off tool never compiles. Walks are counted from the
tracker's walk start, from 0 as the bench counts them. Table 3.2 gives what
is counted in each walk.

.. table:: Table 3.2 Race counts

   ==================  ============  ============================================
   Count               Bound to      Event
   ==================  ============  ============================================
   adds across the     profile       a result add of slot s whose word 0 is
   lock                accumulator   granted before the walk locks s and whose
                                     word 7 is granted after it
   lookups in a reply  beam tracker  a result's slot lookup that completes
                                     while the slot engine reads the beam
                                     table for a reply, between the
                                     slot-table read and the reply
   ==================  ============  ============================================

The step prints the counts of every walk and fails when walk 4 has no add
across the lock, when walk 6 has no lookup in a reply, when the two
monitors count different walks, when the bench does not pass, or when a
line is missing. On the RTL before release 1.3 walk 4 of profile_rmw had
one add across the lock (slot 71) and walk 6 one lookup in a reply (slot
40), and no other walk had either. Copies of the run with rpt_tready
stalled at random during both racing walks were tried and not kept. With
stalls of up to 400 cycles the bench passed and the step failed with no
lookup in a reply in walk 6, and with stalls of up to 2,000 cycles it
failed with neither race in its walk. Delaying all the racers, or all but
the first, by 0.2 to 1 us moved neither race, because the walk waits for
the first racer and the results kept to the lane's frame.

Both racing walks depend on where results land in time against the walk,
and the bench cannot see the difference. Release 1.3's lane timeline moves
the results, and profile_rmw no longer races on it while it still passes
the bench. The step therefore runs the race case of section 10.6 at both
core periods, and keeps profile_rmw as a listed miss.

The delay run ends with a new configuration: det_threshold 8, N_ID 713 on
carrier 0 and a cell 10 dB under the noise on carrier 1, which opens each
burst because at a det_threshold below 32 a carrier-port of noise alone
could be detected. The echo of N_ID 713 has two paths 61 bins apart at
nearly equal power, which turn the products of neighbouring pilots nearly
half a cycle against each other. The score of the transmitted hypothesis 2
therefore almost cancels and leads that of hypothesis 6 by 0.4 %, and its I
component passes 2^13 only with the last pair (m = 143), which sets the
common shift to 3 (lane unit datasheet, section 4.4). At 4 dB SNR the
image of the late path stays under the noise, so the noise reading (343 by
the bit-level lane model) keeps within its bounds of 332 to 350. The echo
is measured at first_threshold 64, where a sidelobe of the late path's
image 128 bins earlier passes the noise and peak tests. The alias rule of
interface section 5.5 rejects it (section 5). The generator checks through
the bit-level lane model that the echo's first path lies within 8 bins of
its early path, and it refuses the run when the model's guard is taken out
(first path at -63).

The block is built with one lane, which measures five cells a carrier-port at
one carrier-port per 1.9 us (interface specification, section 9). No run
enables more than five cells on a carrier, and the generator refuses a
configuration with more, except in the cases of the 1.65 GHz grade
(section 10), where the limit is six. The workload also takes +lanes=N, the lane count of
the design under test, which is 1 by default.

3.1 Review findings
-------------------

Table 3.3 gives the findings of the design review that the runs cover.

.. table:: Table 3.3 Coverage of review findings

   ========================  ================  ================================
   Finding                   Run               How
   ========================  ================  ================================
   DR-6, DR-18               delay             early, late and -6 dB cells;
                                               mean and spread against the
                                               ideal within 0.5 bins
   DR-7                      levels            RSRP within 0.5 dB at both ends
   DR-8                      burst_end         last carrier-port's beam holds
                                               a slot after its burst; walk
                                               within 2.6 us of the next
                                               burst's first beat
   DR-9                      reset_core,       each reset alone at three
                             reset_rx,         beats, cut beats discarded,
                             overflow          overflow dropped and counted
   DR-10                     reset_core,       configuration from the first
                             reset_rx, config  edge after a reset; N_ID change
                                               in mid-traffic
   DR-11, DR-14              profile_rmw       profiles of two ports and a
                                               racing burst, each counted once
   DR-12                     slots             hysteresis at rank 128, leaving
                                               beams, many new beams after a
                                               reset
   DR-13                     reset_core        traffic right after the sweep
   DR-16                     levels            two ports 6 dB apart, mean delay
                                               weighted by their powers
   DR-17                     delay             spread of the two-path channel
                                               within 0.5 bins
   SR-1                      delay             paths at 0 and 400 ns inside
                                               the window
   SR-3                      even_pacing       evenly paced carrier-ports,
                                               nothing dropped
   SR-4                      slots             leaving beams lose their slots,
                                               empty profiles flagged
   SR-5                      config, slots     old N_ID and old owners' results
                                               absent from the new owner
   SG-1                      mixed_pacing,     an evenly paced carrier-port and
                             mixed_pacing_six  three at the full rate, nine
                                               frame phases, nothing dropped
                                               (section 10.1)
   SG-2                      burst_gap,        burst change at the least time
                             burst_gap_six     of interface section 3.4, full
                                               rate on both sides (section 10.2)
   SG-6                      workload_six      six cells a carrier-port at
                                               606 ps: burst_drops 0 and
                                               profile_cycles 512 (section 10.3)
   ========================  ================  ================================

The walk that closes a burst may wait for the next burst's first
carrier-port in full (0.78 us), for its transform and for the tracker's
burst-end pass, about 2 us in all. A last carrier-port whose symbols wait
for that next carrier-port to push them out adds its five jobs on top, 1.74
us on one lane (5 x 512 cycles), so burst_end allows 2.6 us.

3.2 Figures
-----------

The workload run prints the two figures of the sign-off limits. Table 3.4
gives how they are measured from the ports.

.. table:: Table 3.4 Figures

   ==============  ============================================================
   Figure          Measurement
   ==============  ============================================================
   burst_drops     cell-port jobs of the paced burst (12 carrier-ports, five
                   cells each) less the profiles-computed count of its walk,
                   0 at least, because the next burst's first job may be in
                   that count
   profile_cycles  (T2 - T1) / 5 in clk_core cycles, rounded down, where T1
                   is the time from the first beat of a carrier-port of five
                   jobs on an idle lane to the status beat of its walk, and T2
                   the same for two such carrier-ports back to back (five more
                   rounds of the lane)
   ==============  ============================================================

The second carrier-port of T2 arrives 384 clk_rx cycles after the first,
well before the lane finishes the first one's 2,560 cycles of work, and the
two RE buffer halves hold both, so the lane works without a break. Each span
starts with the same forward transform and ends with the same drain of the
lane at the burst end (lane scheduler unit datasheet, section 5) and the
same walk, which holds no beams because confirm_count is 7. Each measured
burst opens 5 us ahead with a carrier-port of its own, so that the slot
search after the previous walk is over. The carrier-port that ends the
burst of T2 starts 3.6 us after the pair, after the first half is released
(about 2.7 us, or 3.1 us when the first job waits a whole lane frame) and
early enough to be in the RE buffer before the lane drains (about 5.2 us).

Both spans start a fixed time after a walk, to the nearest clk_rx cycle
(three clk_core cycles), so they start at nearly the same point of the
lane's 512-cycle frame. The difference of the spans holds the five rounds
and those few cycles, and the figure reads 511 or 512 at 512 cycles a
round. The two carrier-ports start less than 1.9 us apart, which section
3.1 of the interface excludes in normal traffic, but no drop rule applies to
them. The lane count comes from +lanes (1 by default). The saturating
bursts that follow are there for the drop rule of section 3.3 and for
activity.

4 Readings of the specification
===============================

The interface specification leaves the following points open. The bench
takes the reading given here, and where two readings remain it accepts both.

- A reset ends when both reset ports are high, and beats sampled on the
  first four clk_rx edges after that may be discarded (section 3.3). The
  configuration sent from the first edge therefore starts with four words
  of opcode 0, ignored either way, and its first word that must be taken
  falls on the fifth edge. A discarded beat counts as not sent, so it does
  not cut the packet that it begins.
- A carrier-port cut by a reset, and the cut beats sent after it, may or may
  not be counted as received and as dropped. A cut by rst_rx_n may be counted
  by either domain, so after that reset it may be lost with the rx counters.
- The profiles-computed count includes every job of an enabled cell on an
  accepted carrier-port, detected or not.
- RSRP may use the SSS alone or the SSS and the PBCH DMRS (3GPP TS 38.215,
  section 5.1.1), or all 240 subcarriers through the 128-bin span of
  section 5.5, and noise any of the RE sets of the SSS and the PBCH DMRS.
- Noise counts every other cell of the carrier-port, configured or not,
  with the thermal noise (section 5.2).
- A beam's filtered RSRP after a burst in which it was not seen restarts
  from x, or continues the filter. The bounds span both.
- The noise of a beam's last detected cell-port: the ports of one burst may
  finish in either order, so the bounds span all of them. A beam not seen
  in the last burst reports the noise of its last detected cell-port of an
  earlier burst.
- A profile with M0 = 0 counts all 64 bins (section 2.3).
- Section 5.2 ties a profile bin to RE power through the estimate's
  tapered weights. The model's profile takes the unnormalised sum over the
  240 subcarriers without the taper, 0.3 dB above the block's bins, which
  leaves the moments as they are. Profiles are checked only where no scale
  from that sum down to 2^-18 of it (a 1/512-normalised transform) makes
  them vanish.
- Mean delay and spread use the origin in force, which the block chooses.
  The absolute values do not depend on it while the window holds the
  paths, which section 2.3 requires.
- A neighbour 6 dB below the serving cell on the same carrier-port counts
  the serving cell as noise, so its SINR per RE is about -6 dB, below both
  the 10 dB of section 8 and the lowest det_threshold (0). The delay run
  therefore places the -6 dB cell on its own carrier-port, 200 ns early,
  with the serving cells' noise.
- Only a carrier-port with an enabled cell starts a burst or sets the
  parity that the next one is compared with (section 3.2). Every
  carrier-port that starts a burst in the bench has an enabled cell, which
  is why carrier 3 always has one.
- Whether a dropped carrier-port can start a burst is not stated. In the
  runs that track beams no carrier-port that can be dropped carries a new
  parity, and the generator rejects a schedule in which one does. In the
  workload's saturating bursts the number of walks is the same either way.
- The bench keeps configuration changes off the first carrier-port of a
  burst, and keeps report_period constant within a run, because the order of
  a COMMIT and a burst end on one beat is not specified.
- Section 5.4 assigns slots at the report boundary after the walk, but
  gives no time by which that slot search ends while measurement goes on.
  A profile of a beam's first period in a new slot that finishes during the
  search is lost by the block, which the config run showed for carrier 3
  cell 7 when its carrier-port followed the walk at the usual 1.9 us. The
  config run therefore sends that carrier-port 6 us after the walk, as the
  workload does before each measured span. The interface specification now
  states the outcome (section 5.4: such a cell-port adds nothing), which the
  config run checks for one beam late and one early in beam order (section
  2.3).
- Two cell slots of one carrier may hold the same N_ID. Each measures the
  carrier-port on its own and tracks its own beams.

5 Not covered
=============

The bench cannot choose the cycle in which two updates, or an update and
the walk's read-and-clear, meet on one profile or beam-table word. The
distances of DR-11 are therefore tested at the loop's own ports: 1 to 4 in
the beam table by tb_beam_pairs (beam_tracker, profile_accum and report unit
datasheet, section 7), which runs with the other back-end unit checks in CI
and in sign-off (``make unit-backend``, section 11.3), and 1 to 6 in
the profiles by tb_profile_format (``make unit-bins``).
The bench runs the top with its default of one lane, so two lanes are not
run.

The delay origin is seen at the ports only through the window. For most
cells the model does not know the origin to the bin, and a first path taken
a few bins early, on a sidelobe within 21 dB of the peak, still leaves their
profiles inside the window. Only the exact cell of the delay run (section
2.3) checks the first_threshold and peak / 128 tests of interface section
5.5 through the bit-level lane model, for one channel, and only its echo
cell checks the alias rule (below).

The noise reading grew with the distance of a path from the cell's origin,
because the interpolator's images of a late path had sidelobes that reached
the noise tail. The lane now ramps the SSS weight in at the SSS band edges
and takes the noise from bins next to the zeros of the interpolator's
response (lane unit datasheet, sections 5.5 and 7.1). For one path at 20
dB SNR, tb/unit/lane/probe_late_path.py (the lane's arithmetic through the
bit-level models) gives the readings of Table 5.0 against the ideal bounds
of 268 to 285, on commit d260cb3 and on this lane. At 25 dB SNR the same
draw reads 256 to 260 against bounds of 242 to 259, one unit above them at
49 to 51 and 55 bins (264 to 319 on commit d260cb3 from 25 bins on). The
bench runs keep their paths within 26 bins of the first (section 2.3), so
none of them checks a path late in the window.

.. table:: Table 5.0 Noise reading against the path's distance from the origin

   ==============  ====  ====  ====  ====  ====  ====  ====  ====  ====
   Bins after      0     20    30    40    45    48    50    53    55
   Before (read)   284   284   286   291   293   296   299   313   321
   After (read)    281   282   282   281   281   282   283   282   282
   ==============  ====  ====  ====  ====  ====  ====  ====  ====  ====

The unit check tb/unit/lane/check_late_path.py holds the lane RTL to those
bounds. It runs jobs of N_ID 77 at origin 15 on a single path 5, 30, 45 or
55 bins after the origin, at 20 dB SNR, with six noise draws (seeds 200 to
205). Each draw is shared by the four distances, so that only the delay
differs. The REs come from the bit-level transform model, and the bounds are
the reference model's ideal noise of the same samples widened by 1.5 dB
(section 2.2), so the verdict does not rest on the bit-level lane model.
Every job runs in both simulators. A distance passes when each of its six
readings, in each simulator, lies within its bounds, and a job without a
result counts as a failure. The path at 5 bins is the control.

On the lane RTL of commit d260cb3 the check ends with 2 passed, 2 failed.
At 45 bins four readings of six are above the bound, and at 55 bins all
six are, by 6.2 to 7.0 dB. On this lane it ends with 4 passed, 0 failed,
and both simulators read the same noise in every job. Table 5.1 gives the
readings against the upper bounds (the lower bounds, 268 to 271, are never
approached), and its last column holds for this lane. The smallest margin
is one unit, at 55 bins in draw 1.

.. table:: Table 5.1 Noise check of single paths on the lane RTL

   ==========  ==============  =============  ============  =======
   Bins after  Read, d260cb3   Read, now      Upper bounds  Outside
   ==========  ==============  =============  ============  =======
   5           276 to 281      279 to 284     285 to 289    0 of 6
   30          276 to 285      279 to 285     285 to 289    0 of 6
   45          285 to 291      278 to 286     285 to 289    0 of 6
   55          322             280 to 286     285 to 289    0 of 6
   ==========  ==============  =============  ============  =======

The check runs one N_ID (v = 1), paths on whole bins and 20 dB SNR only.
Late paths at 25 dB SNR, which still read up to about 1.5 dB high, are not
checked.

A strong path more than 55 bins after the origin has an image 128 bins
earlier on the pilot grid, and a sidelobe of that image passed the noise and
peak tests of interface section 5.5 in the echo cell of the delay run at
first_threshold 64, by 4 units at bin -55. Its origin moved 63 bins early,
the span lost the late path and the echo was missed in walks 5 and 6. The
delay run failed on that lane with these lines:

::

   ERROR at 70931.343 ns: walk 5 slot 0: noise 0 outside 332 to 350
   ERROR at 81260.673 ns: walk 6: no beam in slot 0 (carrier 0 cell 0 SSB 2 N_ID 713)

The first-path rule of interface section 5.5 rejects a bin near the image
of a path at the span's end or past it unless it is 3 dB stronger (lane unit
datasheet, section 7.6). The echo is measured at first_threshold 64, its
first path is at bin 6 and its origin moves 2 bins. The delay run is the
test of the rule at the top, and all twelve runs pass. The lane unit check
tb/unit/lane/check_alias.py runs the bit-level model on 90 channels, an
early path 40 to 60 bins ahead of a 3 dB stronger late path at bins 58 to
71, at 20 dB SNR (seeds 300 to 302). It finds all 90 early paths within 8
bins, and 30 of 90 with the guard taken out (--no-guard). It checks the
model only. In the RTL the rule is checked by the delay run's echo and by
four of the nine jobs of tb/unit/lane/run_lane.py. N_ID 1000 at origin -21
and N_ID 503 at origin -50 put a path in the last span bins. With the guard
taken out of the RTL those two jobs fail (first_bin -63 and -64 against 48
and 44 by the model). N_ID 1000 at origin -27 and N_ID 503 at origin -70
put a path past the span, with its image in the span. Against the model of
the earlier guard, which watched only bins 64 to 71, those two fail
(first_bin -62 and -59 by that model, the image, against 50 and 69 by the
RTL, a sidelobe at the span's end and the path past the span).

5.1 Mutants
-----------

The sign-off draw over all modules catches 26 of 30 (bar 26) and the
control draw 19 of 20 (bar 14), in runs signoff_r5b (commit 6534fd1) and
signoff_r6 (commit bd88b97), with the same five survivors. In signoff_r5b
two more were proved equivalent and one was set aside. The twiddle
coefficient's last bit (fft_twiddle c_re bit 0) is caught by the clipping-boundary tones
of the levels run (section 2.4), and a wrong log fraction in the span scan
(lane_log16 lead bit 2) by the exact cell of the delay run (section 2.3).
A phase A that leaves READ while its product pipeline still holds the last
DMRS pair (lane_phase_a pipe_valid == 0 stuck at 1) is caught by the echo
cell of the delay run (section 3), whose beam of SSB index 2 is then
missing from walks 5 and 6. All three survived before those checks.

The held-owner load of the slot engine (beam_tracker held_owner with
slot_port_done stuck at 1 as its enable) survived while the bench waited
for nearly every walk before it sent results. With the load enabled in
every cycle, a reply that a result lookup meets between its two reads
reports the owner of the result's slot. The second racing walk of
profile_rmw (section 3) fails it at walk 6 slot 40. The first racing walk,
which found the split profile, does not, and no count of holders tried
gave one walk that does both.

On release 1.3.1 both grades (runs signoff_r18 and signoff_r19) catch 27
of 30 of the draw over all modules and 17 of 20 of the control draw, with
the same survivors: report_isqrt, ingress_parser and lane_sdf_stage below,
and the control draw's lane_phase_b and two in the tracker. Release
1.3.2's draws (runs signoff_r21 and signoff_r22) give the same counts and
survivors, except that the tracker's origin-step mutant falls on cell 10
instead of cell 9. Release 1.3.3's draws (runs signoff_r24 and
signoff_r25) give the same counts, with the origin-step mutant on cell 11
and, in place of the older tracker survivor, bit 1 of the aligned add's
word count inverted. Table 5.2 gives the survivors of the draws of
releases 1.3 to 1.3.3, and how each is answered. None of them changes an
output in any run of the bench, so the sign-off counts above stay as they
are. The others are caught by unit checks or extra cases instead, each
seen to fail with its mutant applied to a copy of the RTL. ``make
mutant-tests`` runs nine of them (the tracker's five through
scripts/mutant_cases.sh, with their patches and the square root's in
scripts/mutants, and the other four through tb/mutants/run.sh), and the
mutant of section 13, which no draw chose, as its tenth check, in CI and
sign-off after the lane unit checks. A proof compares the mutated design,
from synthesis, with the original RTL in the equivalence tool and counts only
with exit code 0, and ``make mutant-proofs`` gives each proof a wrong
variant that must end in a difference. The run record mutant_proofs gives
the commands, verdicts and times.

.. table:: Table 5.2 Surviving mutants

   ===========================  ==============================================
   Mutant                       Answer
   ===========================  ==============================================
   report_isqrt step[2]         Proved on report_isqrt: equivalent (exit 0)
   inverted                     in 136 s at four threads, and the wrong
                                variant (bit 2 inverted in the end test
                                alone) differs in 4 s. The counter is read
                                with bit 2 inverted, also by its own hold,
                                so the low phase of a bit writes step xor 4
                                and the high phase, which alone tests for
                                the last step and counts, sees the true
                                value.
   ingress_parser cp_hdr        Caught by the chain bench of the ingress unit
   port bit 0 stuck at 1        checks (tb_chain, ``make unit-ingress``),
                                which compares the parser's carrier-port
                                header with the tag of every carrier-port it
                                sent. The mutant fails it in both simulators
                                (header 0b0 against 0a0 for carrier-port 2).
                                At the ports it changes nothing, because no
                                unit after the parser reads the port, and
                                synthesis of the block drops the register.
                                The proof on the top with the block's own
                                job ended with no answer after 1,790 s at
                                four threads, with 774 registers of the
                                reference left unpaired, and its wrong
                                variant (carrier bit 0 stuck at 1) also
                                ended with no answer after 1,800 s, so that
                                job cannot tell the two apart.
   lane_sdf_stage rd_en stuck   Caught by the lane unit check (run_lane.py),
   at 1 (first inverse          which counts the read enables of the three
   transform stage)             delay RAMs of the transform in each job's
                                frame against the schedule of the lane unit
                                datasheet (section 10.1). The mutant reads
                                512 words a frame against 256 in all seven
                                jobs. At the ports it changes nothing,
                                because both samples of a word are taken in
                                the cycle after the intended read, and the
                                extra reads only cost power.
   bin_scaler held_mantissa[2]  Caught by tb_bin_scaler of the back-end
   stuck at 0                   unit checks, which drives mantissas 0 to 15
                                and the smallest and largest mantissa of
                                every leading-one position at each of the 64
                                exponents. The mutant encodes 485 bins
                                wrong, those of 2^25 units or more whose
                                mantissa leads with bit 2. No input at the
                                ports gives a bin exponent above 41.
                                The estimate is linear in each symbol's
                                samples, so abs(h_Y[n]) is at most 32768
                                sqrt(2) x 256 times the 2-norm of the RE
                                weights of bin n, summed over symbols 1 to 3
                                (lane unit datasheet, sections 5 and 6).
                                With allowances for the rounding,
                                abs(h_Y)^2 C[n] / 256 stays below 2^56.71
                                over every window bin and v, and exponent E
                                needs 2^(E + 15) (lane unit datasheet,
                                section 7.3).
                                tb/unit/lane/probe_bin_exp.py prints the
                                bound.
   beam_tracker cell_origin_n   Caught by case level_range (section 11),
   bit 4 stuck at 0 after an    whose mean delay of walk 1 then reads
   N_ID change (control draw)   918,044 instead of 917,911 (units of 2^-16
                                bin). Every cell starts with an N_ID
                                change at set-up, so the mutant starts each
                                origin at 16 bins instead of 0, which moves
                                the profile window but keeps the paths of
                                the other cases inside it.
   beam_tracker signal_seen[9]  Caught by case origin_tail_cell9, the case
   stuck at 0 as the condition  origin_tail on cell index 9 (cell 1 of
   of the 64-bin origin step    carrier 1): without the step the cell's
   (control draw)               beam is missing from walk 4 on. The locked
                                runs and origin_tail use other cell
                                indices.
   beam_tracker signal_seen     Caught by case origin_tail_cell10, origin_tail
   [10], the same on cell 10    on cell index 10 (cell 2 of carrier 1), in
   (control draw of release     the same way (walk 4, no beam in slot 0).
   1.3.2)                       Each cell index needs a case of its own, so
                                the other indices of this mutant are
                                caught by no check.
   beam_tracker signal_seen     Caught by case origin_tail_cell11, origin_tail
   [11], the same on cell 11    on cell index 11 (cell 3 of carrier 1), in
   (control draw of release     the same way (walk 4, no beam in slot 0).
   1.3.3)                       Cells 9, 10 and 11 are the only indices
                                with a case.
   beam_tracker beat, bit 1     Caught by case walk_origin_alternate
   inverted in the aligned      (section 12), whose first aligned add then
   add's word count (control    lands in the wrong words: walk 1 slot 24
   draw of release 1.3.3)       reads a mean of 27.5 bins against 20.0 to
                                21.0 (10 errors). The bench runs of the
                                design files make no aligned add.
   lane_phase_b sss_en with     Caught by the lane unit check, which counts
   bc >= 77 stuck at 1          the loads of the SSS word gate in each job
   (control draw)               against 32 (lane unit datasheet, section
                                10.1). The mutant loads it 51 times, adding
                                the edges that end bc = 4j + 2 (j = 0 to
                                18). Those loads are overwritten at the edge
                                that ends bc = 78, before the first SSS
                                subcarrier (k = 56) reads the word at bc =
                                79, so no output changes.
   ===========================  ==============================================

The module proofs of the rd_en and sss_en mutants, which ended without an
answer after about 1,700 s each, are left out of ``make mutant-proofs``
because the unit checks now catch both.

The winning hypothesis below 10 dB SNR (except for the echo cell of the
delay run), report_period above 1, a COMMIT pending while a new packet
starts, and the wrap of the 16-bit counters are not run. Scan and the OCC are outside this bench. Accuracy
of rsrp and noise beyond the 0.5 dB of section 8 is not measured.

6 Equivalence
=============

The synthesized netlist at LANES = 1 is proved equal to the RTL by the
equivalence tool from both resets held for eight ticks, with clk_core,
clk_rx and clk_shift counted. The routed netlist is proved in the same way
with scan_en held at 0 and scan_out taken off both sides. Registers may be
merged or moved, and glitches on clocks and resets are not judged.

One allowance remains: a register that no reset sets may power up as the
proof needs, because the datapath registers have no reset. An x of the RTL
is not let off, so the netlist must agree with every value that it could
take. The RTL must therefore read no array past its end at either lane
count, which the reference of the RTL checks before each proof.

Table 6.1 gives the reads that did so before commit 266efeb.

.. table:: Table 6.1 Reads past the end of an array

   ============  ========================  =====  ==============================
   Module        Arrays                    LANES  Index
   ============  ========================  =====  ==============================
   fft_bf_reg    line_re, line_im          both   read_addr of the last forward
                                                  stage, whose line is one word
   beam_tracker  res_data, res_valid,      1      lane, one bit wide
                 res_last, transfer
   beam_tracker  res_valid                 2      (lane + step) % LANES, as a
                                                  signed integer
   ============  ========================  =====  ==============================

In run synth_r3 the synthesized netlist was proved in 57 s with the
allowance for registers alone. The same proof on the former RTL had no
answer after 11 minutes and was stopped. The routed netlist has not been
proved without the allowance for x, since no layout was run for this RTL.

7 Checks of release 1.1
=======================

Release 1.1 adds three checks of its own, each seen to fail once on a bad
input. Table 7.1 lists them.

.. table:: Table 7.1 Checks of release 1.1

   ===========================  =========================================  ==========================================
   Check                        What it holds                              Seen to fail
   ===========================  =========================================  ==========================================
   ``tb/monitors/run_duty.sh``  each macro's enabled cycles and used        a wrong instance path, a missing macro
                                reads over a bench run, and no read data    line, a run without BENCH PASS (run
                                taken without a read two cycles before      baseline_r1)
   ECO stage                    no router violation, setup at SS and hold   a Vt margin of -30 ps (setup -29.98 ps),
   (``flow/eco.tcl``)           at FF not negative after the ECO            and layout_r27 (setup -11.68 ps)
   Spare cells                  every kind within 35 um of every core       a limit of 5 um (every kind 14.8 to
   (``flow/spare_cells.tcl``)   point outside the macros                    20.7 um away)
   ===========================  =========================================  ==========================================

The duty monitor is a measurement run and is not part of CI. The RTL of
release 1.1 passes the same locked benches as release 1.0: the twelve
top-level runs, every unit check, the race monitor and the four mutant
unit checks, and both equivalence proofs.


8 Checks of release 1.2
=======================

Release 1.2 gates the clock pins of seven register files inside their
wrappers. The locked benches count enables, not edges, so a gate that drops
or adds an edge could pass them: the workload run ends in BENCH PASS with
the write gate of every gated 128x64 wrapper stuck closed in a two-state
simulation. Release 1.2 therefore adds checks on the edges themselves, and
on the clock tree and hold repair. Each was seen to fail once on a bad
input. Table 8.1 lists them.

.. table:: Table 8.1 Checks of release 1.2

   =================================  =========================================  ==========================================
   Check                              What it holds                              Seen to fail
   =================================  =========================================  ==========================================
   ``make unit-wrapper``              both wrapper sizes against ungated twins   a write gate enabled by the read enable
   (``tb/unit/wrapper``)              and a model in both simulators: data in    (data), a read gate tied open (edges);
                                      the cycle after a read and after gated     both copies are run by the check itself
                                      stretches, read during write returns the
                                      old word, one edge per enabled cycle
   ``make macro-edges``               on the workload, an edge at each macro     a 128x64 wrapper with its write gate stuck
   (``tb/monitors/macro_edges.sv``)   clock pin in every cycle with its enable   (6 pins fail), a monitor without one
                                      high, and the edges without an enable      pin's line
   ``make unit-lane-idle``            a job followed by idle frames, and idle    the model one bin off (3 jobs fail), the
   (``tb/unit/lane/run_idle.sh``)     frames between jobs with job_expected      idle frames of the other level of
                                      low and high, against the model, with the  job_expected (section 9.2)
                                      reads of each job frame
   ``make capture-pulses``            capture pulses of the synthesized netlist  a read gate held open (run by the check
   (``tb/unit/wrapper``)              at every macro clock pin, 256 seeds of     itself, which must see it fail)
                                      eight captures
   ``make clock-check``               insertion and skew by sink group, and      release 1.1's layout (SRAM pins 12 ps
   (``scripts/check_clocks.tcl``)     every gated macro pin inside the           ahead of every register at FF), a copy
                                      registers' span at both corners            of it with one SRAM gate on a late leaf
   ``make hold-census``               hold buffers by mode and endpoint class    the placed database (no hold buffer), a
   (``scripts/hold_census.tcl``)                                                 missing or cut-off database
   ``make macro-paths``               read setup at SS and input hold at FF of   a missing SPEF, a DEF without one macro,
   (``scripts/macro_paths.tcl``)      each macro                                 a constraint set without clk_core
   =================================  =========================================  ==========================================

Release 1.2.1 adds the checks of its metal-only clock change (run eco_r1),
listed in Table 8.2. The clock check of Table 8.1 failed on release 1.2
itself (21 passed, 3 failed) and passes on release 1.2.1.

.. table:: Table 8.2 Checks of release 1.2.1

   =================================  =========================================  ==========================================
   Check                              What it holds                              Seen to fail
   =================================  =========================================  ==========================================
   ``make layout-clock-eco``          the changed pins inside the registers'     ``make clock-eco-selftest``: the spare
   (``scripts/clock_eco.py``)         span in four sessions, the slews at each   BUFx2 forced at every pin (six pin
                                      gate's output and clock input and at the   sessions and the whole clock check fail,
                                      macro pin under 317 ps at SS, the other    no database written); run signoff_r12's
                                      gated pins within 1 ps of the release,     change (detours of the gates' outputs)
                                      the whole clock check, hold at FF no       failed the sign-off's slew limit, and
                                      worse, no router violation or rule-check   the stage's detour candidates of the
                                      marker                                     same reach read 327.6 to 338.8 ps
   ``scripts/def_splice.py``          every named net routed in the source and   a net whose pins differ, a net missing
                                      with the same pins in the target           from the routed file
   ``scripts/gds_digest.py``          one digest for GDS files that differ only  a file cut short (bad record length)
                                      in their time stamps
   =================================  =========================================  ==========================================

The capture check runs on the synthesized netlist before scan insertion,
and a random state stands in for a scan load. The lane idle cases run in
one simulator only, as the locked lane check does. The edge monitor's rule
that a pin never enabled in a run fails was not seen to fail.

9 Checks of release 1.3
=======================

9.1 OCC simulation
------------------

Release 1.3 adds the 1.65 GHz grade, with clk_core at 606 ps on the same
netlist, and the OCC of clk_core waits 20 cycles instead of 16. The OCC
testbench (``make occ``) now runs with clk_core at 678 ps and at 606 ps and
takes both waits from the package that the top uses, so that it simulates
the waits of the netlist. Every case runs in Verilator and in the four-state
simulator. Two checks are added, and both were seen to fail:

- wait_longer_than_shift measures each OCC's wait from the clk_func edge
  that drops synchronized scan_en to the edge that opens the window, and
  fails any wait that is not longer than one clk_shift period (10 ns).
- A run fails when either OCC opened fewer measured windows than there were
  scan_en falls, so that the wait check cannot pass without having fired.

Table 9.1 lists the cases. The pulse checks, window_shut_in_shift and the
earlier failing cases are kept unchanged and run at both periods.

.. table:: Table 9.1 OCC simulation cases

   ==================  ========  ================  ========  ================================================
   Case                clk_core  Waits, core, rx   Expected  Failing check seen
   ==================  ========  ================  ========  ================================================
   nominal             both      20, 6 (the top)   pass
   wait_too_low        both      1, 1              fail      pulse count and shift pulse width,
                                                             wait_longer_than_shift on both OCCs
   wait_long           both      36, 6             pass
   window_open         both      20, 6, counter    fail      window_shut_in_shift
                                 runs in shift
   wait_16_678         678 ps    16, 6             pass
   wait_16_606         606 ps    16, 6             fail      wait_longer_than_shift on clk_core (9,696 ps)
   rx_wait_4_678       678 ps    20, 4             fail      wait_longer_than_shift on clk_rx (8,138 ps)
   wait_200_678        678 ps    200, 6            fail      fewer windows than scan_en falls
   ==================  ========  ================  ========  ================================================

Table 9.2 gives the nominal cases' figures from ``make occ``. Verilator and
the four-state simulator agree on every figure. The four-state simulator
counts one scan_en rise fewer in the window check, because its first rise
leaves an unknown value rather than 0.

.. table:: Table 9.2 OCC simulation at both periods

   ===================================  ===================  ===================
   Figure                               clk_core at 678 ps   clk_core at 606 ps
   ===================================  ===================  ===================
   Captures with two good pulses        114 of 114 (both)    114 of 114 (both)
   Narrowest clk_core pulse             339.0 ps             303.0 ps
   clk_core wait to the window          13,560 ps            12,120 ps
   clk_rx wait to the window            12,207 ps            12,207 ps
   clk_core launch after scan_en fall   15,606 to 16,270 ps  13,952 to 14,542 ps
   clk_rx launch after scan_en fall     18,365 to 20,270 ps  18,365 to 20,270 ps
   Failed checks                        0                    0
   ===================================  ===================  ===================

The simulation is at zero delay on the RTL of the OCC. The OCC in the
synthesized or routed netlist is not simulated by this testbench, and
clk_rx runs at its one period only.

9.2 Lane frame
--------------

The lane frame of release 1.3 waits at position 477 for a job in phase A
or set-up, for a job that job_expected announces, and when nothing is left
in the transform (lane unit datasheet, section 9.1). The lane benches
count in frame positions instead of cycles, drive job_expected as the
scheduler does for one burst or hold it low, and check the rule itself.
Every check that the benches made on release 1.2.1 is kept. Table 9.3 lists
the lane checks and the expectations that the wait changed.

.. table:: Table 9.3 Lane checks of release 1.3

   ==============================  ============================================  ============================================
   Check                           What it holds                                 Seen to fail
   ==============================  ============================================  ============================================
   ``run_lane.py``                 seven jobs against the model, job_expected    the model one bin off (7 jobs fail)
   (``make unit-lane``)            high; reads of stage 1 256 and of stages 2
                                   and 3 512 + W in each job's frame, W the
                                   cycles of wait (lane unit datasheet,
                                   Table 10.3); no wait with three jobs in
                                   the lane; the frame at rest at position
                                   477 a frame after the last result
   ``run_idle.sh``                 idle frames between and after jobs,           the other level's idle frames; a lane copy
   (``make unit-lane-idle``)       counted in passes of position 0: 0, 2, 1      whose stage 1 read enable runs on the free
                                   with job_expected low and 0, 0, 1 with it     clock read 498 words against 256 in a
                                   high (1, 2, 1 on release 1.2.1)               frame with 242 cycles of wait
   ``check_ifft.py``               the transform alone against the model with    the model one LSB off (3,072 outputs); a
   (``make unit-lane``)            waits of 0, 0 to 3 and 0 to 135 cycles at     copy that takes stage 2's read address
                                   position 477, every held cycle included       from frame_pos + 3 (512 outputs in each
                                                                                 run with waits)
   ``check_start.py``              the start rule over 401 offers a frame        three lane copies, run by the check
   (``make unit-lane``)            phase apart at N_ID 0 and 333 and both        itself: no wait (L to 863), job_expected
                                   levels; L from an idle lane at most 246       left out (frame passes 477 with a job
                                   and 341, at most 515 with job_expected low;   expected), the three-job term left out
                                   no wait with three jobs in the lane           (1,485 cycles of wait with three jobs)
   ``check_late_path.py``          as in section 5, with job_expected high, in   as in section 5
   (``make unit-lane``)            both simulators
   ==============================  ============================================  ============================================

In ``make unit-lane`` the start check measured L from the offer of 245 to
515 cycles at N_ID 0 and 340 to 515 at N_ID 333 with job_expected low, and
245 to 511 and 340 to 511 with it high. The longest cases are offers just
after the frame has passed position 477, where the job waits for the
frame's next pass or for one frame after the previous start. On release
1.3 the old lane benches ended with 0 passed, 4 failed in the late-path
check (job_expected left unconnected, so the four-state simulation timed
out), 15 passed, 1,009 failed in the transform check (ports missing), and
idle frames of 0, 2, 1 with reads of 239, 512, 512 in the idle check,
because they counted 512 cycles as a frame. Only ``check_late_path.py``
runs in the four-state simulator, and the start and transform checks run
in Verilator alone.

9.3 Equivalence proofs, a listed miss
-------------------------------------

The proofs of the synthesized and the routed netlist against the RTL end
undecided on release 1.3 (exit 2, no relation found for 1,524 registers):
synthesis puts 39 of its clock gates behind the lane's frame gate, and the
checker pairs no gate that another gate clocks. The same flow on release
1.2.1's RTL proves in about a minute, and a synthesis that keeps those 39
registers ungated proves in 26 s but takes the netlist 277 um2 past the
floorplan window. ``make equiv`` and ``make equiv-layout`` stay the real
proofs and fail. ``make equiv-miss`` and ``make equiv-layout-miss``, which
CI runs, rerun them and pass only while the verdict stays undecided; the
verdict test was seen to fail on the proved log of release 1.2.1's RTL.

10 Cases of release 1.3
=======================

The cases of this section are generated by the model like the runs of
section 3, and run beyond the twelve runs of a design file. A case whose
name ends in ``_six`` is generated for clk_core at 606 ps with six enabled
cells on each loaded carrier, the load of one lane at the 1.65 GHz grade.
The others are generated for 678 ps and five cells. Each file names the
command that writes it in its first line.

10.1 Mixed pacing
-----------------

The interface lets each carrier-port arrive at its own pacing. An evenly
paced carrier-port k (one beat every 4.95 ns, 384 beats over 1.9 us) is
READY late and holds its half until L + (n - 1) x 512 + 251 cycles after
READY, where n is its cell count and L the time from READY to its first
job's start. Carrier-port k + 2, sent with its beats at the full rate 3.8 us
after k, takes its first RE about 460 cycles after its first beat and needs
that half.

The cases mixed_pacing (678 ps, five cells) and mixed_pacing_six (606 ps,
six cells) send nine episodes, each an evenly paced carrier-port and then
three at the full rate, 1.9 us apart, on three carriers with every cell
slot of the grade enabled. A burst change 2.25 us after the last
carrier-port closes each episode with a walk, so the status beat of walk e
holds the counts up to episode e. A walk ends a fixed time after the lane
drains, so episodes 1 to 8 start an eighth of the 512-cycle frame apart (22
clk_rx cycles, or 66 clk_core cycles, at 678 ps and 20 clk_rx cycles, or 67
clk_core cycles, at 606 ps), and episode 0 starts from reset at a phase of
its own. Nothing may be dropped.

The timing of the halves is read by a monitor bound into the RE buffer
(scripts/half_margin.sv). For each first RE it prints the cycles since a
half became free, and for a carrier-port dropped for want of a half, how
late the half was freed. L is taken from the first b_done of carrier-port
k, which comes 249 cycles after its job started (lane unit datasheet,
section 9). The monitor was compiled into the bench in Verilator as in
tb/monitors/run.sh and changes no result. Table 10.1 gives the margin of
carrier-port k + 2 in each episode on the RTL of release 1.2.1.

.. table:: Table 10.1 Mixed pacing on the RTL of release 1.2.1, clk_core cycles

   =======  ===================  =======================  ===================
   Episode  mixed_pacing,        mixed_pacing_six,        mixed_pacing,
            678 ps: L, margin    606 ps: L, margin        606 ps: L, margin
   =======  ===================  =======================  ===================
   0        698, -62 (dropped)   495, 8                   505, 510
   1        528, 108             341, 162                 334, 681
   2        461, 175             275, 228                 260, 755
   3        397, 239             720, -217 (dropped)      699, 317
   4        330, 306             652, -149 (dropped)      627, 389
   5        263, 373             587, -84 (dropped)       552, 464
   6        711, -75 (dropped)   520, -17 (dropped)       480, 536
   7        645, -9 (dropped)    450, 53                  404, 611
   8        579, 57              386, 118                 329, 686
   =======  ===================  =======================  ===================

The margin is 636 - L at 678 ps with five cells and 503 - L at 606 ps with
six. Release 1.2.1 therefore drops carrier-port k + 2 in three of the nine
episodes at 678 ps and in four at 606 ps, by up to 75 and 217 cycles. Both
cases end in BENCH FAIL (first error ``walk 0: carrier-ports dropped 1,
expected 0 to 0`` at 678 ps and the same in walk 3 at 606 ps). These two
failures are misses of the released RTL and are kept as they are. The
five-cell case at 606 ps passes with 317 cycles to spare.

10.2 Burst changes
------------------

The cases burst_gap (678 ps, five cells) and burst_gap_six (606 ps, six
cells) send nine episodes in the frame sweep of section 10.1. Each episode
sends three carrier-ports of one burst and four of the next, all at the
full rate and 1.9 us apart, except that the first of the new burst starts
exactly the least time of interface section 3.4 after the last of the old
one: 1,450 clk_rx cycles (2.950 us) at 678 ps and 1,396 (2.840 us) at
606 ps. Nothing may be dropped. Both pass on the RTL of release 1.2.1.

The same monitor gives the margins of Table 10.2, the least over the nine
episodes for the third carrier-port of the new burst, which needs the half
of the first. The drain and the least time were also tried in three
variants of the case that are not kept: the new burst 1.9 us after the old
one, the same episodes without a parity change, and the new burst's first
carrier-port right behind the old one's last (0.78 us start to start).

.. table:: Table 10.2 Burst changes on the RTL of release 1.2.1, clk_core cycles

   ======================================  ==============  ==============
   Episodes                                678 ps, five    606 ps, six
                                           cells           cells
   ======================================  ==============  ==============
   no parity change, 1.9 us                1,545 to 1,990  1,575 to 2,020
   parity change, 1.9 us                   203 to 664      105 to 550
   parity change, least time (burst_gap)   1,557 to 2,002  1,590 to 2,036
   parity change, 0.78 us                  dropped in 9    dropped in 9
                                           of 9            of 9
   ======================================  ==============  ==============

The drain costs about 1,330 cycles at 678 ps and 1,470 at 606 ps here,
within the 1,536 of the interface. At the full rate on both sides the
released RTL keeps a margin even at 1.9 us, and the least time gives back
the whole drain. The variant at 0.78 us, which also breaks the 1.9 us rate,
is the input on which the case was seen to fail (first error ``walk 1:
carrier-ports dropped 1, expected 0 to 0`` at 678 ps).

10.3 Six-cell workload
----------------------

workload_six is the workload run of the 1.65 GHz grade and gives its
figures (section 3.2) and its power. Three carriers have six enabled cells
each. Its paced burst sends twelve carrier-ports at one per 1.9 us, of which
the first, fifth and ninth are evenly paced and the others come at the full
rate, so the burst holds the case of section 10.1 three times at different
frame positions. The burst closes at the least time of interface section
3.4. burst_drops counts against 72 jobs, and profile_cycles divides the
difference of the spans by six rounds.

The spans of profile_cycles are placed differently from those of the
workload run. A walk that ends while the lane is idle ends a fixed time
after a carrier-port rather than at a fixed frame position, so two spans
that each start after such a walk can start at different frame positions,
and their difference then holds part of a frame. In trials with a wait
before each span the figure read 511 or 529 cycles, depending on when the
paced burst closed. The second span therefore follows the first
without a wait, its first beat 10,983 clk_rx cycles of the bench (2.034 ns
each, Table 1.1) later, which is 0.27 clk_core cycles less than 72 frames.

On the RTL of release 1.2.1 at 606 ps the run ends in BENCH FAIL. The third
carrier-port after the first and after the ninth is dropped, as in section
10.1, so burst_drops reads 12, and profile_cycles reads 512. The run is the
cover of the rate statement of the 1.65 GHz grade (finding SG-6), which
holds only when the run passes.

10.4 Design file of the 1.65 GHz grade
--------------------------------------

designs/ssbm_fast.json is the design file of the 1.65 GHz grade. It equals
design.json except for clk_core, whose period_ns and target_ns are 0.606,
and for the run workload_six in place of workload. The other eleven runs
are those of design.json, because none of them depends on the ratio of the
two clocks. Each of the twelve runs of design.json passed at
+period_ns=0.606 on the RTL of release 1.2.1 in Verilator, and the model,
given a period of 606 ps, writes the same stimulus and expected report for
every one of them, line for line below the header. The slot search timing
of the config run, the only rule of the model in clk_core cycles that
clk_rx times feed, keeps its decisions at 606 ps. So no run needs a twin.

Table 10.3 gives the runs of the grade's design file on the RTL of release
1.2.1, from ``signoff run`` with --only lock,design,bench on a configuration
that includes signoff/ssbm_fast.limits.toml and names designs/ssbm_fast.json
(lock and design passed). The twelve runs took 29.5 s together.

.. table:: Table 10.3 Runs of designs/ssbm_fast.json at 606 ps, release 1.2.1

   ============  ===========================================  ==========
   Run           Result                                       Wall time
   ============  ===========================================  ==========
   workload_six  BENCH FAIL, two carrier-ports dropped        2.4 s
                 (section 10.3)
   reset_core    BENCH PASS                                   1.7 s
   reset_rx      BENCH PASS                                   1.2 s
   overflow      BENCH PASS                                   0.6 s
   backpressure  BENCH PASS                                   1.9 s
   config        BENCH PASS                                   2.9 s
   profile_rmw   BENCH PASS                                   5.7 s
   delay         BENCH PASS                                   2.6 s
   levels        BENCH PASS                                   1.7 s
   burst_end     BENCH PASS                                   0.9 s
   slots         BENCH PASS                                   6.9 s
   even_pacing   BENCH PASS                                   0.9 s
   ============  ===========================================  ==========

The bench accepts either order of each race at both periods. The race
monitor counts the races of its own case at 678 ps and at 606 ps (section
10.6).

10.5 Extra cases check
----------------------

``make cases-extra`` (scripts/run_cases.py) runs the cases that the design
files leave out, each at the periods of Tables 10.4, 11.1, 12.1 and 13.1,
and origin_tail_cell9 to origin_tail_cell11 at both, 42 case and period
pairs and so 84 runs. It builds the bench once in Verilator as
tb/monitors/run.sh does, under build/cases_extra, and runs each case both
there and in the four-state simulator through the simulator hook, four runs
at a time with one thread each. The check passes only if every run exits
with status 0 and prints BENCH PASS with no BENCH FAIL or error line, except
the runs of listed misses (section 11.2, none at present). A run of
reset_read must also print the count of its reset monitor (section 13),
with at least one core reset on an SSS read issue. A missing case file, a failed
build, a missing log, a crash or a run without a verdict after 300 s fails
it, and a run past its time-out is ended with its whole process group. The
option --margins binds the half monitor of section 10.1 and adds each run's
least margin, and --source takes the design file and RTL of another tree.
The check is one of the project's checks of ``make signoff`` and runs in the
continuous integration after the race monitor.

.. table:: Table 10.4 Cases of make cases-extra

   ================  ======  ===================================  =======  ================
   Case              Period  Cover                                Finding  Release 1.2.1
   ================  ======  ===================================  =======  ================
   mixed_pacing      678 ps  mixed pacing, five cells             SG-1     fails, listed
                                                                           miss
   mixed_pacing      606 ps  mixed pacing, five cells             SG-1     passes, 317
                                                                           cycles
   mixed_pacing_six  606 ps  mixed pacing, six cells              SG-1     fails, listed
                                                                           miss
   burst_gap         678 ps  burst change at 2.95 us, five cells  SG-2     passes
   burst_gap         606 ps  burst change at 2.95 us, five cells  SG-2     passes
   burst_gap_six     606 ps  burst change at 2.84 us, six cells   SG-2     passes
   workload          606 ps  five-cell workload at the faster     none     passes
                             clock
   ================  ======  ===================================  =======  ================

The check was seen to fail on each of the following inputs.

- The RTL of release 1.2.1: ``cases-extra: 10 passed, 4 failed``, the two
  listed misses of section 10.1 in both simulators, with the same first
  error in each.
- A case name without files: ``case files missing``.
- A time-out of 0.5 s: ``no verdict after 0.5 s`` for both runs.
- A hook path that does not exist: ``no log``, exit status 1.
- A hook that ends in a segmentation fault: ``exit status -11``.

The whole check took 41 s on the RTL of release 1.2.1 with the build, 22 s
of it for the build.

10.6 Race case
--------------

tests/race/profile_rmw is profile_rmw with a later first racer in both
racing walks. ``python3 model/gen_cases.py race_profile_rmw`` writes it, and
each file names that command in its first line. The first racer of walk 4
and of walk 6 starts 1,335 clk_rx cycles after the carrier-port that opens
the walk instead of 934, since each walk starts after the marking pass of
its boundary and the slot search (backend unit datasheet, section 4.6). Every other item of the stimulus, the waveforms
and the expected report equal those of profile_rmw, and the model given
606 ps writes the same files below the header. The case lies outside
tests/cases, so the sign-off bench does not run it.

On release 1.3 a job starts four cycles after its set-up when the frame
waits at position 477 (lane unit datasheet, section 9.2), instead of at the
next frame. The results then keep to their carrier-ports rather than to the
512-cycle frame. In profile_rmw at 678 ps the add of slot 71 now begins 332
cycles before the walk locks that slot, and an add lasts only 154 cycles
from word 0 to word 7. The closest result lookup of walk 4 falls one cycle
after a reply's four-cycle beam-table read. These figures come from a probe
bound to the accumulator and the tracker in one simulation, which is not
part of any check.

The lead was chosen by a sweep from 1,290 to 1,350 clk_rx cycles in steps
of one on the RTL of release 1.3.1, with the same lead in both walks and the
race monitor at both periods. The sweep is not part of the check. Walk 4 has
an add across the lock at both periods for every lead from 1,316 to 1,350.
Walk 6 has a lookup in a reply at both periods for nine leads only (1,320,
1,322, 1,330, 1,335, 1,336, 1,340, 1,341, 1,344 and 1,345), because a
reply's read lasts four of the 174 cycles between replies. A change of the
RTL that moves results by a few cycles can therefore lose the race again,
and the step then fails, as it did at the former lead of 1,318 once the slot
search returned to its full length.

Table 10.5 gives the counts that the monitors print for both cases on the
RTL of release 1.3 (commit ec7942f), and for the race case at the lead of
1,335 on the RTL of release 1.3.1. The slot is the last one counted in the
walk.

.. table:: Table 10.5 Race counts on releases 1.3 and 1.3.1

   ===========  ======  ==================  ==================  ======================  ==========
   Case         Period  Walk 4 adds across  Walk 6 lookups in   Other walks             Verdict
                        the lock (slot)     a reply (slot)
   ===========  ======  ==================  ==================  ======================  ==========
   race case    678 ps  1 (71)              3 (111)             walk 4, 1 lookup (27)   RACE PASS
   race case    606 ps  1 (81)              2 (50)              walk 4, 4 lookups       RACE PASS
                                                                (113)
   profile_rmw  678 ps  0                   0                   none                    RACE FAIL
   profile_rmw  606 ps  0                   0                   walk 4, 1 lookup (83);  RACE FAIL
                                                                walk 6, 1 add (36)
   race case,   678 ps  1 (71)              2 (66)              walk 4, 1 lookup (81)   RACE PASS
   1.3.1
   race case,   606 ps  1 (59)              1 (57)              none                    RACE PASS
   1.3.1
   ===========  ======  ==================  ==================  ======================  ==========

profile_rmw stays unchanged among the runs of both design files, where it
passes the bench at both periods. It no longer races on release 1.3, so its
walks 4 and 6 no longer hold the add across the lock and the lookup in a
reply, and it is kept as a listed miss. ``make race-monitor-released``
passes only while the locked case passes the bench and the monitors fail
with a missing race and no other error. A case that races again fails it.

Table 10.6 gives the steps. Both run in the continuous integration and in
the sign-off steps, one after the other.

.. table:: Table 10.6 Race monitor steps

   =====================  ===========  ======  ========================  ======================================
   Step                   Case         Period  Script                    Passes when
   =====================  ===========  ======  ========================  ======================================
   race-monitor           tests/race   678 ps  tb/monitors/run.sh        BENCH PASS, RACE PASS, no error
   race-monitor           tests/race   606 ps  scripts/race_monitor.sh   the same, and the run took the period
   race-monitor-released  tests/cases  678 ps  scripts/race_miss.sh,     BENCH PASS, a failed run, a missing
                                               through                   race in walk 4 or 6, no other error
                                               tb/monitors/run.sh
   =====================  ===========  ======  ========================  ======================================

From an empty build folder race-monitor took 46 s and race-monitor-released
41 s. Each simulation takes about 5.6 s, and the rest is the Verilator
build, which the two runs of race-monitor share. The steps were seen to
fail on each of the following inputs.

- scripts/race_monitor.sh at 606 ps on profile_rmw: ``no line matching
  '^RACE PASS'``.
- scripts/race_monitor.sh on a folder without the case: ``no profile_rmw``.
- scripts/race_miss.sh on the race case: ``the monitors passed``.
- scripts/race_miss.sh on a folder without the case: ``no BENCH PASS``.

The race case ran in Verilator only, not in the four-state simulator. The
held-owner mutant of section 5.1 was caught by walk 6 of profile_rmw. The
mutant draw was not rerun on release 1.3, and the race case was not run
with that mutant applied.

11 Cases of release 1.3.1
=========================

Release 1.3.1 mends faults of release 1.3's RTL (commit 9a98682, whose rtl/
is that of commit ab24be0). Each fault has a case, generated by the model
like those of section 10 (``python3 model/gen_cases.py NAME``, named in the
first line of each file) and committed while it still failed on release
1.3's RTL, before its mend. ``make cases-extra`` runs them with the cases
of Table 10.4 in both simulators (section 10.5). For parser_word the check
also binds scripts/parser_word_monitor.sv into the ingress parser, turned on
by +parser_word_check, which reports an error whenever the parser's word
register changes at a clk_core edge that fifo_rd_en did not precede.

11.1 Results
------------

Table 11.1 gives the cases, the rule that each checks and its results on
release 1.3's RTL and on commit ce95bdd. The results on release 1.3 come
from runs of scripts/run_cases.py with --source on release 1.3's design
file and rtl/, with the case files of commit ce95bdd. Both simulators gave
the same verdict and error count in every run.

.. table:: Table 11.1 Cases of release 1.3.1

   =================  ===========  ==============================  ====================================  ====================
   Case               Periods      Rule checked                    Release 1.3                           Commit ce95bdd
   =================  ===========  ==============================  ====================================  ====================
   level_range        678, 606 ps  bins past 2^32 units keep 26    fails in walks 1 to 3, bins           passes
                                   significant bits (interface     saturated at 2^32 - 1 (walk 1: 8
                                   specification, section 5.2)     bins counted, 5 expected), 3 errors
   origin_image       678, 606 ps  a path past the span is taken   fails, 7 errors: walk 3 slot 0        passes
                                   128 bins after its image        empty, then no beam in walks 4 to 9
                                   (interface specification,       (origin moved to the image)
                                   section 5.5)
   origin_tail        678, 606 ps  a cell with paths only in the   fails, 8 errors, first ``walk 4: no   passes
                                   noise bins moves its origin     beam in slot 0``
                                   64 bins later (interface
                                   specification, section 5.5)
   confirm_zero       678, 606 ps  confirm_count 0 acts as 1       fails, 517 errors: the walks list     passes
                                   (interface specification,       128 slots of beams never seen
                                   section 4.2)
   parser_word        678, 606 ps  a FIFO word is read only after  bench passes, word check fails        passes, no word
                                   its pointer has crossed         (3,089 loads with fifo_rd_en low in   load without
                                   (ingress unit datasheet,        29,834 core cycles at 678 ps, 3,090   fifo_rd_en
                                   section 3.2)                    in 32,114 at 606 ps)
   held_walk_origin   678, 606 ps  a cell whose origin moved at    fails, 1 error: walk 2 slot 3 gives   passes
                                   the boundary adds nothing to    8 bins, mean 23.9 and spread 16.0
                                   the held walk (interface        bins, two origins in one profile
                                   specification, section 6.1)
   short_bursts       678, 606 ps  nothing dropped at the least    fails, 19 and 22 errors, drops from   fails, 17 and 21
                                   start-to-start time of a        walk 4 and walk 6, 4 and 2 dropped    errors, drops from
                                   burst change, 2.95 us           by walk 12 (see section 11.2 for      walk 4 and walk 5
                                   (interface specification,       the regenerated case)                 (see section 11.2)
                                   section 3.4)
   short_bursts_fast  606 ps       the same at 2.84 us             fails, 20 errors, drops from walk 5,  fails, 18 errors,
                                                                   3 dropped by walk 13                  drops from walk 4
   config_first_beat  678, 606 ps  a carrier-port's results are    fails, 11 errors at 678 ps (CP2's     passes
                                   judged by the det_threshold of  beam in slot 0 in walks 1 to 11) and
                                   its first beat (interface       4 at 606 ps (slot 0 empty in walk 8,
                                   specification, section 4.1)     no beam in walks 9 to 11)
   reassign_state     678, 606 ps  a holder not confirmed at a     fails, 70 errors: walk 2 has no beam  passes
                                   boundary loses its slot only    in the 63 slots of beams not seen
                                   once the walk has read it       in the last burst
                                   (interface specification,
                                   section 5.4)
   reassign_hold      678, 606 ps  a holder keeps its slot and     fails, 55 and 56 errors: walk 2 has   passes
                                   its add through a held walk     no beam in slot 0 and slots 13 to 40
                                   (interface specification,       empty
                                   sections 5.4 and 6.1)
   =================  ===========  ==============================  ====================================  ====================

Where two figures are given, the first is for 678 ps and the second for
606 ps.

Case origin_tail_cell9 is origin_tail on cell index 9 (cell 1 of carrier
1), with 0.5 us more before each later carrier-port so that no result meets
the slot search. It was added after the mends to catch a mutant that
removes that cell's origin step (section 5.1), and passes at both periods
in both simulators. Case origin_tail_cell10 does the same on cell index 10
(cell 2 of carrier 1), for the same mutant on that cell, which release
1.3.2's draw made. With both, ``make cases-extra`` runs 32 case and period
pairs.

11.2 Short bursts
-----------------

short_bursts and short_bursts_fast send 30 bursts of one carrier-port each,
at the least start-to-start time of a burst change. As first committed,
their expected reports had a boundary at the first burst end after the
slot search of about 10,600 cycles (13 and 14 walks), and they ran as
listed misses in scripts/run_cases.py until the search was shortened. The
search now reads only the beams with a run count and the next walk waits
for its reads alone (interface specification, section 5.4), so every
burst end is a boundary and the model, which now gives the search's reads
about 1,300 cycles, expects 32 walks and no drop. ``python3
model/gen_cases.py short_bursts`` (and short_bursts_fast) wrote the case
files again; the stimulus is unchanged apart from the walk count in its
header. Because each burst has its own walk at both periods, the case made
at 678 ps also holds at 606 ps.

Table 11.2 gives the regenerated cases on the RTL of the two releases
before, from runs of scripts/run_cases.py with --source on a checkout of
each, in both simulators with the same verdicts and counts, and on the RTL
of this release. The bench stops counting after the first few errors.

.. table:: Table 11.2 The regenerated short-burst cases

   =================  ======  ==============================  ==============================  ===========
   Case               Period  Release 1.3 (9a98682)           Release 1.3.1 (886752d)         This release
   =================  ======  ==============================  ==============================  ===========
   short_bursts       678 ps  fails, 11 errors, first drop    fails, 10 errors, first drop    passes
                              in walk 4                       in walk 4
   short_bursts       606 ps  fails, 11 errors, first drop    fails, 10 errors, first drop    passes
                              in walk 6                       in walk 5
   short_bursts_fast  606 ps  fails, 11 errors, first drop    fails, 11 errors, first drop    passes
                              in walk 5                       in walk 4
   =================  ======  ==============================  ==============================  ===========

scripts/run_cases.py keeps its rule for listed misses with an empty list.
A run of a listed miss passes only when it exits with status 0 and ends in
BENCH FAIL with at least one ``carrier-ports dropped`` error, and when every
error is of a kind that follows from a drop: carrier-ports dropped or
received, profiles computed, the count balance, a beam not expected, or no
beam in a slot. A passing run, which asks for the case to be taken off the
list, a failure without a drop and an error of another kind each fail the
check, and the listing was seen to fail on each of these three inputs.

A burst end during the slot search no longer waits for it, however long
the search is (section 12).

11.3 Back-end unit checks
-------------------------

The five back-end unit benches (backend unit datasheet, section 7) expect
the bin word of interface section 5.2. ``make unit-backend`` runs them in
CI and in the sign-off steps, and passes only when tb/unit/backend/run.sh
exits with status 0 and ends with a count of passes and no failure. On
release 1.3.3's RTL they pass with 715 returns (tb_profile_pairs), 3,576
accesses (tb_beam_pairs), 15,360 bins (tb_bin_scaler), 480 beats over 4
walks (tb_report) and the slot bench's 148,987 cycles. ``make unit-bins``
adds tb_profile_format (section 5), which runs access pairs at distances 5
and 6 and checks the grant spacing, neither of which the back-end benches
do. The bin scaler mutant of Table 5.2 runs with the other mutant checks in
``make mutant-tests``.


12 Cases of release 1.3.3
=========================

Release 1.3.3 mends two faults of release 1.3.2 (commit 94ecea3). Each has
cases generated by the model, committed while they still failed on release
1.3.2's RTL and before the mend. ``make cases-extra`` runs them with the
cases of sections 10 and 11.

- walk_origin_steady and walk_origin_alternate send 12 bursts that each
  open with beam X (carrier 1, slot 24 behind 24 filler beams of carrier
  0), so X's result of the new period reaches the tracker while the walk of
  the old one has not yet read slot 24. X's path stays at 12.0 bins in the
  first and alternates between 10.5 and 20.5 bins in the second, and its
  cell's origin moves at most boundaries. Every report of X must hold an
  add, aligned to the report's origin (interface specification, section
  6.1). The second case keeps its paths within 10 bins of each other, since
  a path more than 8 bins before the origin lies outside the window. A
  noise burst and a wait follow the first burst, because the model follows
  the slot search's pace only from a wait for a walk.
- search_displace lets 128 carrier-0 beams take every slot, then sends the
  same 128 (ten of them 2 to 20 dB weaker, so that each weakest holder is
  unique) and ten carrier-1 beams 6 dB stronger, whose boundary starts a
  search with ten displacements. A burst of the two carrier-1 carrier-ports
  ends during that search, and six noise carrier-ports follow at 1.9 us.
  Nothing may be dropped (interface specification, sections 5.4 and 6.1).
  The burst that ends during the search refreshes every displacing beam at
  the same level, so that the outcome does not depend on where the search
  stands when that burst is applied, which the model cannot place.

Table 12.1 gives the results on release 1.3.2's RTL, from runs of
scripts/run_cases.py with --source on a checkout of commit 94ecea3, and on
the RTL of this release. Both simulators gave the same verdicts and counts.

.. table:: Table 12.1 Cases of release 1.3.3

   =====================  ===========  ===========================================  ============
   Case                   Periods      Release 1.3.2 (94ecea3)                      This release
   =====================  ===========  ===========================================  ============
   walk_origin_steady     678, 606 ps  fails, 1 error: walk 5 slot 24 empty         passes
   walk_origin_alternate  678, 606 ps  fails, 5 errors: slot 24 empty in walks 2,   passes
                                       4, 6, 8 and 10
   search_displace        678, 606 ps  fails, 14 errors: 2 carrier-ports dropped    passes
                                       in walk 2, then the slots of the burst
                                       that ended during the search
   =====================  ===========  ===========================================  ============

In walk_origin_steady and walk_origin_alternate the aligned adds have
shifts of -10, -1, 1 and 10 bins, and in held_walk_origin one of 32 bins. A
monitor bound into the bench for these runs, outside the repository,
compared every word of each aligned add with the lane's bins moved by the
shift and found no difference.

After a wait for a walk the model bounds the end of the slot search that
follows from the walk's status beat: the bench goes on one clk_rx cycle
after it, the status beat comes at least 2 cycles after walk_done, and a
burst end reaches the tracker at least 950 ns after its carrier-port
starts. A probe bound into the bench outside the repository measured 293
waits of the cases at both periods, and none came nearer the bound than 53
cycles. With it the model writes workload and workload_six byte for byte as
committed, and held_walk_origin with one added racing alternative in walk 2
(slot 3), which gives the same fields. It cannot decide slots: after its
second wait the search's bound allows 7,557 cycles, two weakest-holder
searches of up to 2,500 cycles among them, where the RTL's search took
4,061 cycles, and a burst end falls 3,348 cycles before the bound. The RTL takes it as a boundary, and the
committed file passes. The model's earliest search end after a wait is
not a sound bound (searches after a core reset or under a random rpt_tready
end up to 4,400 cycles earlier), but no case puts a burst end there.



13 Cases of release 1.3.5
=========================

Phase B of the lane registers its read issues (dmrs_issue, sss_issue) a
cycle ahead of the read requests that they set. A core reset in the cycle
after an issue must cancel that read, because a word that returns after
the reset is left in the SSS queue ahead of the next job's words. With the
reset of sss_issue removed (scripts/mutants/sss_issue_reset.patch) every
run of the bench passed. reset_core and reset_rx reset the core while the
lane is idle, and at power-up the flag is 0 in the two-state simulator and
unknown in the four-state one, where the RTL reads an unknown flag as not
set. The power-up side of the fault is therefore shown only through a
reset in mid-feed.

reset_read configures cells (0, 0) and (1, 2) as reset_core does. After a
measured burst it repeats ten times a carrier-port of cell (0, 0), a lead
of clk_rx cycles, a core reset of 10 clk_rx cycles, the configuration from
the first cycle after it and two measured bursts, the second of which
reports both beams. The lane issues an SSS read every four clk_core cycles
for bc 64 to 188 of the cell's feed. Leads 231 to 234 reach bc 120 to 129
at 678 ps, in steps of exactly three clk_core cycles, so one of the four
lands on an issue cycle whatever the phase. Leads 205 to 210 reach bc 114
to 132 at 606 ps, in steps of about 3.36 cycles, and six of them are needed
for the same. The other group lands elsewhere in the feed at each period.
The monitor scripts/reset_issue_monitor.sv, bound into lane_phase_b, counts
on the first cycle of each core reset the resets during the feed and those
with sss_issue or dmrs_issue set, and ``make cases-extra`` fails a run of
reset_read without a count or without a reset on an SSS issue. A change of
the lane's timing by about 50 clk_core cycles or more can move the groups
out of the SSS window, and the case then fails in this way.

Table 13.1 gives the results of scripts/run_cases.py on the RTL of this
release and on a copy with the mutant.

.. table:: Table 13.1 Cases of release 1.3.5

   ==========  ======  =====================================  ==========================================
   Case        Period  This release                           Mutant sss_issue_reset
   ==========  ======  =====================================  ==========================================
   reset_read  678 ps  passes, 10 resets during the feed, 1   fails, walk 20: no beam in slot 0 (cell
                       on an SSS issue and 2 on a DMRS        (0, 0)), 2 errors, four-state; queue
                       issue, in both simulators              assertion of lane_phase_b in both
   reset_read  606 ps  passes, 10 resets during the feed, 1   fails, walk 6: no beam in slot 0 (cell
                       (two-state) or 2 (four-state) on an    (0, 0)), 6 errors, four-state; queue
                       SSS issue and 3 on a DMRS issue        assertion of lane_phase_b in both
   ==========  ======  =====================================  ==========================================

With the mutant the returning word fills the SSS queue beyond its two
entries, which the queue assertion of lane_phase_b reports. Verilator stops
at that assertion, and the four-state simulator goes on to the report, in
which cell (0, 0) has no beam after the reset. ``make mutant-tests`` runs
the mutant on reset_read at 678 ps and passes only when the four-state
run's report fails in this way. The count check was seen to fail on a
version of the case with leads 100 to 103, whose four resets all fall
before the feed (``no core reset met an SSS read issue (4 resets, 0 while
feeding)`` in both simulators).

The two simulators place the third reset at 606 ps one clk_core cycle
apart (bc 122 and 121), so their SSS counts differ. Resets on a DMRS issue
are counted, but no mutant of that flag was run.
