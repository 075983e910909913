.. ============================================================================
.. signoff_r1.rst : first whole sign-off run on the routed layout
.. ============================================================================

============================================
Run signoff_r1: first whole sign-off run
============================================

1 Run
=====

The RTL at commit ff5aaa6 (the RTL freeze) was synthesized and taken
through the layout flow of commit 3227771 from floorplan to GDS in
build/layout at 03:35, with no router violation. A copy of its DEF, GDS and
synthesized netlist was judged by ``signoff run signoff/ssbm.toml -j 4`` in
all three modes at the SS, TT and FF corners. The run took 100 minutes and
ended as follows.

::

   SIGNOFF FAIL ssbm (not signed off): 21 passed; failed: structure,
   crossings, ir, slack, electrical, sdc, exceptions, record; open: mutants;
   not applicable: frozen, antenna, levels, faults

The record check failed because runs/signoff.csv did not exist yet.
Table 1 sorts the results by class.

.. table:: Table 1. Results by class

   ======================  =======  ===============================================
   Class                   Verdict  Items
   ======================  =======  ===============================================
   Function                pass     design, bench, gatesim, coverage
   Mutants                 fail     24 of 30 caught (bar 26), 17 of 20 control
   Equivalence             pass     equiv, rtl
   Structure               fail     three reserved tag inputs unread
   Crossings               fail     FIFO, snapshot and counter crossings unlisted
   Setup and hold          fail     scan_in to chain heads in func (-4.07 ns),
                                    removal of raw resets in shift (-69 ps), hold
                                    of rx inputs in shift (-17 ps)
   Clocks                  pass     21 of 21 items
   Electrical              fail     rst_core_n and rst_rx_n without port buffer
   Constraints             fail     sdc: scan_in input delay in func against the
                                    chain heads' clock; exceptions: four that
                                    match no path
   Placement and routing   pass     placement, macros, grid, routing
   Power and IR            fail     drop 3.49% on VDD and 3.89% on VSS (limit 3%)
   DRC and LVS             pass     drc, lvs
   ======================  =======  ===============================================

2 Report lines
==============

::

   FAIL  slack        45 of 63 items passed
     fail setup/func/SS: -4.0737 ns, scan_in[34] to u_fifo.words[6][35]$_DFFE_PP_/SI;
          80 of 59146 endpoints miss
     fail removal/shift/SS: -0.06937 ns, rst_core_n to u_rst_core.u_second/SETN
     fail hold/shift/SS: -0.01701 ns, rx_data[0] to u_ingress.in_data[0]$_DFF_P_/D
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 3.4911 % (at most 3), 24.4 mV at
          g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro
     fail drop/VSS: 3.8926 % (at most 3), 27.2 mV at u_fft.u_stage2.g_ram64.u_ram.u_macro
   FAIL  electrical   18 of 19 items passed
     fail port_buffers: 2 ports meet logic with no buffer or pad between:
          rst_core_n, rst_rx_n
   FAIL  crossings    5 of 9 items passed
     fail unlisted/func: 1292 crossings with no [[crossing]] entry
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed

3 Diagnosis and fixes
=====================

The scan inputs reach the chain heads' SI pins, whose Liberty arcs are not
conditioned on SE, so the tester's 4 ns on clk_shift was timed into
functional registers in func and capture. The func and capture constraints
now bound scan_in at one functional period after the tester's budget, as the
flow's own constraints did.

The flow's constraints carried no shift-mode port budgets, so repair never
saw the short paths from the raw resets to the synchronizers or from the rx
inputs to the ingress registers in shift. The flow now times every port on
clk_shift as the shift constraints do. The flow's port buffering skipped the
reset ports, whose loads include kept kit cells, and now buffers them.

The drop sits at the register files on the die's west and north edges,
where the grid was thinnest. The grid now has M7 straps every 6.25 um and
2 um M8 and M9 straps every 6 um with more feed points under each bump.

The crossings of the FIFO, the snapshot toggles and the held counters were
added to the sign-off configuration with their schemes, and the reserved
tag inputs were listed as unread with their reason. Run signoff_r2 judges
the layout with these fixes.

4 Not checked
=============

The SRAM figures rest on typical views only and are estimates. The
exceptions check found four exceptions that match no path (the raw resets'
bound into the synchronizers in func, and scan_en's into the OCC
synchronizers in shift); they were left as written for run signoff_r2.
