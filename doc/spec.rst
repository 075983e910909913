.. ============================================================================
.. spec.rst : design specification of the measurement engine
.. ============================================================================

==================================
Dalhart-SSBM design specification
==================================

.. sectnum::
   :depth: 2

Design
======

Dalhart-SSBM measures NR FR2 SS/PBCH blocks for a drive-test scanner. It
takes the front end's sample stream on clk_rx, transforms the SSS symbol and
both PBCH symbols of every carrier-port, estimates the channel of each
configured cell on every antenna port, tracks the beams that it finds, and
reports SS-RSRP, mean delay and RMS delay spread of up to 128 beams on a
64-bit AXI4-Stream. It is one flat ASAP7 block named ``ssbm`` with 18 SRAM
macros, sized by the parameter ``LANES`` (planned 2). The ports, configuration
words, report fields and reset behaviour are given in the interface
specification, which this document does not repeat.

The block is made in two speed grades of clk_core at the SS corner (0.63 V,
100 C), the specification's 1.475 GHz grade and a 1.65 GHz grade. Both come
from one netlist and one layout, which is closed at 606 ps, and the chip
selects the grade by the frequency of its PLL. The grades differ only in
the clk_core period and in what follows from it. clk_rx, clk_shift, the
corners, the ports, the modes and the clock names are the same at both.
Each grade is signed off separately, against the limits and with the design
file, workload and mode constraints that Table 1.1 gives.

.. table:: Table 1.1 Speed grades

   ==============================  ===============================  =================================
   Item                            1.475 GHz grade                  1.65 GHz grade
   ==============================  ===============================  =================================
   clk_core period                 678 ps                           606 ps
   clk_core cycles a carrier-port  2,802                            3,135
   Cells a carrier-port, one lane  5                                6
   Limits                          ``signoff/ssbm.limits.toml``     ``signoff/ssbm_fast.limits.toml``
   Sign-off configuration          ``signoff/ssbm.toml``            ``signoff/ssbm_fast.toml``
   Design file                     ``design.json``                  ``designs/ssbm_fast.json``
   Workload run                    workload                         workload_six
   Mode constraints                ``sdc/ssbm_func.sdc``,           ``sdc/ssbm_fast_func.sdc``,
                                   ``sdc/ssbm_shift.sdc``,          ``sdc/ssbm_fast_shift.sdc``,
                                   ``sdc/ssbm_capture.sdc``         ``sdc/ssbm_fast_capture.sdc``
   ==============================  ===============================  =================================

Each mode file of a grade sets the clk_core period and sources the mode's
shared constraints (``sdc/ssbm_func.tcl``, ``sdc/ssbm_shift.tcl`` or
``sdc/ssbm_capture.tcl``), which read the clocks, the port budgets and the
crossings from ``sdc/ssbm_clocks.tcl``, ``sdc/ssbm_ports.tcl`` and
``sdc/ssbm_crossings.tcl``. Synthesis and the layout are constrained at
606 ps by ``sdc/ssbm_flow.sdc``.

Data flow
=========

Data flows west to east through the units of Table 2.1. Every unit boundary
is registered on the sending side.

.. table:: Table 2.1 Units

   ====================  ==============  ======  ===============================================
   Unit                  Module          Clock   Function
   ====================  ==============  ======  ===============================================
   Ingress               rx_ingress      clk_rx  input registers, acceptance, rx counters
   Sample FIFO           cdc_fifo        both    16 beats x 80 bits, Gray pointers
   Parser                ingress_parser  core    symbol framing, drops, configuration words
   Configuration         config_regs     core    shadow and active registers
   Forward transform     fft256          core    256-point radix-2^2 SDF, block scaling
   RE buffer             re_buffer       core    two halves of three symbols
   Lane scheduler        lane_sched      core    cell jobs to lanes, half release, burst ends
   Measurement lane      lane            core    hypotheses, delay, LS, interpolation,
                                                 512-point inverse transform, power, noise
   Beam tracker          beam_tracker    core    beam table, confirmation, slots, origins
   Profile accumulator   profile_accum   core    read-add-write of 64-bin profiles
   Report                report          core    moments, divide, square root, stream
   ====================  ==============  ======  ===============================================

