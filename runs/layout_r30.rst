.. ============================================================================
.. layout_r30.rst : register-file gates, gated macro taps and hold
.. ============================================================================

===========================================================================
Runs layout_r30 to layout_r37: register-file gates, macro taps and hold
===========================================================================

1 Runs
======

These runs took the netlist of the gated register files (commit 756c418,
107,272 cells in the synthesis report) to GDS with ``make layout`` at a
fixed eight threads of the layout. Each changed the clock step, the hold
repair or the ECO stage, as Table 1 lists. Routed figures come from the
project's clock check (``make clock-check``) and hold census (``make
hold-census``) on the final database, setup and hold from the ECO stage's
extraction. Before each next run the worst paths (``stage_5_route.rpt``),
the global router's overflow lines and the tree's log were read. In
layout_r37 global routing ended its passes with 22 tracks of overflow on
21 gcell edges, and detailed routing and the ECO's routing ended with no
violation.

.. table:: Table 1. Runs and results

   ==========  ===========================================  ===========  ===========  ==========  ==========================
   Run         Change                                       Core skew    Hold         Setup SS /  Verdict
                                                            SS / FF      buffers      hold FF
   ==========  ===========================================  ===========  ===========  ==========  ==========================
   layout_r30  gated macros tapped on the feeding           not read     not read     not read    stopped in the tree step:
               registers' clock path, taps 30 ps ahead                                            macros 87 to 157 ps late
   layout_r31  taps 110 ps ahead, -balance_levels, scan     69 / 41 ps   8,062        not read    a register file 21 ps
               chains along a walk of the tree                                                    late at SS
   layout_r32  delay cells for the post-tree hold repair,   46 / 42 ps   4,816        +14.2 /     a register file 10 ps
               no -balance_levels, window 5 to 20 ps late                             +5.1 ps     early at FF
   layout_r33  tries timed at both corners, buffer sizes,   50 / 42 ps   5,198        +15.4 /     an SRAM gate 12 ps early
               nearby taps too, skew bound 30 ps                                      +6.4 ps     at FF
   layout_r34  a target for each corner, bound 35 ps        not read     not read     -0.78 ps    ECO fails on setup
                                                                                                  (a transform path)
   layout_r35  setup repair keeps 10 ps                     48 / 34 ps   5,385        +18.95 /    a register file 5 ps
                                                                                      +5.04 ps    early at FF
   layout_r36  ECO resizes an early macro buffer            48 / 34 ps   not read     +18.99 /    unchanged: the ECO read
                                                                                      +5.24 ps    5 ps less early
   layout_r37  ECO's fast margin 10 ps; 13 buffers          50 / 33 ps   5,397        +17.51 /    release layout; three
               resized                                                                +5.13 ps    pins 2 to 4 ps early at FF
   ==========  ===========================================  ===========  ===========  ==========  ==========================

2 Taps of the gated macros
==========================

Release 1.1 searched the taps within reach of each gated macro and kept
the one whose arrival landed in a window. Release 1.2 has 19 gated macro
clock pins (five SRAMs, seven register files with two pins each), and the
search found no early tap at the north end. The tap is now taken on the
clock path of the registers that drive the macro's inputs (the ancestors
of their leaves in the tree), so that the derates act only below the tap.
layout_r30 asked those taps to run 30 ps ahead of the registers' mean, and
the branch (buffer, wire to the gate, clock gate and the macro pin) took
120 to 180 ps at SS, so every macro ran late::

   Clock: u_accum_u_loop_g_macro_0_u_ram_u_gate_u_gate tried 2 feeder taps, ahead -144.3 -117.7 ps

With taps at least 110 ps ahead (layout_r31) the choices came within
5 to 46 ps. Routed, each branch then ran 18 to 28 ps further ahead of the
registers at FF than at SS, because the tree shrinks less than the branch
from the slow to the fast corner. A window at SS alone therefore left the
pins early at FF (layout_r32, 10 ps before the first register), and one
target for both corners could not be met (layout_r33, misses of 5 to
21 ps). From layout_r34 each try is timed at both corners against its
own target (16 ps behind the mean at SS, 2 ps ahead at FF), with four
buffer sizes, and the worse corner counts. The misses fell to 2 to 12 ps.
Routed pins still came 5 ps early at FF, so the ECO stage resizes an
early macro's buffer on the routed database (layout_r36, layout_r37). The
ECO reads the pins with the flow's constraints and both corners loaded,
and there they stood inside the span while the clock check, one corner and
one clock a session, found them early. With its fast margin widened to
10 ps it resized 13 buffers, yet three pins stay early at FF in the
release layout:

