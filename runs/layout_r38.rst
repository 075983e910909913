.. ============================================================================
.. layout_r38.rst : layouts at 606 ps for the 1.65 GHz grade
.. ============================================================================

===========================================================
Runs layout_r38 to layout_r42: the layout closed at 606 ps
===========================================================

1 Synthesis at 606 ps
=====================

The flow SDC sets clk_core to 606 ps from synthesis on. Table 1 gives each
synthesis at that period, with the starting utilization that the pinned
core (3,902 sites, 210.71 x 256.50 um) gives it. The floorplan check's
window is 65.5% to 66.5%. The estimate is the note FLOW-040 of the
synthesis log, which counts wires, the clock tree and port buffers.

.. table:: Table 1. Synthesis at 606 ps

   ===========================================  ========  ===========  ===========  =================
   Netlist                                      Cells     Area (um2)   Estimate     Start utilization
   ===========================================  ========  ===========  ===========  =================
   release 1.2.1 at 678 ps (for comparison)     107,272   33,210.0     -140 ps      66.00%
   release 1.2.1's RTL at 606 ps                108,556   33,335.4     -248 ps      66.23%
   the same with SLVT logic cells as well       106,719   32,971.4     -160 ps      65.56%
   OCC wait of 20 (layout_r38 to layout_r40)    107,981   33,276.5     -226 ps      about 66.1%
   lane frame wait (layout_r41)                 109,736   33,332.3     -225 ps      66.23%
   two-period shift bound (layout_r42)          110,257   33,351.7     -252 ps      66.26%
   registered read address in fft_bf_reg        not kept  (-420 um2)   not read     65.48%, outside
   ===========================================  ========  ===========  ===========  =================

With SLVT logic cells the netlist was 364 um2 smaller, but the tree step's
repair stood at -44 ps after eight rounds where the LVT netlist's reached
-20 ps, so synthesis keeps LVT and leaves SLVT to the layout's repair. The
netlist moves by up to 1.5% in cells and area with changes that touch a
few registers, in units that the change does not touch. A registered read
address of the transform's register delay lines (the drain flag leads the
worst paths of ``u_fft.u_stage3``) took 420 um2 off the netlist and its
starting utilization below the window, so it was not kept.

The netlist of layout_r42 has 110,257 cells, 257 over the plan's 110,000.

2 Layout runs
=============

Each run is ``make layout`` at eight threads of the layout. Setup and hold
are the ECO stage's, with the routed extraction and the flow SDC. Clock
figures come from the project's clock check on the final layout. Before
each next run the worst paths (``scripts/worst_paths.tcl``), the ECO report
and the clock check were read.

.. table:: Table 2. Runs and results

   ==========  =========================================  ===========  ============  ========================================
   Run         Change                                     Core skew    Setup SS /    Verdict
                                                          SS / FF      hold FF
   ==========  =========================================  ===========  ============  ========================================
   layout_r38  606 ps, pinned core, ICGx2 macro gates,    42 / 32 ps   +0.3 /        an SRAM pin 1 ps late at SS; sign-off
               ECO reads late arrivals                                 +5.4 ps       hold in shift at FF -0.6 ps (rx_data)
   layout_r39  gate tap targets -8 / +10 ps               38 / 34 ps   +3.1 /        a register file 4 ps early at FF, an
                                                                       +6.4 ps       SRAM pin 0 ps late at SS
   layout_r40  targets -10 / +7 ps; the ECO steps a       43 / 33 ps   +5.1 /        clock check 27 of 27
               buffer until its pin is inside; 12 ps                   +5.7 ps
               hold from ports
   layout_r41  the lane's frame wait (new RTL)            not read     -19.9 ps      ECO fails: fft stage 3 paths from
                                                                                     clk_shift into clk_core
   layout_r42  flow bound from clk_shift into clk_core    49 / 29 ps   +4.95 /       release layout; clock check 27 of 27
               at two core periods                                     +5.22 ps
   ==========  =========================================  ===========  ============  ========================================

In layout_r38 the register files' clock gates, now ICGx2, drove their pins
at 161 ps of slew at SS, against 311 to 315 ps with ICGx1 in release 1.2.1
and the 288 ps that the clock check allows. The ECO stage read the SRAM pin
of ``u_accum`` macro 3 at 354.8 ps against registers that ended at
353.8 ps (both late arrivals at SS, with derates), and its early buffer was
already the largest, so the tap targets of the gated macros moved 8 ps
ahead. That overshot at FF in layout_r39, and the ECO stage undid a buffer
step that improved a pin without bringing it fully inside; it now keeps
stepping until the pin is inside and undoes only a step that takes the
other corner within its margin. Sign-off read the shift-mode hold of the
ingress flops 0.6 ps short (``rx_data[12]``) where the ECO had read more
than 5 ps, because the shift SDC times the tester's inputs from the mean of
all clk_shift registers and the ingress flops sit late on the rx tree, so
ends fed from ports keep 12 ps at FF.

