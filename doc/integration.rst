.. ============================================================================
.. integration.rst : the block as the chip receives it
.. ============================================================================

==================================
Dalhart-SSBM integration datasheet
==================================

1 Block
=======

``ssbm`` is one flat ASAP7 hard block with 14 SRAM macros, two functional
clock domains (clk_core and clk_rx at 2034.5 ps), an on-chip clock
controller (OCC) at the root of each tree, and 80 scan chains shifted on
clk_shift. It is signed off in three modes (func, shift, capture) at the
SS, TT and FF corners. The block's function, ports and report format are
given in the interface specification.

The block comes in two speed grades from one netlist and one layout. The
layout is closed at 606 ps, and the chip chooses the grade by the frequency
that its PLL gives clk_core. Each grade has its own sign-off, which judges
the same files against the limits, design file, workload and constraints
of that grade. Table 1.1 gives the two grades.

.. table:: Table 1.1 Speed grades

   ==============================  ===============================  =================================
   Item                            1.475 GHz grade                  1.65 GHz grade
   ==============================  ===============================  =================================
   clk_core period                 678 ps                           606 ps
   Cells a carrier-port, one lane  5                                6
   Sign-off configuration          ``signoff/ssbm.toml``            ``signoff/ssbm_fast.toml``
   Limits                          ``signoff/ssbm.limits.toml``     ``signoff/ssbm_fast.limits.toml``
   Design file                     ``design.json``                  ``designs/ssbm_fast.json``
   Workload run                    workload                         workload_six
   Hand-off constraints            ``ssbm_func.sdc``,               ``ssbm_fast_func.sdc``,
                                   ``ssbm_shift.sdc``,              ``ssbm_fast_shift.sdc``,
                                   ``ssbm_capture.sdc``             ``ssbm_fast_capture.sdc``
   ==============================  ===============================  =================================

The layout of release 1.3.3 is run layout_r46, a new run of the flow from
synthesis on release 1.3.3's RTL, built from the files of commit 9d67a15.
The flow and the constraints are those of release 1.3.2. It keeps release
1.3's outline, pins and pin order, which are those of release 1.2.1. The
floorplan check finds the pins equal to the 316 rows of the project's pin
table. It is signed off at 1.65 GHz by run signoff_r24 and at 1.475 GHz by
run signoff_r25, both on the same files. Release 1.2.1 is the layout of run
layout_r37 with the metal-only clock change of run eco_r1, built from
commit fbe0a21 and signed off by run signoff_r14 at 678 ps. Releases 1.3.2
(commit 94ecea3, layout_r45, signoff_r21 to signoff_r23), 1.3.1 (commit
886752d, layout_r44, signoff_r18 and signoff_r19), 1.3 (commit 9a98682,
signoff_r15 and signoff_r16), 1.2.1, 1.2 (commit fdeea35, signoff_r11), 1.1
(commit 2b2f1d9, signoff_r9) and 1.0 (commit b30c39a, signoff_r7) have
their datasheets in this file at those commits.

Every figure in this datasheet names the run that produced it. When a new
layout is made, the figures are refreshed from its run record and from the
sign-off runs that judge it, and the run names are changed with them.
Figures of layout_r46 were read from its final DEF, its reports and the
project's own checks on it. The clock figures of section 3 come from the
clock check on layout_r46's final DEF and parasitics. The few figures that
were not measured again on release 1.3.3 name the run that measured them,
layout_r45 for release 1.3.2's and layout_r37, eco_r1 or signoff_r10 for
release 1.2.1's.

Table 1.2 gives the outline, contents and layers.

.. table:: Table 1.2 Outline and layers

   ===========================  =========================================  ===========
   Item                         Value                                      Run
   ===========================  =========================================  ===========
   Die                          215.03 x 260.82 um, 56,084 um2             signoff_r24
   Core                         210.71 x 256.50 um, 54,047 um2, 950 rows   layout_r46
   Die to core                  2.16 um on every side, holds the pins      layout_r46
   Utilization, start / routed  66.36% / 69.38%                            layout_r46
   Cells, routed                128,472, of which 28,794 registers,        signoff_r24
                                spare flops included
   Spare cells                  1,040 in 130 groups, 130 of them flops     layout_r46
   Macros                       5 fakeram7_256x256, 7 fakeregfile_128x64,
                                2 fakeregfile_64x64
   Signal routing               M2 to M7, cell pins on M1
   Clock routing                M5 to M7
   Supply                       M1 and M2 rails, straps on M5 to M9,
                                block supply pins on M9
   Corners                      SS (0.63 V, 100 C), TT and FF
   ===========================  =========================================  ===========

The utilization is that of the project's threshold check, cells and macros
over the core on the floorplan and the final DEF. The sign-off counts
69.77% for the routed layout by its own method. The 28,794 registers are
the 28,664 of the netlist and the 130 spare flops, as counted by the
sign-off's clock slew check.

The die is the core plus the 2.16 um margin on each side. The core keeps
release 1.2.1's outline, which was sized from that release's netlist at
66% starting utilization, spare cells included, with the height of a
column of three 256x256 macros (Floorplan, power grid and clocking,
section 1). The abstract LEF obstructs M1 to M9 over the
whole outline, so no chip wiring passes over the block and every
connection is made at its pins. The macros are placed FIRM with 1.08 um
halos. The four profile memories and the beam table stand in two columns
in the east part, and the register files of the forward transform, the RE
buffer and the lane stand in the west part (Floorplan, power grid and
clocking, section 2). In layout_r46 the two 256x256 columns span x =
116.38 to 149.63 um and x = 179.61 to 212.86 um, and the RE buffer column
spans x = 40.51 to 48.87 um, as in release 1.2.1.

2 Pins
======

2.1 Placement
-------------

