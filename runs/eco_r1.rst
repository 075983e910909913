.. ============================================================================
.. eco_r1.rst : metal-only change of three register-file clock pins
.. ============================================================================

=====================================================================
Run eco_r1: metal-only change of three register-file clock pins
=====================================================================

1 Run
=====

Release 1.2 (commit fdeea35, layout_r37) passes sign-off, but the project's
clock check fails its gated-macro item at FF in the func, shift and capture
modes of the core tree. Three register-file clock pins arrive before the
first register of the core tree at FF:

.. table:: Table 1. The three pins in release 1.2 (clock check, func mode)

   =============================================  ========  ========
   Pin                                            SS (ps)   FF (ps)
   =============================================  ========  ========
   u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk     335.3     190.0
   u_rebuf.g_macro[0].u_ram.u_macro/rclk          344.9     191.5
   u_rebuf.g_macro[0].u_ram.u_macro/wclk          346.5     191.8
   registers' span                                304.0     193.9
                                                  to 354.0  to 222.6
   =============================================  ========  ========

Release 1.2 is frozen, so the change was made in metal only, on its routed
database, by the stage ``make layout-clock-eco`` (``flow/clock_eco.tcl``,
``scripts/clock_eco.py``) under the sign-off configuration
``signoff/ssbm_eco.toml``. The stage ran twice as ``make layout`` runs it,
at eight threads of the layout, with its report
``build/layout/reports/asap7/ssbm/eco/clock_eco.rpt``. The first run
(commit 3cb0c3a) took detours of the gates' output wires, which the
sign-off then failed on slew (run signoff_r12). The second run (commit
47c09fe) adds stubs to the gates' clock input wires, and is release 1.2.1.

``make layout`` first rebuilt release 1.2's database. A clean clone of
commit fdeea35 built with ``make layout`` gave the same final DEF and
routed netlist, byte for byte, and the same GDS apart from the time stamps
in its headers (``scripts/gds_digest.py`` zeroes them)::

   837a994ffadc9a5ae16e4e68077440bba0e2f9fe  ssbm_final.def   (both builds, sha1)
   645b01d02366b25c0e3bfffdec2d5c4509c93947  ssbm_routed.v    (both builds, sha1)
   7b0628b42a903e8651c55a2be5577f22c28e6e2b  ssbm_final.gds   (both builds, digest without dates)

2 The two readings
==================

The ECO stage of release 1.2 (``flow/eco.tcl``) read the three pins with
the flow's constraints and both corners loaded and found them inside the
span, while the clock check reads them 2 to 4 ps early. One experiment
(``scripts/eco_readings.tcl``) read the same database
(``6_final.odb`` of layout_r37, with its final SPEF) in six sessions,
changing one factor at a time. It prints the early arrival
(``arrival_min_rise``), which the ECO compares, and the late one
(``arrival_max_rise``), which the clock check compares, at the fast corner.
In the sessions with both corners loaded only the early figure is that of
the fast corner. Pins are given as their distance from the first register,
positive inside the span:

.. table:: Table 2. Readings at FF of the same database (ps)

   ==============================  ===============  ==================  ==================
   Session                         First register   Pins, early         Pins, late
                                   early / late     (FFT, rclk, wclk)   (FFT, rclk, wclk)
   ==============================  ===============  ==================  ==================
   both corners, flow SDC (ECO)    178.5 / none     +1.1 +1.1 +1.5      none
   FF alone, flow SDC              178.5 / 210.6    +1.1 +1.1 +1.5      -4.1 -2.6 -2.2
   both corners, no SDC            185.7 / none     +1.1 +1.2 +1.6      none
   FF alone, no SDC (the check)    185.7 / 194.0    +1.1 +1.2 +1.6      -4.0 -2.5 -2.2
   FF alone, no SDC, no coupling   179.8 / 187.5    +2.9 +2.7 +1.3      -1.6 -0.2 -1.7
   FF alone, no SDC, no SPEF       110.8 / 116.5    -5.6 +20.2 +20.2    -9.6 +17.9 +17.9
   ==============================  ===============  ==================  ==================

Lines of the four main sessions::

   READING both_sdc first register  min   178.5  max   333.3
   READING both_sdc u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk   min   179.5  max   366.1  min to first   1.1
   READING fast_sdc first register  min   178.5  max   210.6
   READING fast_sdc u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk   min   179.5  max   206.5  min to first   1.1
   READING both     first register  min   185.7  max   304.0
   READING both     u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk   min   186.8  max   335.3  min to first   1.1
   READING fast     first register  min   185.7  max   194.0
   READING fast     u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk   min   186.8  max   190.0  min to first   1.1

