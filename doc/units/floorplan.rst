.. ============================================================================
.. floorplan.rst : floorplan, power grid and clocking of the block
.. ============================================================================

==========================================
Floorplan, power grid and clocking
==========================================

1 Outline
=========

The block is one flat ASAP7 layout. Its core is a rectangle of 3,902 sites
by 950 rows, 210.71 x 256.50 um, the outline of release 1.2.1, so that the
two speed grades of release 1.3 drop into the same slot with the same pins
(``SSBM_CORE_SITES`` in ``flow/floorplan.mk``). The floorplan computes the
starting utilization of the synthesized netlist on that core, counting
standard cells (with the scan flops that replace the plain flops), the
spare cells and the macros, and stops unless it lies within 66 +/- 0.5%
(``flow/floorplan_pre.tcl``). The floorplan check compares the die outline
and every signal pin shape with release 1.2.1's table
(``flow/pin_plan.tsv``, written by ``scripts/pin_table.tcl`` from release
1.2.1's final DEF), and a pin moved by 3 um fails it.

The core height is that of the west column of three 256x256 macros,
rounded up to whole rows. Release 1.2.1 derived the width from its netlist
at 66%, and its netlist filled the core to 66.00%. Table 1.1 gives the
figures for the netlist of release 1.3 at LANES = 1 (layout_r42).

.. table:: Table 1.1 Core outline

   =============================  ==================  ====================================
   Quantity                       Value               Derivation
   =============================  ==================  ====================================
   Standard cells, scan flops in  19,281 um2          17,207 + 2,073 for scan
   Spare cells                    129 um2             130 groups of eight cells
   Macros                         16,399 um2          5 x 2,793 + 9 register files
   Core area                      54,047 um2          3,902 sites by 950 rows
   Starting utilization           66.26%              35,809 / 54,047, window 65.5 to 66.5%
   Macro column                   256.32 um           3 x 84 + 2 x 2.16
   Core height                    256.50 um           950 rows of 0.27 um
   Core width                     210.71 um           3,902 sites of 0.054 um
   Aspect                         1.22                limit 1.0 to 1.5
   Core margin                    2.16 um             8 rows, holds the pins
   Die                            215.03 x 260.82 um  core and margins, 56,084 um2
   =============================  ==================  ====================================

The window leaves room for about 270 um2 of growth of the netlist over
release 1.2.1's. Synthesis at 606 ps moves the netlist's area by up to
1.5% with small changes (run layout_r38, Table 1), so a change of the RTL
or the flow SDC is judged against the window before the layout goes on.

2 Macros
========

2.1 Placement
-------------

The macros are found by master and by the hierarchy of their unit, never by
a list of names (``flow/floorplan_plan.tcl``). Data flows from the west edge
to the east edge. All fakeram pins sit on the left edge of the macro on M4,
so orientation R0 puts the pins west and MY puts them east. Table 2.1 lists
the groups. x is measured from the core's west edge.

.. table:: Table 2.1 Macro groups

   ==================  ===========================  ======  =======================================
   Group               Macros                       Orient  Position
   ==================  ===========================  ======  =======================================
   Profiles, west      u_accum 256x256, two         MY      west column, north and south ends
   Beam table          u_tracker 256x256            MY      west column, centred, next to tracker
   Profiles, east      u_accum 256x256, two         R0      east edge, north and south ends
   Forward transform   u_fft 128x64 and 64x64       MY      west edge, above and below the rx pins
   RE buffer           u_rebuf 128x64, three        R0      column 30 um east of the transform's
   Lane 0              lane 128x64 three, 64x64     MY R0   north edge from the west corner:
                                                    MY R0   macro, 20 um, two back to back, 20 um,
                                                            macro
   Lane 1              as lane 0                    as      south edge, when LANES = 2
                                                    lane 0
   ==================  ===========================  ======  =======================================

The two 256x256 columns face each other across a 30 um channel that holds
the accumulator and the tracker, so the east part is 2 x 33.25 + 30 =
96.5 um wide. The report sits between the two east macros, under its pins.
In a lane group every pin edge faces a 20 um channel of the lane's logic.
The group is 4 x 8.36 + 2 x 20 = 73.44 um wide and leaves at least 14 um to
the west column for the rest of the lane. The west part is 114 um wide at
LANES = 1.

``place_macro`` puts every macro's pins on the M4 tracks. A macro on the
north edge that the snap would push past the core moves down one track
(48 nm). Every macro is placed FIRM.

2.2 Keep-outs
-------------

Rows are cut 1.08 um (4 rows, or 20 sites) around every macro. Inside a
stacked column the macros stand 2.16 um apart, which the two halos cover,
so no row is left between them. Where the core is higher than the column,
the gaps hold full rows.

Each fakeram input needs about 50 ps of hold, which is several hold buffers
at the fast corner, or one of the kit's delay cells (HB1xp67 to HB4xp67),
which the repair after the tree may use. A soft blockage 6 um wide runs along every macro's pin
edge, full height. Global placement leaves it empty, and the hold buffers
and early clock buffers that come later are legalized into it. Table 2.2
compares the room with the need at five BUFx2 of 0.073 um2 an input.

.. table:: Table 2.2 Room for hold buffers at the pin edge

   ==================  ======  ===========  ============
   Macro               Inputs  Need (um2)   Band (um2)
   ==================  ======  ===========  ============
   fakeregfile_128x64  146     53           202
   fakeregfile_64x64   146     53           168
   fakeram7_256x256    267     97           504
   ==================  ======  ===========  ============

2.3 Taps
--------

Taps and end caps stand every 25 um along a row. A row piece shorter than
14 um beside a macro would get no tap, so such pieces are removed when the
taps are placed (``-row_min_width``). Sign-off allows 30 um from a cell to a
tap on ASAP7.

2.4 Spare cells
---------------

A spread of tied-off spare cells is placed for later metal-only changes
(``flow/spare_cells.tcl``, from the power grid step). Groups stand on a
grid whose pitch is 30 um over the square root of two, each snapped to the
nearest free stretch of a row, and groups that fall on a macro move to its
edge. Each group holds one TIELOx1, INVx2, BUFx2, NAND2x1, NOR2x1, AO22x1,
OAI22x1 and SDFHx1, all LVT, with every input on the group's tie cell. The
spare flops hang on the clock tree of their region, the rx tree by the rx
pins and the RE buffer column and the core tree elsewhere, take SE from
scan_en and sit on the scan chains. The gates and ties are kept from
repair. The flops are not, because the tree builder refuses a kept sink,
and their fixed placement and their chain keep them. The spares are placed
before global placement with a fixed status and count in the starting
utilization, so the core's width takes them into account. The script
writes ``spare_cells.rpt`` and fails if any kind lies more than 35 um from
a point of the core outside the macros. Table 2.2 gives the spread of the
final layout (layout_r42, ``spare_cells.rpt``), the same as release
1.2.1's.

.. table:: Table 2.2 Spare cells

   ==========  ===================  =====  ==========  =======================
   Kind        Cell                 Count  Area (um2)  Farthest core point (um)
   ==========  ===================  =====  ==========  =======================
   tie         TIELOx1              130    5.7         18.8
   inverter    INVx2                130    7.6         19.0
   buffer      BUFx2                130    9.5         19.2
   NAND2       NAND2x1              130    11.4        19.5
   NOR2        NOR2x1               130    11.4        19.8
   AO22        AO22x1               130    17.1        19.5
   OAI22       OAI22x1              130    19.0        19.0
   flop, core  SDFHx1               118    43.0        20.7 outside the rx region
   flop, rx    SDFHx1               12     4.4         14.8 inside the rx region
   total                            1,040  128.9
   ==========  ===================  =====  ==========  =======================

3 Pins
======

Every port sits on its edge at a pitch of 0.384 um, eight tracks of M4 on
the west and east edges and of M5 on the south edge, in the 2.16 um margin
between die and core. Table 3.1 gives the groups.

.. table:: Table 3.1 Pin groups

   =====  =====  ============================================  ====  ==============================
   Edge   Layer  Ports                                         Pins  Position
   =====  =====  ============================================  ====  ==============================
   west   M4     rx_data, rx_tag, clk_rx, rst_rx_n, rx_valid   83    centred on the edge, 31.9 um
   east   M4     rpt_tdata, rpt_tvalid, rpt_tlast, rpt_tready  67    centred on the edge, 25.7 um
   south  M5     scan_en, test_mode, clk_shift, clk_core,      5     as near the die's middle as
                 rst_core_n                                          the free stretches allow
   south  M5     scan_in[i] beside scan_out[i], i = 0 to 79    160   the other free stretches,
                                                                     west to east
   =====  =====  ============================================  ====  ==============================

The clock pins clk_rx, clk_core and clk_shift sit in the middle of their
groups. The forward transform's macros stand 4 um clear of the west group
on either side. On the south edge only the stretches between macros that
touch the edge take pins, each 1 um clear of the macros. Supply pins are the
M9 straps.

4 Power grid
============

4.1 Layers
----------

The grid runs from the M1 and M2 rails of the rows to an M8 and M9 mesh fed
by flip-chip bumps (``flow/pdn.tcl``). Table 4.1 lists the straps. Widths
and pitches are in um, and each pitch holds one VDD and one VSS strap.

.. table:: Table 4.1 Power straps

   ======  =====  =======  =====  ==========================================
   Layer   Width  Spacing  Pitch  Where
   ======  =====  =======  =====  ==========================================
   M1, M2  0.018  rail     0.54   every row
   M5      0.12   0.072    5.4    whole core
   M5      0.12   0.072    5.4    added, offset 2.7, over the west part
   M5      0.12   0.072    2.16   over every macro (its macro grid)
   M6      0.288  0.096    5.4    whole core
   M6      0.288  0.096    5.4    added, offset 2.7, over each lane band
   M7      0.544  0.544    6.25   whole core
   M8      2.0    1.0      6.0    whole core
   M9      2.0    1.0      6.0    whole core, block supply pins
   ======  =====  =======  =====  ==========================================

The west part holds the lanes and every register file, so its M5 straps
are doubled over its full width, and the M6 straps over the two lane bands
between the core edges and the RE buffer column. The macros' M4 supply pins
run across each macro every 0.768 um and are crossed by the M5 straps of
the macro grid. Vias between M6 and M7 use a cut pitch of 0.078 um and
between M8 and M9 one of 0.114 um, which the deck's via spacing needs. M8
and M9 carry the extraction rules' resistance (8.4 and 8.9 mohm/um) for the
flow's own analysis.

4.2 Bumps and feed points
-------------------------

The bumps are 16 um pads on M9 at a 50 um pitch for each rail. Each rail
has its own lattice at that pitch, centred on the die and moved a quarter
pitch (12.5 um) north for VDD and south for VSS, so that rows of VDD pads
and rows of VSS pads alternate 25 um apart in the same columns (9 um
between pads). With an M9 strap of each rail every 6 um, every pad lies
over two or three straps of its own rail. The feed points for the
sign-off drop analysis are three points on each such strap under the pad
(at the pad's centre and 1 um inside its two ends). The PDN stage writes them as
``[power]`` sources in ``power_sources.toml`` and the pad list in
``bumps.txt``, both in the layout's report folder (``flow/bumps.tcl``).
The committed ``signoff/ssbm_power.toml`` is a copy of that file and must
be copied again whenever the core or the grid changes.

The drop limit is 3% of the supply on each rail. At 0.7 V that is 21 mV.
Table 4.2 gives the drop by sign-off's method (its instance powers from
the first whole sign-off run, its layer resistances) for the grids and bump
arrangements tried.

.. table:: Table 4.2 Static drop by grid and bumps

   ==========================================================  =========  =========  =========
   Grid, bumps                                                 Layout     VDD        VSS
   ==========================================================  =========  =========  =========
   M8/M9 1.6 um every 8 um, M7 every 12.5 um; diagonal          03:35      3.49%      3.89%
   M8/M9 2 um every 6 um, M7 every 6.25 um; diagonal            r12        2.32%      2.42%
   the same, rows of each rail's pads 25 um apart               r14        2.10%      2.06%
   ==========================================================  =========  =========  =========

The worst points are register files at the west and north edges. In the
diagonal checkerboard used first (VDD where both indices of a 25 um lattice
are even, VSS where both are odd), each rail's nearest pad stood 45 um from
two die edges. Making M7, M8 and M9 near-ideal in the analysis took r12's
VSS drop from 16.9 mV to 7.3 mV, so most of the drop lies in the spread from
the pads, which the wider upper straps and the alternating rows address.
The whole sign-off run on r14, with its own workload (190 mW), read 2.13%
on both rails.

5 Clocks
========

5.1 OCCs and trees
------------------

Each OCC stands just inside the edge by its functional clock pin: the core
OCC above clk_core and clk_shift on the south edge, the rx OCC by clk_rx on
the west edge. Global placement spreads an OCC's cells along their loads,
so they are gathered at their pin after global placement and legalized
with the rest. The port's net into the OCC then stays short, and the tree
starts at the OCC's merge gate.

The trees are built with SLVT buffers (BUFx16f, BUFx12, BUFx8, BUFx4),
clusters of up to 20 sinks within 30 um, and clock wiring on M5 to M7. The
registers' clock gates, 227 from the RTL and 752 from synthesis, are
balanced by the tree builder. The tree builder bounds its own skew at a
tenth of the period unless told otherwise, and routing adds about 25 ps to
what it builds, so the bound is set to 35 ps (``CTS_ARGS`` in
``flow/cts.mk``). Smaller clusters than the release's 24 sinks within
40 um shorten the leaf wires, which took the tree's own skew from 35 to
33 ps (runs layout_r25 and layout_r26).

5.2 Early sinks
---------------

The macros and the flops that drive the report outputs are taken off the
tree before it is built and hung on it afterwards (``flow/cts_pre.tcl``,
``flow/cts_post.tcl``). Left on it, the tree builder puts the macros on a
tree of their own, clocked well ahead of the registers. Each macro gets a
BUFx12 of its own at its clock pins, whose 50 fF would otherwise slow a
tap and every register behind it, and the report flops are hung in groups
of twelve behind one BUFx12 each. Each buffer's input goes to a tap of the
register tree within 50 um, the nearest taps of each level being tried,
and the one that brings the sinks closest to the middle of 5 to 30 ps
ahead of the tree's mean register latency is kept.

The five 256x256 macros and seven register files take their clock from
clock gates in their wrappers, which run each clock pin only in cycles
with an access. Each such gate is an ICGx2 in the layout (the RTL
instantiates an ICGx1, which drove a register file's 25 fF clock pin at 311
to 315 ps of slew at SS against the libraries' 320 ps; the ICGx2 drives it
at 161 ps, and the clock check allows 288). Such a macro hangs by its
gate's clock pin, through a buffer that stands at the tap, and its arrival
is timed at the macro's own pin. The gate is moved to the macro's pin edge
before the tree. The tap is taken first among the ancestors of the leaves
that clock the registers driving the macro's inputs, so that the derates
act only below it, and then among nearby taps. Each tap is tried with four
buffer sizes (BUFx4 to BUFx16f) and timed at both corners. The branch
shrinks more than the tree from the slow to the fast corner, so each
corner has a target, 10 ps behind the registers' mean at SS and 7 ps ahead
of it at FF, and the worse corner's miss counts (runs layout_r38 to
layout_r40 set them for the ICGx2 gates at 606 ps).