A job is one cell on one carrier-port. The scheduler issues a job for every
enabled cell of the carrier once the carrier-port's three symbols are in the
RE buffer. A lane scores the eight PBCH-DMRS hypotheses, forms the channel
estimate, transforms it into a 512-bin delay profile and sends 64 bins with
RSRP and noise to the tracker, which updates the beam and adds the bins into
the beam's profile slot. At each report boundary the report unit walks the
slots.

Rates
=====

A carrier-port is 384 beats and arrives at most once every 1.9 us, which is
2,802 clk_core cycles at 678 ps and 3,135 at 606 ps. The FIFO's read side
takes one beat every second core cycle at most, 737 Mbeat/s at 678 ps and
825 Mbeat/s at 606 ps against 491.52 Mbeat/s written, and the forward
transform takes a sample in every cycle, so the FIFO drains faster than it
fills.

The lane's rate is set by its frame (Measurement lane, section 9). A busy
lane starts a job at position 478 of every 512-cycle frame, exactly 512
cycles after the one before. The scheduler's issue, phase A and the set-up
of the next job run during the current job's frame and add nothing to that
spacing. The cells of a carrier-port on one lane therefore take 512 cycles
each. Table 3.1 gives the lane time of a carrier-port at the full rate.

.. table:: Table 3.1 Lane time of a carrier-port at the full rate

   =========  ========  ====================  ===============  ==========  =====
   Grade      clk_core  Cycles a              Cells, one lane  Lane time   Spare
                        carrier-port
   =========  ========  ====================  ===============  ==========  =====
   1.475 GHz  678 ps    2,802                 5                2,560       242
   1.65 GHz   606 ps    3,135                 6                3,072       63
   =========  ========  ====================  ===============  ==========  =====

Eight cells of a carrier-port on two lanes need 4 x 512 = 2,048 cycles,
inside both grades.

The spare cycles absorb the start latency L of a carrier-port whose beats
come late. The RE buffer half that it holds must be free by the first RE
of the next-but-one carrier-port, which leaves a margin of 636 - L cycles
at 678 ps with five cells and 503 - L at 606 ps with six (Measurement lane,
section 9.4). L is 248 cycles in every mixed-pacing run, a margin of 388
and 255 cycles. A burst change costs 1,536 cycles of lane time, more than
either grade's spare, and the stream gives it back as a longer
start-to-start time (interface specification, section 3.4).

Clocks, modes and resets
========================

Clocks
------

Each functional clock passes through its own on-chip clock controller at the
root of its tree. Table 4.1 gives the clocks. Each is created on its port
under the port's name in every mode and keeps the name through the OCC.
clk_core runs at the period of the grade (Table 1.1), and the other rows
hold at both grades.

.. table:: Table 4.1 Clocks

   =========  ==========  ===========  ==============  ====================================
   Clock      Source      Period       Setup, hold     Reaches
   =========  ==========  ===========  ==============  ====================================
   clk_core   chip PLL    678, 606 ps  20 ps, 8 ps     every unit but the ingress
   clk_rx     front end   2034.5 ps    60 ps, 8 ps     ingress, FIFO write side
   clk_shift  tester      10 ns        300 ps, 8 ps    both trees, in shift mode only
   =========  ==========  ===========  ==============  ====================================

On-chip clock controller
------------------------

The OCC (module occ) holds a functional-clock gate, a shift-clock gate and an
OR2 that merges them, all kit cells kept through synthesis. The shift gate
is enabled by test_mode and scan_en. The functional gate is enabled by
test_mode low, or by the pulse window. A three-flop synchronizer of scan_en
runs on the ungated functional clock. When it has seen scan_en low for
WAIT_CYCLES cycles, the window opens for exactly two functional cycles
(launch and capture) and then stays closed until scan_en has been high
again. WAIT_CYCLES must last longer than one clk_shift period at every
period of its clock. It is 20 for clk_core (13.6 ns at 678 ps, 12.1 ns at
606 ps) and 6 for clk_rx (12.2 ns). Both gates latch their enables in the low
phase of their own clock, and the wait ensures that the shift gate has closed
and scan_en has settled at every scan flop before the launch pulse, so
neither switch makes a runt pulse. The OCC's own flops are not scanned.

