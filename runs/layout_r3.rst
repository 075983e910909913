.. ============================================================================
.. layout_r3.rst : one lane to detailed routing, router stuck at macros
.. ============================================================================

===========================================================
Run layout_r3: one lane, detailed routing stuck at macros
===========================================================

1 Run
=====

The netlist at LANES = 1 (111,711 cells, 28,441 registers) and the flow SDC
with the cross-clock hold exceptions were taken from floorplan to detailed
routing. The core came to 210.55 x 256.50 um (aspect 1.22): 19,237 um2 of
cells with scan and 16,399 um2 of macros at 66%. 28,413 flops were swapped
and stitched into 80 chains: 76 of the core domain with 354 or 355 flops
and 4 of the rx domain with 374 or 375.

Table 1 gives the timing at SS and FF with the flow SDC.

.. table:: Table 1. Timing by stage

   =======================  ==========  ===========  ==========  ==========
   Stage                    Setup WNS   Setup TNS    Hold WNS    Hold WNS
                            SS (ps)     SS (ps)      SS (ps)     FF (ps)
   =======================  ==========  ===========  ==========  ==========
   Global placement         -227.1      -13,542
   Placement, repaired      -27.3       -378
   Clock tree, repaired     +13.5       0            +16.7       +7.7
   Global route             +10.4                    +19.7       +10.0
   =======================  ==========  ===========  ==========  ==========

The placed figure meets the first-pass aim of -34 ps (5% of the period).
The worst placed paths are the forward transform's twiddle products:

::

   u_fft.u_twiddle1 -> u_fft.u_twiddle1      81 endpoints within 34 ps, worst -27.3 ps
   u_fft.u_twiddle2 -> u_fft.u_twiddle2      89 endpoints, worst -15.6 ps
   g_lane[0].u_lane -> g_lane[0].u_lane     214 endpoints, worst +1.0 ps
   u_fft.u_twiddle3 -> u_fft.u_twiddle3      81 endpoints, worst +5.1 ps

Before placement repair the lane's paths lead (-227 ps), as in layout_r1.

2 Failure
=========

Global routing ended with 48 overflowed gcell edges and the router left
931 violations after four rounds:

::

   [WARNING DRT-9910] 931 violations are left after 4 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count no longer falls.

928 of them lay at x = 40.5 um, the pin edge of the RE buffer column (R0,
pins west). They are M4 shorts, spacing and end-of-line faults between
signal wires and the macros' own VDD and VSS M4 pins, which start 48 nm in
from the pin edge:

::

   violation type: Short
     srcs: net:_028754_ net:VSS
     bbox = (40.5680, 77.9040) - (40.5850, 77.9280) on Layer M4

The router reaches each M4 pin (24 nm wide at the edge) from an M3 track.
The column stood at x = 40.520 um, where the nearest M3 track runs at
40.545 um, so the via's M4 enclosure reached past 40.568 um into the supply
pins. The lane's R0 macros at x = 30.520 um have an M3 track at 30.519 um,
on the pin edge, and routed clean.

3 Fix
=====

Every macro's pin edge is now put on an M3 track, moving the macro by less
than one track pitch (36 nm) towards its pin side (``flow/macros.tcl``), and
the floorplan check holds each pin edge to the M3 tracks. In the same
change each rail's M8 and M9 straps went to an 8 um pitch, so that every
bump pad covers two straps of its rail, and the bumps to a centred 25 um
lattice, which gives both rails 20 pads. Run layout_r4 follows.

4 Not checked
=============

The clock check, the final stage and the views were not run on this
layout.