Every signal pin lies on the die edge at a pitch of 0.384 um (eight
tracks). Pins on the west and east edges are 0.192 x 0.024 um on M4, and
pins on the south edge are 0.024 x 0.192 um on M5. The north edge has no
pins. Table 2.1 gives the groups, with the positions read from the final
DEF of layout_r46. They are those of release 1.2.1, which the floorplan
check compares shape by shape.

.. table:: Table 2.1 Pin groups

   =====  =====  ====  ===============================================  ====================  ==========
   Edge   Layer  Pins  Order, from the south or the west end            Span (um)             Run
   =====  =====  ====  ===============================================  ====================  ==========
   west   M4     83    rx_data[0] to [31], rx_valid, rst_rx_n, clk_rx,  y 114.684 to 146.172  layout_r46
                       rx_tag[0] to [15], rx_data[32] to [63]
   east   M4     67    rpt_tdata[0] to [31], rpt_tready, rpt_tlast,     y 117.756 to 143.100  layout_r46
                       rpt_tvalid, rpt_tdata[32] to [63]
   south  M5     5     scan_en, test_mode, clk_shift, clk_core,         x 106.764 to 108.300  layout_r46
                       rst_core_n
   south  M5     160   scan_in[0], scan_out[0], scan_in[1], and so on   x 3.564 to 64.620     layout_r46
                       to scan_out[79]
   =====  =====  ====  ===============================================  ====================  ==========

The west and east groups are centred on the core's mid-height (y = 130.41
um), the east group lying between the two east profile memories. The
south clock group stands in the free stretch of the south edge nearest the
die's middle, with the core OCC just inside the edge above it. Each chain's
scan input sits beside its scan output, chain 0 at the west end. The
supply pins are described in section 7.

The pin sides given in the interface specification (section 2) and in
Floorplan, power grid and clocking (section 3) agree with the DEF for every
port.

2.2 Port budgets
----------------

Table 2.2 gives the port delays of the constraints (``sdc/ssbm_ports.tcl``),
which match the port entries of the sign-off limits. They are the same in
ps at both grades. The percentage is of the period of the port's clock,
for clk_core at 678 ps and at 606 ps.

.. table:: Table 2.2 Port budgets

   =========================  =========  ====  =======================  ============  =============
   Ports                      Clock      Dir   Max                      Min           Modes
   =========================  =========  ====  =======================  ============  =============
   rx_valid, rx_data, rx_tag  clk_rx     in    900 ps (44.2%)           80 ps (3.9%)  func, capture
   rpt_tready                 clk_core   in    300 ps (44.2%, 49.5%)    0             func, capture
   rpt_tdata, rpt_tvalid,     clk_core   out   340 ps (50.1%, 56.1%)    0             func, capture
   rpt_tlast
   scan_en, scan_in           clk_shift  in    4 ns (40%)               0             every mode
   scan_out                   clk_shift  out   4 ns (40%)               0             every mode
   every other port           clk_shift  both  4 ns (40%)               0             shift
   =========================  =========  ====  =======================  ============  =============

test_mode is static. The resets are asynchronous. In the func mode their
wires to the synchronizers are bounded by one clk_core period, and in the
shift mode they are timed as tester inputs (section 6).

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock edge at the port. Once the tree is built, the
constraints give each port delay a reference pin, the register clock pin
whose latency lies nearest the tree's mean, found separately at each
corner. The sign-off command counts its timing the same way, and on ASAP7
it holds the registers on port paths within 5% of the period or 30 ps of
the mean. Run signoff_r24 measured a port skew of 18.6 ps on the clk_core
port registers and 24.8 ps on the clk_shift registers, both at SS.

For the chip this means that an input delay of 900 ps on rx_data is the
time from the clk_rx edge at the block's registers (port edge plus the
block's mean insertion) to the data at the block's pin. An output delay of
340 ps on rpt_tdata is the time that the chip needs from the block's pin to
its capturing register, counted against the next clk_core edge at the
block's registers. The block takes the rest of the period, less the setup
uncertainty of section 3: 318 ps for the report outputs and 358 ps for
rpt_tready at 678 ps, and 246 ps and 286 ps at 606 ps (design
specification, section 10).

3 Clocks
========

3.1 Clocks and trees
--------------------

Table 3.1 gives the three clock ports. Each clock is created on its own port
in every mode and keeps its name through its OCC. clk_core has the period
of the grade (Table 1.1), and every other entry holds at both grades.

.. table:: Table 3.1 Clocks

   =========  ==========  ==================  ==========  ===============================
   Clock      Period      Uncertainty, setup  Tree        Registers reached
              (ps)        / hold (ps)
   =========  ==========  ==================  ==========  ===============================
   clk_core   678 or 606  20 / 8              u_occ_core  every unit but the ingress,
                                                          SRAM macros
   clk_rx     2034.5      60 / 8              u_occ_rx    ingress, sample FIFO write side
   clk_shift  10,000      300 / 8             both OCCs   every scan flop, in shift only
   =========  ==========  ==================  ==========  ===============================

clk_core and clk_rx are asynchronous to each other. Every crossing between
them goes through a synchronizer and is bounded in the constraints by a
maximum delay (design specification, section 5). clk_shift enters on the
south edge and reaches the core OCC next to it and the rx OCC on the west
edge. The trees are built from SLVT buffers.

3.2 Insertion and skew
----------------------

Table 3.2 gives the insertion from each clock port to every register and
macro clock pin of its tree, and the tree's skew, as measured by the
project's clock check (``make clock-check``) on layout_r46 with the final
parasitics. The capture mode opens the same gates as the func mode, so its
figures are the func figures. The check's limits are 380 ps of insertion
and 60 ps of skew. The tree is the same at both grades.