The ECO stage on the routed database then reads each gated macro pin and
the registers by their late arrivals at each corner, as the clock check
does, and steps the pin's early buffer through its sizes until the pin
lies 3 ps inside the registers' span at the corner where it was outside,
undoing a step that takes the other corner within 3 ps of its end. In
layout_r42 it stepped the lane's stage 1 register file down two sizes.
Release 1.2.1 read early arrivals at FF, which stood 3 to 8 ps ahead of the
late ones, and left three pins 2 to 4 ps early there.

A macro clocked ahead of the flops that feed it gains that much hold
margin on its inputs, and a report flop clocked ahead gains it on its
output path. The tree itself spreads by about 30 to 50 ps, so the window
keeps the skew inside 60 ps.

5.3 Budgets
-----------

Table 5.1 gives the insertion budget from port to register. The limit is
380 ps in every mode and the skew limit 60 ps in every tree. The report
outputs' 340 ps budget counts from the mean clock arrival, so the report
flops' own earliness is what they gain.

.. table:: Table 5.1 Insertion budget, slow corner

   ============================  ========  ========
   Part                          Budget    Limit
   ============================  ========  ========
   Port to merge gate (OCC)      60 ps
   Core tree, merge to register  250 ps
   Total, core                   310 ps    380 ps
   rx tree, port to register     200 ps    380 ps
   Skew, each tree               30 ps     60 ps
   ============================  ========  ========

