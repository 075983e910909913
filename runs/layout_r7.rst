.. ============================================================================
.. layout_r7.rst : scan chains reordered by clock leaf after the tree
.. ============================================================================

=======================================================
Runs layout_r6 and layout_r7: scan order after the tree
=======================================================

1 Cause
=======

In layout_r4 repair added 10,723 hold buffers after the tree and 2,917 after
global routing, which put the routed netlist at 132,348 cells against the
sign-off capacity of about 110,000 synthesized cells. In the same design
with two lanes (layout_r2) 4,303 of 6,764 hold buffers fed scan inputs:
the chains are stitched by location before the tree, so neighbours in a
chain often hang on different leaves, and in shift a flop that is clocked
later than the flop that feeds it needs its SI delayed.

2 Fix and runs
==============

After the tree, ``flow/scan_reorder.tcl`` reorders each chain, keeping its
flops and ports.

- layout_r6 put each chain's flops in order of falling clock latency. Hold
  buffers fell, but the SI wires then hopped across the chain's patch, and
  global routing grew from 24% to 31% of the tracks with 164 overflowed
  gcell edges. Its routed hold slack at FF was -12.3 ps, from scan_in[55]
  to the first flop of its chain.
- layout_r7 groups each chain's flops by their leaf net, puts the groups in
  order of falling latency and keeps the stitching order inside a group.

The same two runs also moved the south clock pins from the middle of the
west free stretch (x of about 59 um) to the die's middle, as near as the
stretch allows (107 um). The tree builder's latency did not change (301 to
322 ps in layout_r4, 304 to 325 ps in layout_r6), so the tree's depth does
not come from the root's place. It comes from the 26,864 sinks behind about
220 clock gates (depth 9 to 14, 1,936 leaf buffers, 14 sinks a leaf).

Table 1 compares the three runs on the same netlist and constraints.

.. table:: Table 1. Scan order after the tree

   ===============================  ===========  ===========  ===========
   Figure                           layout_r4    layout_r6    layout_r7
   ===============================  ===========  ===========  ===========
   Chain order                      location     latency      leaf, then
                                                              location
   Hold buffers after the tree      10,723       4,741        3,234
   Hold buffers after global route  2,917        2,849        1,417
   Global route usage               24.3%        31.3%        26.1%
   Global route overflow            11           164          77
   Router violations                0            0            0
   Cells, routed                    132,348      125,849      122,978
   Cell area, routed (um2)          21,158       20,704       20,423
   SLVT share                       11.6%        15.6%        12.8%
   Setup WNS, SS, routed (ps)       +15.0        +11.7        +13.2
   Hold WNS, FF, routed (ps)        +6.4         -12.3        +0.2
   ===============================  ===========  ===========  ===========

layout_r7 is kept. Its worst hold paths at FF are from scan_in ports to
the first flop of their chains (+0.2 to +3.8 ps), which is the latest
group of the chain. The hold margin of repair is 10 ps, and routing takes
about 10 ps of it on these paths.

3 Clock check
=============

scripts/check_clocks.tcl first read every clock at the later of its OCC's
two gates: a port without a clock still carries a data arrival through its
gate, and a pin's arrival is the latest of all. The shift and functional
figures came out equal, which gave it away. The other clock ports are now
held at 0 while a clock is timed. Table 2 gives layout_r6 with the fixed
script (layout_r7 has the same tree).

.. table:: Table 2. Insertion and skew, layout_r6, final parasitics

   =======  ======  ==========  ===============  ========  ============
   Mode     Corner  Clock       Insertion (ps)   Skew      Macros (ps)
   =======  ======  ==========  ===============  ========  ============
   func     SS      clk_core    270 to 323       53        270 to 283
   func     SS      clk_rx      166 to 173       8
   shift    SS      clk_shift   268 to 320       53        268 to 281
   shift    SS      clk_shift   284 to 292 (rx)  8
   func     FF      clk_core    178 to 207       29        178 to 191
   func     FF      clk_rx      105 to 113       8
   shift    FF      clk_shift   188 to 196 (rx)  8
   =======  ======  ==========  ===============  ========  ============

Every tree passes the 380 ps and 60 ps limits. The core tree misses the
250 ps budget at SS by 73 ps. The report outputs still meet their budget,
because it counts from the mean arrival and the report flops run early.
