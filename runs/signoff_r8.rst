.. ============================================================================
.. signoff_r8.rst : whole sign-off of layout_r29 with --record
.. ============================================================================

====================================================
Run signoff_r8: whole sign-off of layout_r29, record
====================================================

1 Run
=====

The layout of run layout_r29 (commit df2c24f), built by ``make`` at a fixed
eight threads of the layout, was judged by the whole sign-off with the
record flag::

   signoff run signoff/ssbm.toml -j 8 --record

It took 96 minutes and wrote ``runs/signoff.csv``, committed as 2b2f1d9.
The clean-checkout build of that commit (run signoff_r9) made a routed
netlist identical to this one, byte for byte.

2 Verdict
=========

Summary lines (seconds from the start)::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 72 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  bench        17 of 17 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  crossings    11 of 11 items passed, 550 s
   PASS  lvs          7 of 7 items passed, 731 s
   PASS  parasitics   3 of 3 items passed, 1821 s
   PASS  electrical   19 of 19 items passed, 1822 s
   PASS  slack        63 of 63 items passed, 1850 s
   PASS  corners      14 of 14 items passed, 1850 s
   PASS  rtl          7 of 7 items passed, 2362 s
   PASS  power        4 of 4 items passed, 2378 s
   PASS  exceptions   3 of 3 items passed, 3606 s
   PASS  constrained  26 of 26 items passed, 3608 s
   PASS  clocks       21 of 21 items passed, 3609 s
   PASS  sdc          31 of 31 items passed, 3609 s
   PASS  ir           2 of 2 items passed, 3700 s
   PASS  macros       15 of 15 items passed, 4565 s
   PASS  routing      5 of 5 items passed, 4855 s
   PASS  drc          3 of 3 items passed, 5541 s
   PASS  gatesim      24 of 24 items passed, 5695 s
   PASS  mutants      2 of 2 items passed, 5760 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The sign-off's notes on what it sampled or estimated: DRC ran on 119 of the
die's 594 windows (211,447 markers in 13 rules that stock blocks break too
are not judged), 1,597 of 88,752 compare points of the RTL comparison rest
on 20,000 random cycles, LVS traced the GDS's metal and vias to the cells'
pins and extracted no device, and the macros' power and timing rest on
their typical views. The mutant check set aside 16 mutants by rule and kept
the same five survivors as release 1.0 (26 of 30 and 19 of 20 caught).

3 Figures
=========

Table 1 gives the main figures against those of release 1.0 (run
signoff_r6).

.. table:: Table 1. Main figures of signoff_r6 and signoff_r8

   ===============================  ==========  ==========
   Figure                           signoff_r6  signoff_r8
   ===============================  ==========  ==========
   Cells, synthesis (sign-off)      111,847     105,818
   Cells, placed and routed         127,207     123,386
   Die area (um2)                   56,055.4    55,844.2
   Cell area (um2)                  20,789      20,677
   Setup WNS, SS (ps)               +23.2       +30.1
   Hold WNS, FF (ps)                +9.3        +7.0
   Power, workload (mW)             189.3       162.0
   of which macros                  121.6       102.4
   of which registers               40.5        31.5
   of which clock tree              17.9        18.9
   of which combinational logic     9.3         9.1
   leakage, inside the groups       2.3         2.2
   Static IR drop, VDD / VSS        2.13% /     2.12% /
                                    2.13%       2.22%
   Clock skew, port skew, slew      46, 29 ps,  47, 29 ps,
                                    28.0 ps     27.6 ps
   clk_core latency, func, SS (ps)  288         322
   Wire length (um)                 873,503     891,906
   ===============================  ==========  ==========

Power fell by 27.4 mW (14.5%), most of it in the macros (19.2 mW, the
five 256x256 SRAMs now clocked only in cycles with an access) and the
registers (9.0 mW, the 5,270 bits behind inferred clock gates). The clock
tree gained 1.0 mW for its 752 new gates and smaller clusters. The
register files' power is unchanged, as their clocks still run every cycle.
VSS drop rose by 0.09 points, because its westmost bump column now lies
over two straps instead of three.

Not run here: the project's own checks, which the release run signoff_r9
ran after its sign-off step.