In shift mode clk_shift reaches the core OCC from the south edge in about
25 ps and the rx OCC on the west edge in about 160 ps, which the rx tree's
shorter insertion leaves within the limit.

6 Scan
======

Every DFFHQN flop is swapped to SDFHx1 after the floorplan, except the OCCs'
own flops. The reset synchronizers are DFFASRHQN and stay as they are. The
database cannot swap masters with different pins, so each flop is built
anew under its own name, with SE on scan_en (``flow/scan_swap.tcl``).
Repair may then size a scan flop up within the SDFH family. The clock gates
that synthesis infers come with their test enable tied low, and the same
step connects it to scan_en, so that their registers shift. The macros'
own gates keep their tie, since no macro is on a chain, and so do the OCCs'
gates, whose tie in the RTL keeps the functional clock out of shift. The spare flops
(section 2.4) are scan flops from the start and join the chains of their
domain.

After global placement the scan flops of each domain are sorted along a
Hilbert curve over the die and cut into equal chains, so that each chain is
a compact patch (``flow/scan_stitch.tcl``). Each domain gets chains in
proportion to its flops, 80 in all. SI takes the previous flop's QN, so
the chains invert. A chain that would end on a synchronizer's first stage
ends on its nearest other flop. The chains are ordered west to east by
their centre and take the scan ports of the same order. Each chain's last
QN goes to pin A of its scan output gate. Both scan ports of a chain get a
BUFx2 at the port, because the flow's port buffering passes over the kept
scan output gates. A scan input gets three in a row, about 25 ps at FF: the
reordering below makes the chain's first flop its latest-clocked one,
while the port's budget counts from the tree's mean arrival.