.. table:: Table 3.2 Insertion and skew by mode and corner

   =============  ======  =========  ====  ==============  =====  ===========  ==========
   Mode           Corner  Port       Tree  Insertion (ps)  Skew   Macros (ps)  Run
   =============  ======  =========  ====  ==============  =====  ===========  ==========
   func, capture  SS      clk_core   core  298 to 348      50 ps  301 to 337   layout_r46
   func, capture  FF      clk_core   core  191 to 221      30 ps  195 to 207   layout_r46
   func, capture  SS      clk_rx     rx    192 to 212      21 ps  none         layout_r46
   func, capture  FF      clk_rx     rx    126 to 142      15 ps  none         layout_r46
   shift          SS      clk_shift  core  296 to 346      50 ps  300 to 336   layout_r46
   shift          SS      clk_shift  rx    298 to 319      21 ps  none         layout_r46
   shift          FF      clk_shift  core  190 to 221      30 ps  194 to 206   layout_r46
   shift          FF      clk_shift  rx    201 to 216      16 ps  none         layout_r46
   =============  ======  =========  ====  ==============  =====  ===========  ==========

The five 256x256 macros and seven of the nine register files take their
clock through a clock gate in their wrapper (the register files one for
each of wclk and rclk), and their insertion is counted at the macro's own
pin. The lane transform's stages 2 and 3 run on the free clock. Each gated
macro's gate hangs on a tap of the clock path of the registers that feed
the macro, chosen so that the pin lies inside the registers' span at both
corners. Table 3.3 gives the insertion by group of sinks for the func mode
of the core tree.

.. table:: Table 3.3 Insertion by sink group, core tree, func mode, layout_r46

   =============================  =====  ==================  ==================
   Group                          Sinks  SS min/mean/max     FF min/mean/max
   =============================  =====  ==================  ==================
   registers, free clock          8753   305 / 326 / 339     200 / 212 / 221
   registers behind a clock gate  18505  298 / 320 / 348     191 / 205 / 221
   SRAM clock pins                5      326 / 330 / 337     200 / 203 / 207
   register-file clock pins       18     301 / 322 / 333     195 / 199 / 203
   RTL clock gates (CLK pin)      224    117 / 219 / 268     78 / 146 / 177
   inferred bank gates            885    207 / 271 / 335     135 / 178 / 216
   SRAM gates                     5      240 / 244 / 250     159 / 161 / 164
   register-file gates            14     231 / 242 / 249     152 / 158 / 162
   =============================  =====  ==================  ==================

The core tree's skew is 50 ps at SS, 10 ps within the limit, and 30 ps at
FF. At both corners its early and late ends are registers, so the skew is
the registers' span, and every macro clock pin lies inside that span. Of
the 19 gated macro pins the tightest are the clock pin of the
accumulator's second profile memory, 10 ps inside the latest register at
SS, and the wclk pin of the lane's stage 1 register file, 4 ps inside the
earliest register at FF (195 ps against 191 ps). The register-file gates
are ICGx2 cells and drive their pins at 161 ps of slew at most at SS,
against the check's 288 ps. Every macro input keeps at least 15.0 ps of
hold at FF (``make macro-paths``, layout_r46).

Run signoff_r24 measured, by its own method, a clk_core latency of 324 ps
in func mode and 321 ps in shift mode at SS, a clock skew of 48 ps and a
clock slew of 22.7 ps.

3.3 What the chip balances against
----------------------------------

The block's clock ports are the roots of its own trees, and the chip's
clock tree ends at those ports. The constraints contain no
``set_clock_latency``. They create each clock on its port and propagate it
through the block's trees, so the insertion of Table 3.2 is part of the
block and must not be entered again at the chip. The chip balances as
follows.

- Chip registers that exchange data with the block on clk_core or clk_rx
  are balanced against the block's registers, not against its clock pin.
  The chip's clock must reach the block's port earlier than its own
  registers by the block's mean insertion, which lies within the ranges
  of Table 3.2 at each corner.
- The port budgets of Table 2.2 assume that alignment. Any skew between
  the chip's registers and the block's mean arrival comes out of those
  budgets.
- The chip's jitter and skew at each clock port must fit within the setup
  and hold uncertainties of Table 3.1, which the block has already taken
  from its periods.
- clk_shift is timed against the tester's 4 ns budgets in every mode, so
  its insertion needs no balancing at the chip beyond those budgets.

4 At-speed capture
==================

Each OCC holds a gate for its functional clock, a gate for clk_shift and an
OR2 that merges them (``rtl/occ.sv``). With test_mode high, the shift gate
passes clk_shift while scan_en is high. A three-flop synchronizer of
scan_en runs on the free-running functional clock. Once it has seen
scan_en low for WAIT_CYCLES cycles, the functional gate opens for exactly
two cycles of its own clock (launch and capture) and stays closed until
scan_en has been high again. WAIT_CYCLES is 20 for clk_core (13.6 ns at
678 ps, 12.1 ns at 606 ps) and 6 for clk_rx (12.2 ns), longer than one
clk_shift period at both grades. Both gates latch their enables in the low
phase of their clock, so no switch between them makes a runt pulse.

Table 4.1 gives the sequence for one capture. The times after the scan_en
fall are those of a zero-delay simulation of both OCCs. The two OCCs run
independently, so the clk_core and clk_rx pulses have no fixed phase to
each other.

