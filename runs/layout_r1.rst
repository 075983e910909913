.. ============================================================================
.. layout_r1.rst : first full-size placement and clock tree
.. ============================================================================

============================================================
Run layout_r1: first full-size placement, two lanes
============================================================

1 Run
=====

The netlist of the first complete RTL at LANES = 2 (165,982 cells, 37,964
flops) was taken through floorplan, placement and clock tree with the flow
SDC of that time. The layout flow sized the core at 259.96 x 260.28 um
(aspect 1.00) from 27,172 um2 of cells with scan and 17,476 um2 of macros
at 66%. Placement took 1.5 minutes on 8 threads.

Table 1 gives the placed timing at SS with ideal clocks, scan flops,
derates and uncertainty, against the flow SDC.

.. table:: Table 1. Placed timing, slow corner

   =================================  ==========  ==========
   Point                              WNS (ps)    TNS (ps)
   =================================  ==========  ==========
   After global placement             -153.7      -9,249
   After placement repair             +24.4       0
   =================================  ==========  ==========

After global placement the worst paths start at SDFHx1 outputs that the
swap left driving 45 to 57 fF with slews of 560 to 700 ps, in the lane's
SSS rotation (u_phase_b.u_sss_rotate) and its inverse transform's
twiddle multiply (u_ifft.u_tw32). Repair sized those flops up within the
SDFH family, which the flow frees for that purpose. The tightest paths
left were the lane's, the report's moments into its arithmetic, the
forward transform's twiddle products and the accumulator loop.

2 Findings
==========

**Cross-clock hold in the flow SDC.** In the flow SDC both OCC clocks reach
every register, and hold was also checked from clk_core launch to clk_shift
capture and back. The shift path into each OCC runs 35 to 100 ps longer
than the functional one, so after the tree 57,536 endpoints failed hold and
repair inserted 36,784 hold buffers:

::

   [INFO RSZ-0046] Found 57536 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 36784 hold buffers.

The two clocks never pulse in one window, and each mode SDC times its own
clocks alone. A copy of the SDC with set_false_path -hold between
{clk_core clk_rx} and clk_shift, both ways (run layout_r2, not kept), gave
the figures of Table 2 on the same placement. The constraints now carry
these exceptions with their reason.

.. table:: Table 2. Hold repair after the tree, same placement

   ==========================  =============  =============
   Flow SDC                    Endpoints      Hold buffers
   ==========================  =============  =============
   As in layout_r1             57,536         36,784
   Cross-clock hold false      5,557          6,764
   ==========================  =============  =============

Of the 6,764, 4,303 feed scan inputs (SI), 365 data inputs and 171 macro
inputs, so the chains' hold in shift mode takes most of them.

**Report outputs from clk_shift.** After the tree the worst setup path was
a report output flop launched by clk_shift into rpt_tdata[63]:

::

   Startpoint: u_report.rpt_tdata[63]$_DFFE_PP_ (clocked by clk_shift)
   Endpoint: rpt_tdata[63] (output port clocked by clk_core)
     678.00   max_delay
   -340.00   output external delay
     318.00   data required time
    -390.78   data arrival time
     -72.78   slack (VIOLATED)

The max_delay of 678 ps from clk_shift to clk_core replaces the clock
relation and drops the reference pin's latency. From clk_core the same
path has +216 ps. The constraints now leave the report outputs out of the
clk_shift pairs.

**Scan capacity.** 37,942 scan flops need 475 a chain on 80 chains, over
the limit of 450, and the floorplan check failed:

::

   FAIL  scan_chains  80 chains, 374 to 480 flops, one domain each: chain 0 holds 480 flops; ...

This and the cell count over the sign-off capacity set LANES to 1.

3 Figures
=========

Table 3 gives the figures after the tree, flow SDC as in the run,
placement parasitics.

.. table:: Table 3. After the clock tree

   ===================  ===============================
   Figure               Value
   ===================  ===============================
   Cells                212,228 (SLVT 9.2%)
   Cell area            31,307 um2
   Utilization          72.5%
   Core tree latency    293 to 309 ps (tree builder)
   rx tree latency      181 to 189 ps
   Setup WNS, SS        -72.8 ps (the path above)
   Hold WNS, SS         -118.5 ps (clk_shift to clk_core)
   ===================  ===============================

4 Not checked
=============

Routing was not run on this netlist. The clock check and IR drop were not
run.