Once the tree stands, each chain keeps its flops and ports but is
reordered (``flow/scan_reorder.tcl``): its flops are grouped by the leaf net
of the tree that clocks them, the groups follow a depth-first walk of the
tree with siblings in order of falling latency, and the flops of a group
keep their stitching order. Most hops then join flops of one leaf, and the
rest join leaves that part low in the tree, so the derates act on little
unshared clock path. 791 scan inputs take a hold buffer in layout_r43,
against 2,085 when the groups followed latency alone (layout_r29), and
the wires stay inside the
chain's patch. The report ``scan_chains.rpt`` lists each chain's domain,
length and first and last flop, and ``scan_chains_order.txt`` every flop in
shift order, both as reordered.

The limit of 450 flops a chain holds 36,000 flops on 80 chains.

7 Flow
======

The flow is OpenROAD-flow-scripts on the asap7 platform with the project's
hooks, run by ``flow/layout.mk``, which the top Makefile includes. Each
stage runs again when the content of its inputs changes, and every later
stage with it. Table 7.1 lists the stages.

.. table:: Table 7.1 Stages

   =========  ==================  ==========================================  ==========================
   Stage      Settings            Hooks                                       Result
   =========  ==================  ==========================================  ==========================
   floorplan  config, floorplan   floorplan_pre, pins, scan_swap, macros,     ssbm_floorplan.def
                                  tapcell, pdn, bumps
   place      place               global_place_post (OCCs), scan_stitch       ssbm_placed.def
   cts        cts                 cts_pre, cts_post, scan_reorder             ssbm_cts.def
   route      route               route_pre, route_post
   eco                            eco                                         ssbm_routed.def,
                                                                              ssbm_routed.v
   final      finish              final_post                                  ssbm_final.def, .gds
   views                          views                                       views/
   =========  ==================  ==========================================  ==========================