Modes
-----

Table 4.2 gives the three sign-off modes. They share one layout and one set
of trees. The flow itself times one constraint set with test_mode and scan_en
free, because the timer passes no clock edge through a gate whose enable is
held at 1.

.. table:: Table 4.2 Modes

   =======  =========  =========  ==============================  ================================
   Mode     test_mode  scan_en    Clocks at the registers         Constraint notes
   =======  =========  =========  ==============================  ================================
   func     0          0          clk_core, clk_rx                crossings bounded by max delay
   shift    1          free       clk_shift                       window held closed by case
                                                                  analysis on its flop
   capture  1          0          clk_core, clk_rx in the window  launch to capture at the
                                                                  functional periods
   =======  =========  =========  ==============================  ================================

The shift mode's case analysis on the window flops is checked in the OCC
simulation by the assertion window_shut_in_shift, which requires the window
to be shut in every cycle that follows one with synchronized scan_en high.

Resets
------

rst_core_n and rst_rx_n are asynchronous at the port. Each goes through a
two-flop reset synchronizer (DFFASRHQNx1, not scanned) that asserts at once
and releases on its own clock. The FIFO and the parser are reset by either
port through two more synchronizers, one per clock. The rx side releases on
the second clk_rx edge after the raw reset, at least one clk_rx period
(2.03 ns) later, and the core side within two clk_core periods (1.36 ns at
678 ps, 1.21 ns at 606 ps), so the write side always leaves reset after the
read side. Functional registers take the synchronized reset synchronously,
because ASAP7 scan flops have no reset pin. In test mode the synchronizers
are bypassed and the tester drives reset directly. What each reset does alone
is given in the interface specification, section 7.

Counts of cycles
----------------

The 1.65 GHz grade runs clk_core at 606 ps on the same netlist as the
1.475 GHz grade (678 ps). clk_rx and clk_shift are the same at both grades.
Table 4.3 lists every count in the RTL that stands for a time, with that time
at both clk_core periods. Counts of samples, beats, jobs, bursts and
detections (the lane's 512-cycle frame, the FIFO depth, the report period,
the confirmation count) are not times and are left out. The snapshot
handshake waits for its own acknowledge, so it holds no count.

.. table:: Table 4.3 Counts that stand for time

   ================================  ==============  ================  ================  ========================================  =========
   Count                             Cycles          At 678 ps         At 606 ps         Requirement                               At 606 ps
   ================================  ==============  ================  ================  ========================================  =========
   OCC wait, clk_core                20 clk_core     13.56 ns          12.12 ns          longer than one clk_shift period (10 ns)  met
   OCC wait, clk_rx                  6 clk_rx        12.21 ns          12.21 ns          longer than one clk_shift period          met
   OCC re-arm, clk_core              3 + 1 clk_core  2.71 ns           2.42 ns           shorter than one clk_shift period         met
   OCC re-arm, clk_rx                3 + 1 clk_rx    8.14 ns           8.14 ns           shorter than one clk_shift period         met
   Reset release, core side          2 clk_core      at most 1.36 ns   at most 1.21 ns   before the rx side of the FIFO            met
   Reset release, rx side            2 clk_rx        at least 2.03 ns  at least 2.03 ns  after the core side of the FIFO           met
   FIFO read pacing, a beat          2 clk_core      1.36 ns           1.21 ns           below one clk_rx period (2.03 ns)         met
   Settling, two-flop synchronizers  1 clk_core      678 ps            606 ps            none stated                               not rated
   Settling, scan_en synchronizer    2 clk_core      1.36 ns           1.21 ns           none stated                               not rated
   ================================  ==============  ================  ================  ========================================  =========

The OCC wait of clk_core was 16 cycles before the 1.65 GHz grade, 10.85 ns
at 678 ps but 9.70 ns at 606 ps, which fails its requirement. It is 20 cycles
at both grades, inside the OCC's five-bit counter. No other count changes.
The synchronizers into clk_core (FIFO write pointer, snapshot acknowledge,
scan_en of the core OCC) leave a metastable first flop 10.6% less time to
settle at 606 ps. No MTBF target is specified for them, so the table gives
the figure without a verdict.