In layout_r41 the routed paths of ``u_fft.u_stage3`` read -19.9 ps from
the drain flag, launched by clk_shift, into the delay-line words, captured
by clk_core, against +1.3 ps for the same paths on clk_core alone. The
timer takes no common-path credit between two clocks on one tree, which
the flow SDC bounded at one core period. The OCC's wait leaves 20 core
periods between the last shift edge and the launch pulse, so the flow's
bound became two periods (sign-off's mode constraints never time these
paths).

3 Release layout, layout_r42
============================

Commit ab24be0. Global routing ended with 26 tracks of overflow on 26
gcell edges, and detailed routing and the ECO's routing with no violation.
The ECO inserted one hold buffer, swapped 6,287 SLVT cells back to LVT and
stepped the early buffers of the lane's stage 1 register file down two
sizes.

.. table:: Table 3. Stages of layout_r42, slow corner, flow SDC at 606 ps

   =====================  ========  ======  ===========  ==========  =========
   Stage                  Cells     SLVT    Utilization  Setup WNS   Hold WNS
   =====================  ========  ======  ===========  ==========  =========
   global placement       118,564   16.9%   67.7%        -388.4 ps   +6.7 ps
   placed, detailed       118,805   17.0%   67.7%        -173.8 ps   +6.7 ps
   tree and its repair    125,726   20.7%   69.2%        +3.4 ps     +14.6 ps
   routed                 127,379   17.8%   69.5%        +5.0 ps     +18.0 ps
   =====================  ========  ======  ===========  ==========  =========

Placement times with ideal clocks and repairs only slew and load, so its
figure is the netlist's before timing repair. The first timing repair runs
after the tree, with placement parasitics, propagated clocks, scan flops,
clock gates, derates and uncertainty, and it reached +3.4 ps, within the
plan's 5% of the period (-30 ps) before routing.

Table 4 lists the worst clk_core path of each pair of units at SS, at each
grade's period, on the placed (before repair) and routed databases
(``scripts/worst_paths.tcl``, the flow SDC with the grade's period).

.. table:: Table 4. Worst paths by unit, slow corner

   ====================================  ===========  ===========  ===========  ===========
   Units                                 Placed       Placed       Routed       Routed
                                         606 ps       678 ps       606 ps       678 ps
   ====================================  ===========  ===========  ===========  ===========
   lane -> lane                          -173.8       -101.8       +7.1         +79.1
   fft twiddle 3                         -125.9       -53.9        +9.1         +81.1
   fft twiddle 2                         -109.2       -37.2        +8.8         +80.8
   fft -> fft energy                     -80.0        -8.0         +12.2        +84.2
   fft stage 3                           -79.7        -7.7         +5.0         +77.0
   fft twiddle 1                         -77.9        -5.9         +10.9        +82.9
   tracker                               -74.0        -2.0         +16.7        +88.7
   fft stage 8                           -50.7        +21.3        +12.8        +84.8
   scheduler                             -45.4        +26.6        +13.1        +85.1
   fft stage 4                           -44.3        +27.7        +6.0         +78.0
   ====================================  ===========  ===========  ===========  ===========

The placed worst paths are the transform's complex multipliers (the
lane's twiddle stage of 128 and the forward transform's three twiddle
stages), whose full adders drive 9 to 10 fF at 230 to 270 ps of slew
before repair, and the delay-line words of the forward transform's
register stages. Repair after the tree sizes them and swaps them to SLVT;
none stayed outside -30 ps, so the RTL took no change for timing.

Figures not read in this run: power and drop, which the sign-off gives.

4 ECO stage again, layout_r43
=============================

A first whole sign-off on layout_r42 failed electrical alone: a BUFx2 that
the Vt recovery had swapped to LVT (``rebuffer11227``, into two SRAM data
pins) read 324.8 ps of slew at SS against 320 ps, where this stage's own
extraction had read 275 ps on its SLVT form, and timing repair had left
scan_en driving a synchronizer flop directly beside two buffers. The ECO
stage now buffers such input ports again (scan_en and six scan inputs),
takes a buffer or inverter above 260 ps to the next size, and keeps cells
above 200 ps in SLVT. Commit f7b27d4 reran it on layout_r42's routed
database at eight threads (``make layout-views``; the report equals the
one of a run at six threads): setup +4.14 ps at SS and hold +5.17 ps at FF
in the flow's extraction, one hold buffer, 6,155 cells back to LVT, and
the lane's stage 1 register-file buffers two sizes down. The clock check
passed 27 of 27 (skew 49 ps at SS, 29 ps at FF, gated pins 1 ps and 6 ps
inside), the views stage read back all 20 views, and the floorplan check
19 of 19. The hold census counts 4,879 hold buffers.