.. table:: Table 3. Gated macro pins outside the registers' span, layout_r37

   ===============================================  ===========  ===========  =================
   Pin                                              SS (ps)      FF (ps)      FF span of the
                                                                              registers (ps)
   ===============================================  ===========  ===========  =================
   u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk       335.3        190.0        193.9 to 222.6
   u_rebuf.g_macro[0].u_ram.u_macro/rclk            344.9        191.5        193.9 to 222.6
   u_rebuf.g_macro[0].u_ram.u_macro/wclk            346.5        191.8        193.9 to 222.6
   ===============================================  ===========  ===========  =================

At SS the registers span 304.0 to 354.0 ps. Relative to the registers'
mean, these branches run 35 to 37 ps further ahead at FF than at SS, and
the span leaves 42 ps for that, so a pin fits only in a window of about
5 ps, finer than a tree level or a buffer size (the RE buffer's pins are
on the smallest buffer). The clock check therefore fails at FF in every
core mode (21 passed, 3 failed). A delay element sized for each pin from
the check's own reading, in the ECO, is the fix not yet made.

3 Hold buffers
==============

The hold census counts each buffer once, in the first class of the
endpoints it serves. Table 2 gives it for release 1.1 and these runs.

.. table:: Table 2. Hold buffers by class (buffers / endpoints)

   ====================  ============  ============  ============  ============  ============
   Class                 layout_r29    layout_r31    layout_r32    layout_r33    layout_r35
   ====================  ============  ============  ============  ============  ============
   macro input           3,008/1,299   4,064/1,710   1,505/1,699   1,799/1,741   1,892/1,776
   scan input, shift     2,385/2,085   986/904       968/884       969/904       945/873
   register behind gate  1,585/1,298   1,887/1,090   1,458/981     1,474/963     1,553/988
   crossing              62/41         115/47        65/33         102/53        142/61
   rest                  1,125/762     1,010/822     820/709       854/714       853/740
   total                 8,165         8,062         4,816         5,198         5,385
   ====================  ============  ============  ============  ============  ============

Scan inputs: the chains were ordered by latency alone, which joined
flops whose leaves part near the root, so derates on the unshared clock
path asked a buffer at 2,085 scan inputs. Ordered along a depth-first walk
of the tree, most hops join flops of one leaf, and 873 to 904 inputs need
one.

Macro inputs: the views ask 50 ps of hold at every corner, and with
buffers alone each repaired pin took 2.4 of them. The kit's delay cells
(HB1xp67 to HB4xp67, barred by the platform with every ``*xp*`` cell) are
freed for the repair after the tree only, and each pin then takes about
one. The count follows the macros' position at FF: it rose from 1,505 to
1,892 as the taps moved the pins later to stay inside the registers' span.

Registers behind a gate: ``-balance_levels`` raised them from 1,585 to
1,887 and spread the registers to 48 ps at SS, so it was dropped. Their
clock is not late (at FF the gated registers' mean is 3 to 5 ps earlier
than the free ones'), and 1,253 of the 1,553 buffers follow logic. Their
paths are short because clock gating removed the feedback multiplexer
that stood in front of each bit.

Crossing and the rest: paths between leaves that part high in the tree
and from the reset synchronizers. They were not changed.

4 Setup at the routed extraction
================================

layout_r34 read +11.8 ps at global route and -1.1 ps after extraction on
one forward-transform path::

   u_fft.u_stage8.out_im[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  956.9  958.0   -1.1 (VIOLATED)

and the ECO stage stopped on it. Setup repair now keeps 10 ps
(``SETUP_SLACK_MARGIN``), and layout_r35 ended at +18.95 ps.

5 Not done
==========

The aim of 45 ps of core skew at SS is missed: 46 to 50 ps in these runs,
40 ps in layout_r29. A bound of 30 ps gave 50 ps and ``-balance_levels``
48 ps. The late end is set by registers behind the bank gates (354 ps
against 345 ps for free registers). The aim of 4,100 hold buffers is
missed (section 3). Congestion maps were read as reports, not as pictures.