Crossings
=========

Table 5.1 lists every crossing. Each is bounded in the constraints by a
maximum delay that ignores clock latency, with the hold check of the same
path removed, and each exception carries its written reason. The bound is one
clk_core period of the grade (678 ps or 606 ps), which keeps the bit skew of
a Gray pointer within one read clock. scan_en into each OCC is bounded
instead by its 4 ns port budget plus one period of that OCC's clock: 4,678 ps
or 4,606 ps into the core OCC and 6,035 ps into the rx OCC. Each grade's
constraints take these bounds from its own period. There are no clock
groups.

.. table:: Table 5.1 Crossings

   ===========================  ============  ======================================
   Crossing                     Direction     Scheme
   ===========================  ============  ======================================
   FIFO write pointer           rx to core    Gray code, two-flop synchronizer
   FIFO read pointer            core to rx    Gray code, two-flop synchronizer
   FIFO words                   rx to core    qualified by the synchronized pointer
   Status snapshot request      core to rx    toggle, two-flop synchronizer
   Status snapshot acknowledge  rx to core    toggle, two-flop synchronizer
   rx status counters           rx to core    held data qualified by the acknowledge
   Resets                       port to both  reset synchronizer
   scan_en into each OCC        port to both  three-flop synchronizer
   ===========================  ============  ======================================

Every asynchronous input is synchronized before any logic uses it, as the
discussion "VHDL Synchronization: two stage FF on all inputs?" recommends. No
single-cycle pulse crosses from the core to clk_rx, since a pulse of one core
period can fall between two clk_rx edges at either grade. Events cross as
toggles instead, and data crosses only while held stable. The pointer
synchronizers use two stages and Gray code, so that a pointer sampled in mid-
change is off by at most one position. The case in "ESNUG 281 Item 6: Synch
Probs W/ 2 Clock Domains W/ Close Freqs", where data was lost between two
clocks of nearly equal frequency, came from a binary value sampled while
several bits changed, which Gray coding prevents.

Units
=====

The sections below give each unit's pipeline, arithmetic and the outcome
wherever two requests meet.

.. include:: units/ingress.rst

.. include:: units/fft256.rst

.. include:: units/re_buffer.rst

.. include:: units/lane_sched.rst

.. include:: units/lane.rst

.. include:: units/backend.rst

Memories
========

Table 7.1 maps the memories to kit macros. Each stands behind its own wrapper
with a project model for simulation. The macros have typical views only
(access 218 ps, setup and hold 50 ps), so every figure that rests on them is
an estimate. Their read data is registered in the wrapper before any logic,
and their inputs come straight from flops.

.. table:: Table 7.1 Memories

   ===================  ======================  =====  ================
   Memory               Macro                   Count  Wrapper
   ===================  ======================  =====  ================
   RE buffer            fakeregfile_128x64      3      ram_2p_128x64
   Forward delay lines  fakeregfile_128x64      1      ram_2p_128x64
                        fakeregfile_64x64       1      ram_2p_64x64
   Lane delay lines     fakeregfile_128x64      3 x 2  ram_2p_128x64
                        fakeregfile_64x64       1 x 2  ram_2p_64x64
   Profiles             fakeram7_256x256        4      ram_1p_256x256
   Beam table           fakeram7_256x256        1      ram_1p_256x256
   ===================  ======================  =====  ================

Only the RE buffer uses the write masks of the register files. The delay
lines tie them to all ones.

The 256x256 wrapper runs the macro's clock through a clock gate enabled by
the macro's own enable, so the macro is clocked only in cycles with an
access. The macro's timing view charges its energy on every clock edge,
whatever the enable, and the profile memories see no access for most of a
report period. The gate's test enable is tied low, since no macro is on a
scan chain. The two-port wrappers (parameter ``GATED``, default 1) gate
each clock pin the same way, wclk by the write enable and rclk by the read
enable, both registered in the unit that drives them. The wrapper's read
register stays on the free clock and holds the last word read. The lane
transform's stages 2 and 3 read and write in every cycle after reset and
instantiate their wrappers with ``GATED = 0``. A lane transform stage is
never gated by frame: the frame after a job still reads that job's
difference half in its first positions.