The cause is the kind of arrival, not the corners or the constraints.
Loading both corners leaves every early figure as it is (185.7 and 186.8
ps either way), and the flow's constraints move the pins and the registers
alike (+1.1 ps with and without them). The timer's late arrival at one
corner stands 8.3 ps after its early one at the first register, but only
3.2 to 4.6 ps after it at the three pins, so the pins lie 1.1 to 1.6 ps
inside the span by the early reading and 2.2 to 4.0 ps before it by the
late one. Leaving out the couplings or all wires does not remove the
difference, so it comes from the early and late delays of the cells, which
the tree's many buffer levels collect more of than the short branch of a
gated pin. The late figures of these sessions equal the clock check's to
0.1 ps.

The fix of the flow's reading waits for the next full layout: the ECO
stage's span test must read late arrivals, pins and registers alike, in a
session of the fast corner alone, as the clock check does. Its 10 ps fast
margin, which was added to cover the difference (layout_r36), can then go.

3 Candidates
============

For each pin the stage timed its candidates in the clock check's own
sessions: ``scripts/check_clocks.tcl`` with one corner and one clock a
session (clk_core for func and capture, clk_shift for shift), the final DEF
and SPEF, and no SDC. Each candidate was made on the release DEF with every
other net converted to special wiring of the same shapes, so that the
router held them fixed, then routed, spliced into the release DEF
(``scripts/def_splice.py``) and extracted as the flow's final report
extracts: the rules file with the libraries, the flow's constraints and
propagated clocks loaded and the flow's layer and via resistances set.
Extracted so from the unchanged DEF, the release gives the flow's SPEF to
the last digit of every net's total resistance and capacitance. Without the
timing context the same extraction read the vias up to a third higher, and
with the layer resistances but no timing context about half the resistance,
which moved the whole tree by 6 ps. The margin is the smaller distance to
the ends of the span over the four sessions, negative outside.

3.1 First run: detours of the gates' outputs
--------------------------------------------

The first run tried a detour of the wire from each gate's output (GCLK) to
its macro pin, round a strip blocked on M1 to M7 across the straight way
(reach in um), the group's spare BUFx2, its INVx2 and NOR2x1 (EC-5), and a
tap one tree level further down (estimated from the release's arrivals at
the nearest load of that net, not routed). It took the detours, 5.4 to
17.5 um of added wire, with 1.3 ps of margin at least:

.. table:: Table 3. Candidates of the first run (clock check's sessions, ps)

   =======  =========  =====  ======  ======  ========  ========  ======
   Pin      Candidate  Value  SS      FF      SS shift  FF shift  Margin
   =======  =========  =====  ======  ======  ========  ========  ======
   FFT      release           335.3   190.0   332.6     188.4     -3.9
   wclk     tap        est.   378.2   220.5   375.6     218.9     -24.2
            detour     4.0    342.7   194.5   340.1     193.0     0.6
            detour     7.55   347.7   197.5   345.1     196.0     3.6
            detour     8.7    349.4   198.6   346.8     197.0     4.6
            BUFx2             305.4   179.2   302.8     177.6     -14.7
            INV, NOR2         366.2   204.8   363.6     203.2     -12.2
   RE 0     release           344.9   191.5   342.3     189.9     -2.4
   rclk     tap        est.   384.0   218.0   381.3     216.4     -30.0
            detour     3.19   354.4   197.0   351.8     195.4     -0.4
            detour     2.45   353.2   196.2   350.6     194.7     0.8
            detour     1.83   352.7   195.9   350.1     194.3     1.3
            BUFx2             311.8   179.1   309.2     177.6     -14.8
            INV, NOR2         373.3   204.9   370.7     203.3     -19.3
   RE 0     release           346.5   191.8   343.9     190.2     -2.1
   wclk     tap        est.   386.8   219.5   384.2     218.0     -32.8
            detour     2.66   352.1   195.6   349.5     194.0     1.7
            detour     2.7    351.6   195.2   349.0     193.7     1.3
            BUFx2             335.9   190.0   333.3     188.4     -3.9
            INV, NOR2         401.8   217.9   399.2     216.3     -47.8
   =======  =========  =====  ======  ======  ========  ========  ======

The spare BUFx2 is faster into the pin than the gate that it relieves, so
each pin moved earlier. The inverter and NOR2 add 15 to 30 ps at FF and 30
to 55 ps at SS, past the span's late end. The tap adds a whole tree level
(27 to 31 ps at FF). A Vt swap of the gate is no candidate (EC-1).

The sign-off of that change (run signoff_r12) failed its electrical check:
the three gates drive the 25 fF pins with an output slew at SS of 310.8,
314.4 and 312.6 ps in release 1.2 (the clock check's session), against the
libraries' default_max_transition of 320 ps, and the detours' 0.9 to 3 fF
of added wire raised it over the limit at all three, to 339.0 ps at worst
at sign-off.

3.2 Second run: slews, the gate's clock wire and stubs
------------------------------------------------------

The second run reads the slew at each gate's output, at its clock input
and at the macro pin in the SS sessions, and takes no candidate over
317 ps, 3 ps below the limit, since the session reads 1.5 to 2 ps above the
sign-off. The gates' outputs leave no room for capacitance, so two new
kinds of candidate delay the gate's clock input instead, on the wire from
the early buffer to the gate (270 um for the transform's gate, 52 um for
the RE buffer's). Capacitance added near the gate meets the whole wire's
resistance, so it delays the gate alike at both corners and leaves its
output slew as it is.

- feed: the wire's last few um near the gate are cut from the DEF and
  routed again round three walls about the gate's clock pin, open on the
  side away from the buffer (reach in um), while the rest of the tree wire
  stays as it is.
- stub: the wire's longest straight run is continued past its end nearer
  the gate by a straight stub (length in um). Nothing is routed again.

The detour of the gate's output now runs on M2 to M4, whose resistance for
a given capacitance is about twice that of M5. The feed reach and the stub
length were scanned on grids, the two RE buffer pins take their change
from one build because their gates stand side by side, and each pin's stub
length was then interpolated between the grid's lengths and the lengths
built together (``stub_mix``). A build whose route, rule check or
extraction fails is left out. Table 4 gives the candidates of the second
run, with the largest slew at SS of the three watched pins.

.. table:: Table 4. Candidates of the second run (clock check's sessions, ps)

   =======  ==========  =====  ======  ======  ========  ========  ======  =====
   Pin      Candidate   Value  SS      FF      SS shift  FF shift  Margin  Slew
   =======  ==========  =====  ======  ======  ========  ========  ======  =====
   FFT      release            335.3   190.0   332.6     188.4     -3.9    310.8
   wclk     detour      4.0    343.2   195.2   340.6     193.6     1.3     327.6
            detour      1.45   338.2   192.1   335.6     190.5     -1.8    316.7
            feed        2.0    337.5   191.9   334.8     190.4     -2.0    310.9
            feed        2.4    404.6   259.8   402.0     258.2     -50.7   440.0
            stub        6      337.8   192.1   335.2     190.5     -1.8    310.9
            stub        12     340.2   194.3   337.6     192.7     0.4     311.0
            stub        18     342.8   196.4   340.2     194.8     2.5     311.1
            stub        24     345.3   198.5   342.7     196.9     4.6     311.2
            BUFx2              305.8   179.7   303.2     178.1     -14.2   234.0
            INV, NOR2          367.1   205.7   364.5     204.1     -13.1   238.3
   RE 0     release            344.9   191.5   342.3     189.9     -2.4    314.4
   rclk     detour      3.19   356.3   198.3   353.7     196.7     -2.3    338.8
            detour      0.3    347.6   193.0   344.9     191.5     -0.9    317.8
            feed        2.0    348.8   193.8   346.2     192.2     -0.1    314.9
            feed        2.4    351.9   196.5   349.2     194.9     2.1     314.4
            stub        6      346.9   192.5   344.3     190.9     -1.4    314.5
            stub        12     349.2   193.7   346.6     192.1     -0.2    314.5
            stub        18     351.3   194.7   348.6     193.1     0.8     314.5
            stub        24     353.2   195.6   350.6     194.1     0.8     314.6
            stub        22.0   352.6   195.3   350.0     193.8     1.4     314.6
            BUFx2              310.4   178.6   307.8     177.1     -15.3   126.2
            INV, NOR2          373.4   205.1   370.8     203.5     -19.4   237.4
   RE 0     release            346.5   191.8   343.9     190.2     -2.1    312.6
   wclk     detour      2.66   353.8   196.5   351.2     195.0     0.2     328.2
            detour      0.7    349.8   194.0   347.2     192.5     0.1     319.5
            feed        2.0    354.0   197.9   351.4     196.3     0.0     312.8
            feed        2.4    355.7   198.9   353.1     197.3     -1.8    312.8
            stub        6      349.0   193.1   346.4     191.5     -0.8    312.7
            stub        12     351.5   194.4   348.9     192.8     0.5     312.7
            stub        18     353.9   195.6   351.3     194.0     0.1     312.7
            stub        24     356.3   196.7   353.6     195.2     -2.3    312.8
            stub        15.0   352.7   195.0   350.1     193.4     1.1     312.7
            BUFx2              329.7   187.7   327.1     186.1     -6.2    137.2
            INV, NOR2          392.7   215.3   390.0     213.7     -38.7   250.2
   =======  ==========  =====  ======  ======  ========  ========  ======  =====

The tap rows are those of Table 3. The 30 um stubs were left out: the RE
buffer rclk's stub reached another net's metal, and the extraction refused
the layout (RCX-0577). A feed's route answers its walls unevenly (the
transform's gate jumped from 1.9 to 69.8 ps later at FF between reaches of
2.0 and 2.4 um), and the two RE buffer gates' walls move each other's
wires. Within the slew limit only the stubs fit all three pins. The
transform's pin took the 24 um stub of the grid and the RE buffer's pins
the interpolated 22 and 15 um (``stub_mix``), with 4.6, 1.4 and 1.1 ps of
margin.

4 Change
========

Each pin's early-buffer wire got a stub. No cell was added, moved, resized
or used, and no wire was routed again: the final DEF differs from the start
by three wire segments, given in Table 5, all on M6 and M7. The 1,040 spare
cells stay on their tie nets.

.. table:: Table 5. Stubs of release 1.2.1 (DEF units of 1 nm)

   =========================================================  =====  ======================================
   Net (early buffer to gate)                                 Layer  Segment
   =========================================================  =====  ======================================
   u_fft_u_stage1_g_ram128_u_ram_g_gated_u_wgate_u_gate       M7     ( 20560 179984 ) ( * 203984 ), 24 um
   _early_clock
   u_rebuf_g_macro_0_u_ram_g_gated_u_rgate_u_gate             M6     ( 37072 88336 ) ( 15072 * ), 22 um
   _early_clock
   u_rebuf_g_macro_0_u_ram_g_gated_u_wgate_u_gate             M6     ( 37308 109712 ) ( 22308 * ), 15 um
   _early_clock
   =========================================================  =====  ======================================

The close-ups (``make layout-picture-change``, ``flow/picture_change.tcl``)
show these nets highlighted over the cells, release 1.2 first: the RE
buffer 0's two gate wires west of its macro, and the transform's gate wire
with its M7 trunk.

.. image:: ../doc/eco_rebuf_before.png
   :width: 200
   :alt: RE buffer 0 gate clock wires in release 1.2
.. image:: ../doc/eco_rebuf_after.png
   :width: 200
   :alt: RE buffer 0 gate clock wires in release 1.2.1
.. image:: ../doc/eco_fft_before.png
   :width: 200
   :alt: transform stage 1 write gate clock wire in release 1.2
.. image:: ../doc/eco_fft_after.png
   :width: 200
   :alt: transform stage 1 write gate clock wire in release 1.2.1

The router's rule check around each changed net on the spliced layout,
with every net ordinary again, found no marker. The flow's final report and
GDS steps then ran on the result as the layout variant ``eco``, whose SPEF
equals the stage's.

5 Checks before writing
=======================

The stage checked the change before it wrote the database::

   slow  clk_core  registers   304.0 to   354.0 (release   304.0 to   354.0), 16 other gated pins moved 0.00 ps at most
   fast  clk_core  registers   193.9 to   222.6 (release   193.9 to   222.6), 16 other gated pins moved 0.00 ps at most
   slow  clk_shift registers   301.4 to   351.4 (release   301.4 to   351.4), 16 other gated pins moved 0.00 ps at most
   fast  clk_shift registers   192.3 to   221.0 (release   192.3 to   221.0), 16 other gated pins moved 0.10 ps at most

   pin                                               SS      FF  SS shift  FF shift  margin   slew  release
   u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk     345.3   198.5     342.7     196.9     4.6  311.2    310.8
   u_rebuf.g_macro[0].u_ram.u_macro/rclk          352.6   195.3     350.0     193.8     1.4  314.6    314.4
   u_rebuf.g_macro[0].u_ram.u_macro/wclk          352.7   195.0     350.1     193.4     1.1  312.7    312.6

   whole clock check: 24 passed, 0 failed

Hold at FF was read in one session a mode with the sign-off constraints
and the FF libraries alone. The block's worst is unchanged in every mode
(func and capture +7.64 ps). In shift mode this session reads -4.81 ps,
before and after the change, at D pins of scan flops, which the sign-off
does not time while scan_en is high and passes. The stage therefore fails
a hold figure only where it is negative and below the release's. At the
two changed macros' inputs hold at FF went from 30.26 to 25.92 ps (the
transform's) and from 23.10 to 19.75 ps (RE buffer 0).

``make clock-eco-selftest`` forces the spare BUFx2 at every pin. The
stage then fails, with the pins outside the span and the whole clock check
failing (21 passed, 3 failed), and writes no database.

6 Release 1.2 and release 1.2.1
===============================

Table 6 compares the two releases. Pins, span and skew come from the
clock check (``make clock-check``) on each release's files, hold and read
setup at the two macros from the macro path report (``make macro-paths``),
worst setup and hold from the sign-off runs signoff_r10 and signoff_r13,
and the cell figures from the frozen check of signoff_r13.

.. table:: Table 6. Release 1.2 and release 1.2.1

   =============================================  ==========================  ==========================
   Figure                                         Release 1.2                 Release 1.2.1
   =============================================  ==========================  ==========================
   FFT stage 1 wclk, SS / FF (ps)                 335.3 / 190.0               345.3 / 198.5
   RE buffer 0 rclk, SS / FF (ps)                 344.9 / 191.5               352.6 / 195.3
   RE buffer 0 wclk, SS / FF (ps)                 346.5 / 191.8               352.7 / 195.0
   Registers' span, SS / FF (ps)                  304.0 to 354.0 /            304.0 to 354.0 /
                                                  193.9 to 222.6              193.9 to 222.6
   Clock check                                    21 passed, 3 failed         24 passed, 0 failed
   Core tree skew, SS / FF, func                  50 / 33 ps                  50 / 29 ps
   register-file pins, SS / FF                    304 to 352 / 190 to 203     304 to 353 / 194 to 203
   Gate output slew at SS (the three gates)       310.8, 314.4, 312.6 ps      311.2, 314.6, 312.7 ps
   Hold at FF, FFT stage 1 / RE buffer 0          30.3 / 23.1 ps              25.9 / 19.8 ps
   Read setup at SS, FFT stage 1 / RE buffer 0    344.3 / 349.0 ps            344.3 / 340.9 ps
   Worst setup at SS / hold at FF (sign-off)      +33.2 / +2.8 ps             +33.2 / +4.0 ps
   Frozen: cells added, removed, moved, resized   none                        0, 0, 0, 0
   Frozen: nets routed again                      none                        3, with a stub each
   Spare cells left                               1,040                       1,040
   =============================================  ==========================  ==========================

The clock check of release 1.2 failed its gated-macro item in the func,
shift and capture modes of the core tree at FF::

   FAIL  func     fast  clk_core   u_occ_core gated macros  19  registers   194 to   223 ps  worst u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk 190 ps, 4 ps early

On release 1.2.1 every item passes (run signoff_r13)::

   PASS  func     fast  clk_core   u_occ_core gated macros  19  registers   194 to   223 ps  worst u_accum.u_loop.g_macro[1].u_ram.u_macro/clk 194 ps, 0 ps inside
   PASS  func     slow  clk_core   u_occ_core gated macros  19  registers   304 to   354 ps  worst u_rebuf.g_macro[0].u_ram.u_macro/wclk 353 ps, 1 ps inside
   24 passed, 0 failed

The worst gated pin at FF is the accumulator's SRAM that was the tightest
in release 1.2 too (0.6 ps inside), and at SS the RE buffer's wclk (1.1 ps
inside). The sign-off's worst hold at FF reads +4.0 ps, against +2.8 ps for
release 1.2 (run signoff_r10, a register path), and its worst path is now
a shift-mode input (rx_data[45] to u_ingress.in_data[45]). Which release
1.2 path rose was not read.

7 Not done
==========

The tap candidate was estimated, not routed. The feed and stub candidates
are not among the plan's four kinds; they were added when the plan's kinds
failed the slew limit. The frozen configuration names every metal and via
layer but M6 and M7 as unchanged, because the sign-off holds every layer
that it names, and lists no layer that the change may touch. The stage's
own hold reading in shift mode differs from the sign-off's, as section 5
gives.