Setup and hold are repaired at both corners (SS and FF) after the tree and
at global route. Register paths are repaired to a hold margin of 5 ps. The
macros' clock pins keep 15 ps, because the macros' timing views are typical
only: their hold uncertainty is raised by 10 ps for the repair
(``SSBM_MACRO_HOLD_MARGIN_PS``), which the sign-off constraints do not
carry. Release 1.0 repaired every endpoint to 15 ps. After detailed
routing an ECO stage (``flow/eco.tcl``) reads the routed database with its
extracted parasitics, puts a delay buffer in front of every endpoint still
below 5 ps at FF, routes the touched nets again, and then swaps SLVT cells
whose every pin keeps 40 ps of setup at SS back to LVT, in batches that are
undone when a bound is broken. It fails on a router violation, on negative
setup at SS or on negative hold at FF. After the tree the constraints are read
again, so that the port budgets take the tree's mean arrival; every port
delay of the first reading is unset before, since the budgets that the SDC
adds with ``-add_delay`` would otherwise stand beside the first reading's,
which count from the bare clock edge (``runs/layout_r12.rst``). Signals route on M2 to M7 and clocks
on M5 to M7. The kit has no antenna rules, so the antenna rounds find
nothing to mend, and it has no metal fill for this flow, so the fill
stage places filler cells only. The hand-off views are the GDS, an
abstract LEF, Liberty for the slow, typical and fast corners (each written
in a session of its own, without port drivers), the netlist, SPEF for each
corner and the three mode SDCs.