.. table:: Table 4.1 Capture sequence

   ====  ===================================  =====================================================
   Step  Action                               Timing
   ====  ===================================  =====================================================
   1     test_mode high, clk_core and clk_rx  test_mode stays high for the whole test. Both
         running                              functional clocks run whenever test_mode is high.
   2     Shift: scan_en high, clk_shift       Section 5. scan_en must have been high for at least
         pulses                               four cycles of each functional clock (8.2 ns of
                                              clk_rx), which re-arms both OCCs. A full load does.
   3     scan_en falls                        At any point of the clk_shift period. The shift gates
                                              close at the next clk_shift low phase.
   4     Wait                                 Three synchronizer cycles and WAIT_CYCLES.
   5     clk_core launch and capture          24th and 25th clk_core rise after the fall: launch
                                              15.6 to 16.3 ns after it at 678 ps and 14.0 to
                                              14.5 ns at 606 ps, capture one period later.
   6     clk_rx launch and capture            10th and 11th clk_rx rise after the fall: launch 18.3
                                              to 20.3 ns after it, capture 2034.5 ps later.
   7     scan_en rises, shift out             Not before 30 ns after the fall (below). The next
                                              clk_shift rise unloads the chains.
   ====  ===================================  =====================================================

The last capture pulse comes at most 22.4 ns after the scan_en fall in the
zero-delay simulation. The constraints leave the wire from the scan_en
port to each OCC's synchronizer at most one period of that OCC's clock
after the tester's 4 ns, so the rx pulses can come up to 2.0 ns later in
the layout. scan_en is therefore held low for at least 30 ns (three
clk_shift periods). The OCC testbench (``tb/occ``) holds it low for
100 ns.

The OCC testbench drives both OCCs with the top's waits and free-running
clocks of unrelated phase, once with clk_core at 678 ps and once at 606 ps,
and lets scan_en fall at 113 instants spread over the clk_shift period,
with fine steps next to both clk_shift edges. At both periods every capture
gave exactly two pulses at the functional period, with no runt, and every
wait lasted longer than one clk_shift period, in Verilator and in the
four-state simulator. ``make occ`` ran 24 of 24 simulations as expected,
including the failing cases listed in Dalhart-SSBM top-level verification,
section 9. In the sign-off modes, capture launches and captures at the
functional periods, so its setup slack equals the func figures (+90.7 ps at
SS and 678 ps, run signoff_r25, and +18.7 ps at 606 ps, run signoff_r24).

Paths that cross between clk_core and clk_rx launch in one domain's window
and are captured in the other's at no fixed distance. Their capture is not
predictable, so the pattern generator must mask it.

5 Scan
======

5.1 Chains
----------

