.. ============================================================================
.. macros_r1.rst : macro clock edges, read setup and input hold
.. ============================================================================

=========================================================================
Run macros_r1: register-file clock edges, read setup and input hold
=========================================================================

1 Runs
======

The edge monitor (``make macro-edges``) ran the workload bench run
(134,441 cycles) on the RTL of release 1.1 (commit 2b2f1d9, by
``EDGES_REV=2b2f1d9``) and on the RTL with the gated register files
(commit 756c418), in Verilator and in the four-state simulator, which
gave identical counts. The macro path report (``make macro-paths``) timed
the layout of layout_r29 (release 1.1) and of layout_r37 (release 1.2),
func mode, with the routed SPEF.

2 Clock edges against accesses
==============================

Each register-file view charges 1.345 pJ on every edge of each clock pin.
Table 1 gives the rising edges at each pin over the workload against the
cycles with that port's enable high. A pin saw no cycle with its enable
high and no edge in either release, and release 1.2 adds no edge without
an enable at a gated pin.

.. table:: Table 1. Edges at the register-file clock pins over the workload

   ==================================  ===========  =================  ===========
   Pins (wclk / rclk)                  Release 1.1  Enabled cycles     Release 1.2
   ==================================  ===========  =================  ===========
   forward transform stage 1           134,440      28,416 / 28,416    28,416
   forward transform stage 2           134,440      28,416 / 28,416    28,416
   RE buffer 0                         134,440      6,000 / 12,120     6,000 / 12,120
   RE buffer 1                         134,440      6,000 / 8,080      6,000 / 8,080
   RE buffer 2                         134,440      6,000 / 12,120     6,000 / 12,120
   lane transform stage 1              134,440      67,220 / 67,220    67,220
   lane transform stages 2 and 3       134,440      134,439            134,440
   span store                          134,440      3,232 / 19,392     3,232 / 19,392
   all 18 register-file pins           2,419,920    858,804            858,808
   the 14 gated pins                   1,882,160    321,044            321,048
   ==================================  ===========  =================  ===========

The four edges above the enabled cycles are those of stages 2 and 3, which
run free and see one edge in the first cycle after reset. The five
256x256 SRAMs were gated in release 1.1 already (256 edges each in the
profile memories, the reset sweep, and 20,068 in the beam table).

3 Read setup and input hold
===========================

Table 2 gives, for each macro, the worst setup slack at SS of the read
paths into the wrapper's read register, and the worst hold slack at FF
over its input pins. No input of either layout has less than 5 ps.

.. table:: Table 2. Read setup at SS and input hold at FF (ps)

   ==========================================  ==========  ==========  ==========  ==========
   Macro                                       Setup 1.1   Setup 1.2   Hold 1.1    Hold 1.2
   ==========================================  ==========  ==========  ==========  ==========
   lane transform stage 1 (gated in 1.2)       371.4       355.5       27.8        32.2
   lane transform stage 2                      388.9       402.5       24.8        27.6
   lane transform stage 3                      381.6       389.3       26.1        24.5
   span store (gated in 1.2)                   400.1       334.9       27.9        28.5
   profile memory 0                            212.9       204.2       36.6        28.3
   profile memory 1                            345.7       328.4       26.2        31.9
   profile memory 2                            235.5       213.2       37.9        21.9
   profile memory 3                            336.8       330.2       22.0        25.2
   forward transform stage 1 (gated in 1.2)    378.6       344.3       26.7        30.3
   forward transform stage 2 (gated in 1.2)    377.7       339.1       23.6        30.0
   RE buffer 0 (gated in 1.2)                  384.7       349.0       27.2        23.1
   RE buffer 1 (gated in 1.2)                  385.8       347.9       29.6        20.7
   RE buffer 2 (gated in 1.2)                  383.1       343.0       26.9        24.5
   beam table                                  363.1       322.4       28.6        31.9
   ==========================================  ==========  ==========  ==========  ==========

The gated register files lose 34 to 65 ps of read setup, because their
pins now hang 16 ps behind the registers' mean at SS by design of the
tap targets (runs layout_r30 to layout_r37), and keep at least 334 ps.
Their input hold changes by -7 to +7 ps.

4 Not run
=========

The edge counts come from the RTL, not the routed netlist. The capture
check (``make capture-pulses``) covers the synthesized netlist in capture
mode.
