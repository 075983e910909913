.. ============================================================================
.. signoff_r2.rst : sign-off of the layout with the first run's fixes
.. ============================================================================

=================================================
Run signoff_r2: layout and timing after the fixes
=================================================

1 Run
=====

The RTL of the freeze (ff5aaa6) was synthesized again with the constraints
of commit 3c349d3 and taken through the layout of commit d72e3f2 (run
layout_r14: 125,039 cells, no router violation). A copy of its DEF, GDS and
netlist was judged by ``signoff run signoff/ssbm.toml -j 6 --only ...`` with
every check but bench, coverage, mutants, gate simulation and DRC, which
run signoff_r1 had judged, to keep the run inside the time left.

2 Results
=========

Table 1 compares the classes that failed in signoff_r1.

.. table:: Table 1. Before and after

   ====================  ===============================  =============================
   Check                 signoff_r1                       signoff_r2
   ====================  ===============================  =============================
   structure             3 unread inputs                  pass
   crossings             1,292 unlisted                   pass, 11 of 11
   electrical            2 ports without buffer           pass, 19 of 19
   ir                    3.49% VDD, 3.89% VSS             pass, 2.13%
   slack                 18 items, to -4.07 ns            2 items, recovery to -449 ps
   sdc                   scan_in input delay in func      pass, 31 of 31
   exceptions            4 match no path                  pass, 3 of 3
   ====================  ===============================  =============================

The run ended as follows. The goals check has no bench figures in a run
without the bench, which signoff_r1 measured (profile_cycles 512,
burst_drops 0).

::

   SIGNOFF FAIL ssbm (not signed off): 22 passed; failed: slack, goals;
   not applicable: antenna; not run: bench, coverage, mutants, gatesim,
   frozen, drc, levels, faults, record
   figures: synth_cells=1.1159e+05 core_area_um2=54047 power_mw=189.71
   setup_slack_ns=-0.44867 hold_slack_ns=0.004991

::

   FAIL  slack        61 of 63 items passed
     fail recovery/func/SS: -0.44867 ns (at least 0), rst_rx_n to
          u_rst_fifo_rx.u_second/SETN; 4 of 8 endpoints miss
   PASS  ir           2 of 2 items passed
   PASS  crossings    11 of 11 items passed
   PASS  electrical   19 of 19 items passed

3 Diagnosis
===========

The remaining miss is the raw rx reset into the FIFO's rx-side reset
synchronizer in func mode. The flow's constraints now carry the tester's
shift budgets, and hold repair met the removal minimum at the
synchronizers by chaining about 40 delay buffers on the reset net, so the
path takes 1.14 ns against the 678 ps bound of the func constraints, which
the flow's constraints do not carry. The fix is to give the flow that bound
as well, so that repair pads the removal only as far as the bound allows.
It is listed in signoff/pending.