8 Checks
========

``scripts/check_floorplan.tcl`` (``make layout-check``) holds the layout
and the flow settings to the targets of Table 8.1, reading each DEF in an
OpenROAD session of its own. A part that cannot run counts as failed.

.. table:: Table 8.1 Floorplan check

   ==================  =================================================================
   Item                Target
   ==================  =================================================================
   settings            start utilization 0.66, MAX_ROUTING_LAYER M7, 80 chains of at
                       most 450, MIN_ROUTING_LAYER within M1 to M7
   start_utilization   cells and macros over the core at the floorplan, 66% +- 0.5%
   core_aspect         1.0 to 1.5
   macros              R0 or MY, on the manufacturing grid, pins on the M4 tracks, inside
                       the core, no overlap
   pin_keepouts        a soft blockage on every macro's pin edge
   short_rows          no row under 14 um
   pin_sides           each port on its edge, on M1 to M7
   supply_pins         on M9
   macro_halos         no placed cell within 1.08 um of a macro
   gate_test_enables   the OCCs' gates and the gates in front of macros keep their tie
                       low, every other clock gate takes scan_en through buffers and
                       inverter pairs
   scan_chains         80 chains traced from scan_in[i] to scan_out[i], each of one OCC's
                       domain, at most 450 flops, no OCC or reset flop, no tail on a
                       synchronizer's first stage, every scan flop on a chain
   chain_report        the stitcher's report lists the same count
   signal_layers       no signal wire above M7 (routed layout)
   slvt_share          SLVT cells at most 35% (routed layout)
   ==================  =================================================================

``scripts/check_clocks.tcl`` (``make clock-check``) measures insertion from
port to every register and macro clock pin and the skew of each tree, in
each mode at SS and FF, with the final parasitics. Each mode's SDC holds an
OCC gate's enable by case analysis, after which the timer passes no edge
through the gate, so the script creates one clock at a time on its port,
holds the other clock ports at 0 and times the gate that the mode opens:
clk_core and clk_rx through the functional gates in func and capture,
clk_shift through the shift gates in shift. Each clock is timed in an
OpenROAD session of its own.