Every functional flop is a scan flop (SDFHx1, sized up within the SDFH
family where repair needed it), stitched into 80 chains, each of a single
clock domain, so no chain needs a lockup element. The reset synchronizers
and the OCC flops are not scanned. Chain i runs from
scan_in[i] to scan_out[i], and the chains are numbered west to east by
their centres. Each chain takes SI from the previous flop's QN, so the data
inverts at every flop. The chain order by flop, as reordered after the
clock tree, is written by the layout to ``scan_chains_order.txt`` and the
summary to ``scan_chains.rpt`` (in the layout's report folder), which the
pattern generator needs. Table 5.1 gives the chains.

.. table:: Table 5.1 Scan chains

   ======  ========================  =====  =============  ==========
   Domain  Chains                    Count  Flops a chain  Run
   ======  ========================  =====  =============  ==========
   all     0 to 79                   80     358 to 378     layout_r46
   core    all but 8, 11, 20 and 22  76     358 or 359     layout_r46
   rx      8, 11, 20, 22             4      378            layout_r46
   ======  ========================  =====  =============  ==========

The 130 spare flops (section 10) are on the chains of their domain, the
118 core flops spread over 59 of the core chains and the 12 rx flops on rx
chains 8, 20 and 22.
They shift like any other flop. Their D is tied low, so a capture loads
them with 0.

Every clock gate that clocks registers takes scan_en on its test enable,
so it passes the shift clock whatever its functional enable. This holds
for the RTL's own gates and for those that synthesis infers. The gates of
the 256x256 macros keep their test enable tied low, since no macro is on a
chain.

Registers stored inverted in the RTL hold the complement of the value that
they stand for. They are the registers named with the suffix ``_n`` and the
delay-line taps of alternating polarity listed in the design specification
(Scan and test): ``line_i`` and ``line_q`` of the lane's transform stages 4
to 8, ``p_addr``, ``p_x_re`` and ``p_x_im`` of the forward transform, and
bit pairs 2-3, 6-7 and so on of phase A's ``g_x2[].word``. A pattern
generator that works from the RTL names and values must load and expect
the complement in these registers. One that works from the netlist needs
no correction, because the netlist's flops hold the stored value.

The scan shift check (``make scan-shift``) shifts every chain of the
routed netlist. It passed on layout_r46 (86 passed, 0 failed), and the
layout check traces the 80 chains, each of one domain, and finds them as
listed in ``scan_chains.rpt``. The chain limit is 450 flops.

5.2 Modes and shift
-------------------

Table 5.2 gives the value of each test input in each mode.

.. table:: Table 5.2 Test inputs by mode

   =======  =========  =============  ==========  ====================================
   Mode     test_mode  scan_en        Resets      Clocks at the registers
   =======  =========  =============  ==========  ====================================
   func     0          0              functional  clk_core, clk_rx
   shift    1          1              held high   clk_shift, through both shift gates
   capture  1          0 (section 4)  held high   two pulses of clk_core and of clk_rx
   =======  =========  =============  ==========  ====================================

Shift runs at 100 MHz (10 ns) on the clk_shift port. The tester changes
scan_in and scan_en within 4 ns of a clk_shift rise and strobes scan_out
with a 4 ns output budget (Table 2.2). Each scan input is buffered at the
port, because the reordered chain starts on its latest-clocked flop. The
stitcher puts three BUFx2 in a row there, which hold and slew repair then
resize and extend, and each scan output has one buffer. A chain is at most
378 flops long, so a load takes 378 clk_shift cycles (3.78 us), overlapped
with the unload of the previous pattern.

Each scan output is the AND of its chain's last flop and scan_en
(``rtl/scan_out_gate.sv``), so scan_out is 0 whenever scan_en is 0, in the
func and capture modes alike. In functional use test_mode and scan_en are
tied or driven to 0. In test mode the reset synchronizers are bypassed and
the resets are taken straight from the ports, so the tester holds
rst_core_n and rst_rx_n high through shift and capture.

6 Resets
========

Table 6.1 gives the two reset ports. Both are active low.

.. table:: Table 6.1 Resets

   ==========  =====  ========  =========================  ======================================
   Port        Edge   Clock     Release                    Effect when asserted alone
   ==========  =====  ========  =========================  ======================================
   rst_core_n  south  clk_core  within two clk_core edges  every core unit and the sample FIFO
                                (1.36 ns at 678 ps,        reset, rpt_tvalid low, beams, profiles
                                1.21 ns at 606 ps)         and slots cleared by a 256-cycle
                                                           sweep, configuration to reset values
   rst_rx_n    west   clk_rx    at least two clk_rx edges  rx domain and the sample FIFO reset, a
                                (4.1 ns)                   carrier-port in progress dropped, rx
                                                           counters restart, configuration,
                                                           beams, profiles and slots kept
   ==========  =====  ========  =========================  ======================================

Each port is asserted asynchronously and released through a two-flop
synchronizer on its own clock (``rtl/reset_sync.sv``), which asserts its
output at once and releases it on the second edge. The FIFO and the parser
are reset by either port through two more synchronizers, and the write
side always leaves reset after the read side. Functional registers take
the synchronized reset at a clock edge, because the ASAP7 scan flops have
no reset pin, so both clocks must run while a reset is asserted. rpt_tvalid
is low from the third clk_core edge of a core reset. The testbench holds
the first reset for ten clk_rx cycles.

After both resets are high, beats on the first four clk_rx rises may be
discarded, and the block accepts from the first configuration beat or the
first beat of a symbol 1 (interface specification, section 3.3). The bench
runs reset_core and reset_rx assert each reset alone at three points of a
carrier-port, and both passed in runs signoff_r24 and signoff_r25, in the
RTL and in the synthesized and final netlists. The four-state reset check
of the RTL and the synthesized netlist looks for any output unknown after
the release (``make reset-x``). It passed 13 of 13 on release 1.3.3's
RTL and netlist (layout_r46).

7 Power and supply
==================

Table 7.1 gives the power and the static drop of each grade on its own
workload run, beside those of release 1.2.1. Power is that of the
functional mode at the typical corner (0.7 V), on the workload simulated on
the final netlist at the grade's clk_core period, without glitches. The
macro power and therefore the totals are estimates (section 8.2).

.. table:: Table 7.1 Power and drop

   ==========================  ===============  ===============  ================
   Figure                      1.475 GHz grade  1.65 GHz grade   Release 1.2.1
   ==========================  ===============  ===============  ================
   clk_core                    678 ps           606 ps           678 ps
   Workload run                workload         workload_six     workload
   Sign-off run                signoff_r25      signoff_r24      signoff_r10
   Power, workload             112.1 mW         117.2 mW         117.1 mW
   of which macros             55.8 mW          57.2 mW          56.4 mW
   of which registers          27.8 mW          29.8 mW          31.3 mW
   of which clock              18.8 mW          20.6 mW          21.0 mW
   of which leakage            2.30 mW          2.30 mW          2.18 mW
   Static IR drop, limit 3%    1.81% (12.6 mV)  1.97% (13.8 mV)  1.86% (13.0 mV)
   (21 mV)
   ==========================  ===============  ===============  ================

The workload run (77.9 us of simulated time at 678 ps in run signoff_r25)
sends carrier-ports at one per 1.9 us with five cells a carrier and runs
eight beam walks with no profile accumulation, so the four profile memories
see only their reset sweep, and the register files of the forward
transform, the RE buffer and the lane are accessed in 2 to 50% of the
cycles. workload_six (89.0 us at 606 ps in run signoff_r24) has three
carriers with six enabled cells each and sends a paced burst of twelve
carrier-ports at one per 1.9 us (Dalhart-SSBM top-level verification,
section 10.3). A workload that accumulates profiles gives more. Table 7.2
gives the power of the bench run profile_rmw (325,985 cycles, seven walks
with profile read-modify-writes) by the sign-off's power check
(``scripts/power_workload.sh``). That analysis was run on release 1.2.1's
layout_r37 at 678 ps and not again on layout_r46, so the two right-hand
columns are release 1.2.1's. The left-hand column gives release 1.3.3's
workload by the same groups from run signoff_r25.

.. table:: Table 7.2 Power by workload at 678 ps (mW)

   =====================  ===========  ===========  ============
   Group                  workload,    workload,    profile_rmw,
                          signoff_r25  layout_r37   layout_r37
   =====================  ===========  ===========  ============
   Macros                 55.75        56.35        57.28
   Registers              27.76        31.31        31.59
   Clock tree             18.77        20.98        21.06
   Combinational logic    9.82         8.48         9.21
   Total                  112.10       117.12       119.13
   =====================  ===========  ===========  ============

In profile_rmw on layout_r37 the four profile memories are clocked 1,984
to 3,440 times, against 256, yet each stays near 3.2 mW, of which 3.0 mW
is the fixed power that the limits file states for a 256x256 macro. The
clock gates in front of the register files follow their enables in both
runs, so a chip can scale the register-file share with its own duty.

The block's supply pins are its M9 straps, 35 for VDD and 35 for VSS. They
run north to south over the core (y 2.15 to 258.67 um), 2.0 um wide, with
one strap of each rail every 6.0 um. VSS straps are centred at x = 4.16 +
6k um and VDD straps at x = 7.16 + 6k um (layout_r46, as in release
1.2.1). Below them the grid steps down through M8 to M5 straps to the M1
and M2 rails (Floorplan, power grid and clocking, section 4).

The drop of Table 7.1 was computed with each rail fed at its bump pads
only, with the supply ideal at every feed point. Each rail has 20 pads of
16 um on M9 at a 50 um pitch, in four columns and five rows, on a lattice
centred on the die. The rows of the two rails alternate 25 um apart, so
every pad lies over two or three straps of its own rail. The feed points
are three points on each such strap under the pad
(``signoff/ssbm_power.toml``, written by ``flow/bumps.tcl``), 165 for VDD
and 165 for VSS in layout_r46, which runs signoff_r24 and signoff_r25 used.
Table 7.3 gives the pad centres of layout_r46 (``bumps.txt``), which are
those of release 1.2.1.

.. table:: Table 7.3 Bump pad centres, layout_r46

   ====  ================================  ====================================
   Rail  x (um)                            y (um)
   ====  ================================  ====================================
   VDD   32.514, 82.514, 132.514, 182.514  42.91, 92.91, 142.91, 192.91, 242.91
   VSS   32.514, 82.514, 132.514, 182.514  17.91, 67.91, 117.91, 167.91, 217.91
   ====  ================================  ====================================

From west to east, a VDD pad lies over three, two, three and three straps
in the four columns, and a VSS pad over three, three, two and three. The
die of release 1.2 is 0.92 um wider than that of release 1.1, so the
lattice lies 0.46 um further east, and each VSS pad of the westmost column
gains the strap at x = 40.16 um.

The chip's bumps, or its grid above the block, must feed each rail at
these sites at least. A chip that feeds the block elsewhere, or through a
grid whose own drop is not small against 21 mV, must run the drop analysis
again with its own feed points, and the chip's drop down to the M9 straps
adds to the block's.

8 Surroundings
==============

8.1 What the block expects
--------------------------

Table 8.1 gives the conditions under which the block was signed off.

.. table:: Table 8.1 Conditions at the ports

   ==================  =================================================================
   Item                Condition
   ==================  =================================================================
   Input drive         a BUFx4_ASAP7_75t_L at every input, clock ports included
   Output load         10 fF at every output
   Clocks              jitter and skew at the port within the uncertainties of Table
                       3.1, clk_core and clk_rx free-running in test mode
   Resets              asserted asynchronously with both clocks running, released at any
                       time, held high in shift and capture
   test_mode, scan_en  0 in functional use, test_mode static
   Sample stream       one beat on every clk_rx rise with rx_valid high, no
                       backpressure, at most one carrier-port starting in any 1.9 us,
                       the least start-to-start time of Table 8.2 at a burst change
   Report stream       AXI4-Stream rules of Table 8.3
   ==================  =================================================================

The sample stream has no ready signal. A carrier-port is 384 beats of three
symbols of 128 beats, in the order 1, 2, 3, and configuration beats go
between carrier-ports. A carrier-port that breaks these rules, or that
arrives while the sample FIFO is full, is dropped whole and counted
(interface specification, section 3.3).

One lane starts a job every 512 clk_core cycles, so the cells that it
measures on each carrier-port at the full rate depend on the grade. A burst
change costs 1,536 cycles of lane time while every job of the old burst
finishes, and the stream gives that time back as a longer start-to-start
time from the last carrier-port of a burst to the first of the next
(interface specification, section 3.4). Table 8.2 gives the rate of each
grade. A stream that keeps 2.95 us at every burst change meets both.

.. table:: Table 8.2 Rate by grade, one lane

   =========  ========  ============  ==================  ==========================
   Grade      clk_core  Cycles in     Cells measured on   Least start-to-start time
                        1.9 us        each carrier-port   at a burst change
   =========  ========  ============  ==================  ==========================
   1.475 GHz  678 ps    2,802         5                   2.95 us
   1.65 GHz   606 ps    3,135         6                   2.84 us
   =========  ========  ============  ==================  ==========================

Table 8.3 gives the report stream's handshake.

.. table:: Table 8.3 Report stream handshake

   ========  ========================================================
   Rule      Behaviour
   ========  ========================================================
   Transfer  a beat is taken at a clk_core rise with rpt_tvalid and
             rpt_tready both high
   Hold      once high, rpt_tvalid stays high and rpt_tdata and
             rpt_tlast stay unchanged until the beat is taken
   Stall     rpt_tready may be held low for any time, and measurement
             goes on meanwhile
   Packet    two beats for each slot that holds a beam, then one
             status beat with rpt_tlast high
   Reset     rpt_tvalid is low during a core reset
   ========  ========================================================

8.2 Estimates
-------------

The SRAM macros have typical timing views only (access 218 ps, setup and
hold 50 ps), which the constraints derate by 10% instead of 5%. Every
figure that rests on them is an estimate: the setup and hold slacks of the
macro paths, the macro power and therefore the total power, the static
drop, and the insertion to the macro clock pins. Beyond that, runs
signoff_r24 and signoff_r25 left the following unchecked or sampled:

- DRC ran on 119 of the 594 windows.
- LVS traces metal and vias to the cells' pins with no device extracted,
  and the SRAMs are black boxes.
- 1,569 of the 88,840 compare points of the RTL match rest on 20,000
  random cycles, scan_out is not compared, and only scan_en = 0 is taken.
- The equivalence proofs of the synthesized and the routed netlist against
  the RTL end undecided (section 8.3).
- One set of RC rules serves every corner, and glitch power is left out.
- The top-level bench does not toggle clk_shift.

8.3 Open weaknesses
-------------------

The block meets every target of both sign-offs (runs signoff_r24 and
signoff_r25), and the project's clock check passes all 27 items on
layout_r46. These weaknesses remain open (Dalhart-SSBM top-level
verification, sections 5 and 8).

- The equivalence proofs of the synthesized and the routed netlist against
  the RTL end undecided since the lane's frame wait (Dalhart-SSBM,
  section 3). The sign-off's own equivalence of the final netlist to the
  synthesized one and its RTL match pass.