The read-modify-write loop in front of the 256x256 macros skips the macro's
read for an operation that does not use the old word (a profile clear)
and its write-back for one that leaves the word as it was (a profile read,
a beam-table read, a beam-table update with no flag to change). The beam
table's bypass still forwards every result, and a blocked access is held
exactly as before, so the loop's ports keep their timing. The profile loop
has no bypass: it takes one more cycle for the add of two bin words, and an
access waits while its word is still in the loop.

Scan and test
=============

Flops are swapped to SDFHx1 after the floorplan and stitched by location
after global placement into 80 chains, each of one clock domain and at most
450 flops. No chain ends on a synchronizer's first stage. The reset
synchronizers and the OCC flops are not scanned. Each scan output is the AND
of its chain's last flop and scan_en, so it is constant in functional and
capture modes. ASAP7's SDFHx1 has only an inverted output, so a chain
inverts at every flop. Clock gates take scan_en on their test enable, the
RTL's own and those that synthesis infers for banks of eight or more
register bits with a shared enable.

The kit's flops give only the inverted stored value, so a register whose
true value is read costs an inverter after its output. Where that inverter
can go, the RTL stores the complement instead: registers named with the
suffix ``_n`` hold the complement of the value that they stand for, with
reset values to match, and the delay-line taps of the lane's transform
stages 4 to 8 (``line_i``, ``line_q``), the forward transform's address
and data pipeline (``p_addr``, ``p_x_re``, ``p_x_im``) and phase A's second
correlation words (``g_x2[].word``, bit pairs 2-3, 6-7 and so on) alternate
polarity from one stage or bit pair to the next. A test pattern that loads
such a register loads its stored value.

.. include:: units/floorplan.rst

Timing budget
=============

A clk_core stage has 678 ps at the 1.475 GHz grade and 606 ps at the
1.65 GHz grade. Table 10.1 derives what is left for logic at each. The
layout is closed at 606 ps, so the faster column sets the design rules.

.. table:: Table 10.1 Stage budget at SS

   ===================================  ===========  ===========
   Item                                 678 ps (ps)  606 ps (ps)
   ===================================  ===========  ===========
   Period                               678          606
   Setup uncertainty                    -20          -20
   Local skew                           -25          -25
   Derate on the unshared clock path    -15          -15
   Derate on the data path (5%)         -25          -25
   Scan flop clock to output            -85          -85
   Setup                                -25          -25
   Left for logic                       about 480    about 410
   ===================================  ===========  ===========

That is about 15 loaded LVT gates at 678 ps and 13 at 606 ps. So 16 x 16
multiplies take two stages, adders wider than 32 bits are split, SRAM read
data (240 ps with the typical-view derate) is registered first (in the
profile loop after a four-way select), and the profile loop spreads the add
of two bin words over three cycles (order of the bases, alignment, sum and
normalization).

The report stream's port budgets are the same in ps at both grades: 340 ps
of output delay on rpt_tdata, rpt_tvalid and rpt_tlast, and 300 ps of input
delay on rpt_tready. Each counts from the mean clock arrival at the block's
registers, and the block keeps the rest of the period less 20 ps of setup
uncertainty, as Table 10.2 gives.

.. table:: Table 10.2 Report port budgets inside the block at SS

   ================================  =======  =========  =========
   Ports                             Outside  Inside at  Inside at
                                              678 ps     606 ps
   ================================  =======  =========  =========
   rpt_tdata, rpt_tvalid, rpt_tlast  340 ps   318 ps     246 ps
   rpt_tready                        300 ps   358 ps     286 ps
   ================================  =======  =========  =========

From an output flop clocked at the registers' mean, 85 ps of clock to output
leaves 233 ps at 678 ps and 161 ps at 606 ps for the output buffer and the
route to the east edge. The report's output flops are therefore tapped 5 to
30 ps ahead of the mean on the core tree, whose insertion is budgeted within
the 380 ps limit and 60 ps of skew.