- The sign-off mutant check runs the top-level bench alone. At both grades
  (signoff_r24 and signoff_r25) three mutants of its draw survive (the read
  enable of the lane's stage 1 register file held at 1, a step bit of the
  report's square root inverted and a header bit of the parser held at 1)
  and three of the control draw (the lower count bound of the SSS enable in
  the lane's phase B removed, the tracker's origin step with
  ``signal_seen[11]`` held at 0, and bit 1 of the word count of the
  tracker's aligned add inverted). The ten checks of ``make
  mutant-tests`` catch five of them, and the square root's step mutant was
  proved equivalent on its module. The case walk_origin_alternate catches
  the aligned add's mutant. The origin step has survived on another cell
  in each release's draw, cell 9 in release 1.3.1's, cell 10 in release
  1.3.2's and cell 11 in release 1.3.3's, and the extra cases
  origin_tail_cell9 to origin_tail_cell11 catch it on those three cells
  only.
- A path late in the delay window reads the noise within the bounds at 20
  dB SNR. At 25 dB SNR the bit-level model reads one unit above the
  upper bound at 49 to 51 and 55 bins after the origin, and no check
  covers that case.
- The first-path alias guard finds a real early path to within 8 bins when
  a stronger path lies 128 bins later on the pilot grid.
- Two lanes are not run.
- The gated macro pins keep 10 ps (SS) and 4 ps (FF) of margin inside the
  registers' span (layout_r46, section 3.2).
- Setup at SS and 606 ps keeps 18.7 ps (run signoff_r24), on a path inside
  the forward transform's third twiddle multiplier, and 18.9 ps on a path
  from the read data of the accumulator's third profile memory to a bin
  register. Hold at the FF corner has 6.5 ps of margin at both periods
  (runs signoff_r24 and signoff_r25), on a scan path inside the lane's
  phase C, and the core tree's skew at SS is 50 ps against the limit of 60
  ps (layout_r46). The macro path's slack rests on the macros' typical
  views, as does hold at the macro pins.
- The workload bench run passes with the write gate of every gated 128x64
  register file stuck closed in a two-state simulation; the edge monitor
  and the wrapper bench catch that fault.

9 Views
=======

The block ``ssbm`` is handed off as the views that the layout's views stage
(``make layout-views``) writes into ``build/layout/views``. Both grades take
the same views except the constraints, of which each grade has one SDC a
mode. Table 9.1 lists each view, its file, the tool that reads it back at
the end of that stage and the run that built it, layout_r46, whose views
stage read back all 20 views.

.. table:: Table 9.1 Hand-off views

   ===============================  =============================  ==========================  ===========
   View                             File                           Read back by                Run
   ===============================  =============================  ==========================  ===========
   Layout                           ``ssbm.gds``                   KLayout stream reader       layout_r46
   Abstract                         ``ssbm.lef``                   OpenROAD, after tech LEF    layout_r46
   Netlist with scan                ``ssbm.v``                     OpenSTA, link_design        layout_r46
   Parasitics, per corner           ``ssbm_slow.spef`` and so on   OpenSTA, on the netlist     layout_r46
   Timing model, func               ``ssbm_slow.lib`` and so on    OpenSTA, read_liberty       layout_r46
   Timing model, capture            ``ssbm_capture_slow.lib`` ...  OpenSTA, read_liberty       layout_r46
   Constraints, 1.475 GHz, per      ``ssbm_func.sdc``,             OpenSTA, on the netlist     layout_r46
   mode                             ``ssbm_shift.sdc``,
                                    ``ssbm_capture.sdc``
   Constraints, 1.65 GHz, per mode  ``ssbm_fast_func.sdc``,        OpenSTA, on the netlist     layout_r46
                                    ``ssbm_fast_shift.sdc``,
                                    ``ssbm_fast_capture.sdc``
   Scan chains and flop order       ``ssbm_scan_chains.rpt``,      the views check, 80 chains  layout_r46
                                    ``ssbm_scan_order.txt``
   ===============================  =============================  ==========================  ===========

The corners are slow (SS), typical (TT) and fast (FF). Each timing model is
written in a session of its own corner and mode, from the mode's
constraints of the 1.475 GHz grade without ``set_driving_cell``, because
the model would otherwise count the clock port's driver into every arc.
The shift mode has no model. The views check reads back every hand-off SDC
and fails one whose clk_core period is not that of its grade.

The abstract carries the signal pins on M4 and M5 and the supply pins
``VDD`` and ``VSS`` on M9, with every layer that the block uses, M1 to M9,
obstructed over the whole block.

The SDC of each mode stands alone. Variables, branches and sourced files of
the project's constraints are resolved, and the comments travel with the
commands. In the project's constraints a port budget counts from the mean
clock arrival at the registers. In the hand-off SDC every port delay is a
number against its clock's port, which holds the slow corner's arrival:
the late one for ``-max`` and the early one for ``-min``. The comment above
each group of port delays gives the mean, early and late arrival at every
corner, so at typical and fast the delays move by the difference. Table 9.2
gives the project's constraint files of each grade and mode, which the
hand-off SDCs of Table 9.1 resolve.

.. table:: Table 9.2 Constraint files by grade and mode

   =======  ========================  ==========================  ===============================
   Mode     Shared mode file          1.475 GHz grade             1.65 GHz grade
   =======  ========================  ==========================  ===============================
   func     ``sdc/ssbm_func.tcl``     ``sdc/ssbm_func.sdc``       ``sdc/ssbm_fast_func.sdc``
   shift    ``sdc/ssbm_shift.tcl``    ``sdc/ssbm_shift.sdc``      ``sdc/ssbm_fast_shift.sdc``
   capture  ``sdc/ssbm_capture.tcl``  ``sdc/ssbm_capture.sdc``    ``sdc/ssbm_fast_capture.sdc``
   =======  ========================  ==========================  ===============================

Each grade's file sets the clk_core period and sources the shared mode
file, which takes the clocks, the port budgets and the crossings from
``sdc/ssbm_clocks.tcl``, ``sdc/ssbm_ports.tcl`` and
``sdc/ssbm_crossings.tcl``. The two SDCs of a mode differ only in the
period and in the bounds derived from it, which Table 9.3 gives.
Everything else is the same in both: clk_rx, clk_shift, the uncertainties,
the derates, the drivers and loads, the port budgets in ps and the mode
settings. Both grades share one layout, so their hand-off SDCs of a mode
also carry the same clock arrivals. Synthesis and the layout are
constrained at 606 ps by ``sdc/ssbm_flow.sdc``, which is not handed off.

.. table:: Table 9.3 Constraints derived from the clk_core period (ps)

   ===============================================  =============  ======  ======
   Constraint                                       Modes          678 ps  606 ps
   ===============================================  =============  ======  ======
   clk_core period                                  every mode     678     606
   Crossing bounds (FIFO pointers and words,        every mode     678     606
   snapshot request and acknowledge, held counts)
   Raw resets to the reset synchronizers            func           678     606
   scan_en to the core OCC's synchronizer           shift          4,678   4,606
   scan_in to clk_core registers                    func, capture  4,678   4,606
   ===============================================  =============  ======  ======

Table 9.4 gives the mean arrivals of the func mode. Both grades time the
one layout, so they share these arrivals.

.. table:: Table 9.4 Mean clock arrival at the registers, func mode (ps), signoff_r24

   ========  ====  =======  ====
   Clock     Slow  Typical  Fast
   ========  ====  =======  ====
   clk_core  324   250      209
   clk_rx    198   154      130
   ========  ====  =======  ====

clk_shift reaches no register in the func and capture modes, so its port
delays there are the budgets themselves.

10 Spare cells
==============

The block holds 1,040 tied-off spare cells for later metal-only changes,
in 130 groups on a grid of 10 columns and 13 rows at a pitch of 21.07 x
19.73 um over the core (``flow/spare_cells.tcl``). Each group is placed on
the nearest free stretch of a row, and a group that falls on a macro is
moved to the macro's edge, by at most 30.56 um in layout_r46. A group
holds one cell of each kind of Table 10.1, all LVT, side by side from west
to east in the order of the table, with a fixed placement. Column 0 is the
westmost and row 0 the southmost.

The gates and the tie cell are named ``spare_<kind>_<column>_<row>``, with
the kinds ``tie``, ``inv``, ``buf``, ``nand2``, ``nor2``, ``ao22`` and
``oai22`` (for example ``spare_nand2_3_4``). The flops are named
``spare_flop_core_<column>_<row>`` or ``spare_flop_rx_<column>_<row>`` after
their clock domain. Every input of the gates and the flop's D are on the
group's own tie net ``spare_low_<column>_<row>``, which its TIELOx1 holds
low. The gates' outputs are left open.

Table 10.1 gives the count of each kind and the farthest point of the core,
outside the macros, from the nearest spare of that kind, sampled every
5 um (layout_r46, ``spare_cells.rpt``). The figures equal release
1.2.1's, because the grid, the outline and the macro positions are the
same.

.. table:: Table 10.1 Spare cells

   ==========  =======  =====  ============================  ==========
   Kind        Cell     Count  Farthest core point (um)      Run
   ==========  =======  =====  ============================  ==========
   tie         TIELOx1  130    18.77                         layout_r46
   inverter    INVx2    130    18.96                         layout_r46
   buffer      BUFx2    130    19.20                         layout_r46
   NAND2       NAND2x1  130    19.50                         layout_r46
   NOR2        NOR2x1   130    19.82                         layout_r46
   AO22        AO22x1   130    19.46                         layout_r46
   OAI22       OAI22x1  130    18.96                         layout_r46
   flop, core  SDFHx1   118    20.72, outside the rx region  layout_r46
   flop, rx    SDFHx1   12     14.79, inside the rx region   layout_r46
   total                1,040
   ==========  =======  =====  ============================  ==========

The rx region runs from the west edge to x = 78.9 um and from y = 102.7 to
158.2 um, around the rx pins and the RE buffer column, and holds the 12
groups of columns 0 to 3 and rows 5 to 7. Counting the flops of both
domains together, every core point lies within 19.27 um of a spare flop.

Each spare flop is clocked by the tree of its domain, from u_occ_core or
u_occ_rx, takes SE from scan_en and sits on a scan chain of its domain
(section 5.1). The gates, the ties and the tie nets are marked dont_touch,
so repair leaves them as placed. The flops are not marked, because the
tree builder does not accept a kept sink, and their fixed placement and
their chain keep them in the layout.

Release 1.3.3 uses no spare cell, and every one of the 130 tie nets of
layout_r46 still holds all 16 pins of its group. Its ECO stage on the
routed database placed cells of its own (one hold buffer and new buffers
at 25 input ports) and moved 10,866 cells from SLVT to LVT.
Release 1.2.1 used none either, since its change was three stubs of wire
(run eco_r1).

An ECO uses a spare cell in place. The inputs that the change needs are
disconnected from the group's tie net and connected by metal to the
changed logic, and so is the output. Inputs that the change does not use
stay on the tie net. The dont_touch mark of the cell and of the tie net
must be cleared for the edit, because the database does not change the
connections of a kept cell or net, and set again after it. A spare flop is
used by moving only its D from the tie net. Its clock, SE and place on the
chain stay, so it keeps shifting, and its QN takes the new loads beside
the next flop's SI.
