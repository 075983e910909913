.. ============================================================================
.. design_review.rst : findings against the plan and their cover
.. ============================================================================

=========================
Dalhart-SSBM plan review
=========================

1 Findings
==========

The plan was reviewed against the requirements before design work, with
concrete cases worked through it, and reviewed a second time after that.
Table 1.1 keeps each finding with its failing case, severity, the
fix now in the specification and the test or run that covers it. Bench runs
are named as in the verification plan. No requirement was eased.

.. table:: Table 1.1 Findings

   =====  ========  ==========================================  ==========================================  ==============================
   Item   Severity  Failing case                                Fix                                         Cover
   =====  ========  ==========================================  ==========================================  ==============================
   DR-1   serious   two 33.25 um macro columns and a 30 um      outline redrawn from the macro outlines,    layout-check: utilization,
                    channel need 96.5 um, but the east third    about 182 x 266 um, three-high west         macro orientation, pin sides;
                    of a 216 um core is 72 um                   column, two-high east column                layout picture
   DR-2   serious   the loop's add cycle with match, 256-way    match made in cycle 2 and registered        sign-off slack, func at SS;
                    select, bypass, add and saturation came to  one-hot, cycle 3 holds select and           the loop's worst path in the
                    520 ps against a 450 ps stage               operation; the profile add takes three      sign-off run records
                                                                cycles and waits out a word in flight
   DR-3   serious   scan_en with 4 ns of input delay failed a   bounded at 4 ns plus one period of the      early sign-off and sign-off
                    678 ps bound into the OCC synchronizer      OCC's clock                                 slack in shift mode
   DR-4   serious   one feed point per bump gave 3.6 to 5.5%    feed points are 16 um pads at 50 um pitch,  sign-off ir check with the
                    of static drop                              wide M8 and M9 straps, added M5 and M6      workload's power
                                                                straps over the lanes
   DR-5   serious   tracker, slot table and hold buffers took   sequential slot search, tied delay-line     sign-off size check, cells
                    the routed netlist near 125,000 cells       masks, macro clock pins hung early on the   after synthesis and routing
                                                                register tree
   DR-6   serious   a neighbour 200 ns early fell outside the   per-cell delay origin, rotation to guard    delay; lane unit check
                    window and the noise tail read 2 dB high    bin 8, tail bins with a noise-gain table    check_late_path.py (paths at
                                                                                                            5 to 55 bins, ideal bounds)
   DR-7   serious   a peak-based shift left REs at 1 to 2 LSB   shift from the symbol's input energy,       levels
                                                                REs at about 32 LSB rms, saturation count
   DR-8   serious   the last symbol of a burst stayed in the    every SDF stage drains on its own, the      burst_end
                    SDF until the next burst                    lane transform is flushed on zeros
   DR-9   serious   a one-domain reset left the FIFO pointers   FIFO reset as one unit from either reset,   reset_core, reset_rx,
                    and the transform out of step               cut carrier-ports aborted throughout        overflow
   DR-10  serious   configuration before traffic was lost, and  shadow registers, commit at a carrier-port  config, reset_core, reset_rx
                    an N_ID change in mid-job merged two cells  boundary, N_ID carried in each job
   DR-11  serious   the profile loop bypassed distance 1 only   beam table: second bypass source,           profile_rmw and its race
                                                                compares in cycle 2, operation-dependent    monitor; back-end unit check
                                                                result; profiles: an access waits while     tb_beam_pairs and bin format
                                                                its word is in the loop                     check tb_profile_format at
                                                                                                            distances 1 to 4 and 1 to 6,
                                                                                                            with assertions
   DR-12  serious   beams near rank 128 swapped slots several   filtered RSRP, a margin, reassignment only  slots
                    times a burst, and two beams took slot 0    at a report boundary by sequential search
                    after a reset
   DR-13  minor     clears through the loop take 512 cycles     write-only reset sweep of 256 cycles        reset_core
   DR-14  minor     two lanes rewrite one beam-table word       beam table uses the profile loop            profile_rmw, back-end unit
                                                                                                            check tb_beam_pairs
   DR-15  minor     the stock macro tree spread 14 SRAMs over   macro clock pins hung on the register tree  clock check (make
                    165 ps                                      after the tree is built                     clock-check), sign-off clocks
   DR-16  minor     shifts were kept but never undone           power carries mantissa and exponent to the  levels
                                                                profile add
   DR-17  minor     spread from 1,601 - 1,600 with 8 fraction   M0 M2 - M1^2 exact, 16 fraction bits        back-end unit check
                    bits was 15% off                                                                        tb_report, delay
   DR-18  minor     a coherent score lost 28 dB for a cell      delay-tolerant score of DR-6                delay
                    100 ns off
   SR-1   serious   the pilot phase step gives the mean delay,  origin from the earliest bin above a        delay, with its echo cell;
                    so with paths at 0 and 400 ns the first     threshold over the 128-bin span, changed    lane unit run_lane.py jobs
                    path wrapped out of the window              only at report boundaries                   with a path in the edge bins
   SR-2   serious   capture pulses could fire while clk_shift   the window waits one clk_shift period       OCC simulation, scan_en swept
                    was still high and before scan_en settled   after synchronized scan_en falls            over the shift period, the
                                                                                                            window_shut_in_shift assertion
   SR-3   serious   a blocking 256-cycle zero flush overflowed  every SDF stage keeps its own position and  even_pacing
                    the FIFO with evenly paced carrier-ports    drains on its own, so input never stops
   SR-4   serious   a beam that disappeared kept its slot and   burst-end sweep ages every beam, a lost     slots
                    its confirmation, and M0 = 0 divided by     beam loses its slot at the next report,
                    zero                                        M0 = 0 reported with an empty flag
   SR-5   serious   late results of a slot's old owner or of a  a slot changing owner is blocked, drained   config, slots
                    cell's old N_ID were added to the new one   and cleared before it opens; results with
                                                                a stale N_ID are discarded
   SR-6   serious   report outputs could not meet 340 ps with   core tree including the OCC budgeted at     sign-off slack of the rpt
                    360 ps of clock insertion                   about 250 ps, output flops tapped early     ports in each mode
   SR-7   serious   evenly paced carrier-ports at 1.9 us with   the RE buffer assigns a half at the first   even_pacing
                    five cells a carrier lost 2 of the first 6  RE of symbol 1, the samples carry a
                    for want of a free half, because a half     sequence bit, a carrier-port without a
                    taken at the first beat was held through    free half then is dropped and counted
                    the 1.9 us of input, the transform and      once, and the cell list is copied at the
                    five jobs                                   assignment
   =====  ========  ==========================================  ==========================================  ==============================

2 Changes of release 1.1
========================

Release 1.1 changes the clocking of the 256x256 macros, the loop's
accesses, clock gating and register polarity. These changes were not put
to a separate review before they were made. The faults that their own
runs and checks found are kept in Table 2.1 in the same form, each with
its failing case and its cover.

.. table:: Table 2.1 Faults found in the changes of release 1.1

   =====  ========  ==========================================  ==========================================  ==============================
   Item   Severity  Failing case                                Fix                                         Cover
   =====  ========  ==========================================  ==========================================  ==============================
   RC-1   serious   a macro behind its own clock gate was       the gate hangs by its clock pin, timed at   early_taps.rpt of each layout,
                    timed at the gate, so the gate's delay      the macro's pin, moved to the pin edge      clock-check (layout_r19 to
                    made it 83 ps late                                                                      layout_r21)
   RC-2   serious   a gated macro 21 ps ahead at SS ran 13 ps   a window of 0 to 15 ps for gated macros     clock-check at FF (layout_r22)
                    ahead of every register at FF, 62 ps of
                    skew
   RC-3   serious   the inferred clock gates came with their    the scan swap connects their test enable    scan-shift (55 of 80 chains
                    test enable tied low, so their registers    to scan_en                                  failed, then 86 of 86)
                    never shifted
   RC-4   serious   984 clock gates let the tree spread to      skew bound of 35 ps, clusters of 20 sinks   clock-check (layout_r23,
                    66 ps, and 61 ps with a 35 ps bound         within 30 um                                layout_r25, layout_r28)
   RC-5   serious   the northern profile macro found no tap     a tap up to 200 um away, through a buffer   clock-check, ECO stage's setup
                    early enough (72 ps late), and a long wire  at the tap                                  bound (layout_r26 to
                    on an upper tap put a register at 397 ps                                                layout_r28)
                    and missed setup by 11.7 ps
   RC-6   serious   a beam-table clear without its read broke   the clear keeps its read                    tb_beam_pairs
                    the old word that done_data returns
   RC-7   minor     lane transform reads in idle frames could   left as it is, because the locked lane      run_lane.py
                    not be dropped without changing the         check counts 256, 512 and 512 reads a job
                    counted reads of a job frame
   =====  ========  ==========================================  ==========================================  ==============================

3 Changes of release 1.2
========================

The plan of release 1.2 (register-file clocks, the core tree and hold) was
reviewed against the requirements and the released design before the
changes. Table 3.1 keeps each finding with the fix taken and its cover.

.. table:: Table 3.1 Findings on the register-file clocks, the core tree and hold

   =====  ========  ==========================================  ==========================================  ==============================
   Item   Severity  Failing case                                Fix                                         Cover
   =====  ========  ==========================================  ==========================================  ==============================
   RR-1   serious   gates inside the two-port wrappers stop     the gates stand inside the wrappers with    unit-wrapper, unit-lane, the
                    the two unit builds that compile the        no new port, and the two build scripts      fft unit checks, the top bench,
                    wrappers without the gate's and the kit     take only those two sources                 both equivalence proofs
                    cells' sources
   RR-2   serious   idle-frame gating of the lane transform     no idle-frame gating; stage 1 is gated by   macro-edges, unit-lane-idle
                    drops the last job's reads in the next      its enable, stages 2 and 3 run free         (a job before an idle frame,
                    frame                                                                                   an idle frame between jobs)
   RR-3   serious   the northern gated macros have no tap that  each gated macro's tap is taken on the      clock-check by group at both
                    meets the early window, and a branch from   clock path of the registers that feed it,   corners (layout_r31 to
                    the trunk adds derate pessimism to hold at  timed at both corners with a target for     layout_r35), macro-paths
                    the macro inputs                            each                                        (hold at FF per macro)
   RR-4   serious   test enable on scan_en would break the      the new gates keep their test enable tied   layout-check
                    released test rule and its check            low; the scan swap and the floorplan check  (gate_test_enables), scan-shift,
                                                                pick out a macro gate by its load           capture-pulses, macro-edges
   RR-5   minor     the gates are one group in the skew         clock check by group (registers free and    clock-check, hold-census
                    report, and the cause of the hold buffers   gated, SRAM and register-file pins, RTL,
                    is not measured                             bank, SRAM and register-file gates),
                                                                failing a gated macro pin outside the
                                                                registers' span; hold census by class
   =====  ========  ==========================================  ==========================================  ==============================

4 Changes of release 1.2.1
==========================

The plan of release 1.2.1 (the metal-only clock change) was reviewed against
the requirements, the released design and the sign-off command's notes
before the change was made. Table 4.1 keeps each finding with the fix taken
and its cover.

.. table:: Table 4.1 Findings on the metal-only clock change

   =====  ========  ==========================================  ==========================================  ==============================
   Item   Severity  Failing case                                Fix                                         Cover
   =====  ========  ==========================================  ==========================================  ==============================
   EC-1   serious   a Vt swap of the branch's clock gate moves  no such fallback; a pin that no metal-only  candidate table of run eco_r1
                    each pin 6.8 ps earlier at FF, and breaks   candidate fits stays listed with its
                    the kept base layers and the no-resize      figure until the next full layout
                    target
   EC-2   serious   an incremental route moves other clock      the changed nets are routed with every      clock_eco.rpt (other gated
                    pins and trunks; the tightest other gated   other net held as special wiring, and the   pins moved 0.1 ps at most),
                    pin is 0.6 ps inside the span and hold at   whole clock check and hold at FF run on     clock-check, frozen
                    FF is +2.8 ps                               the result before it is written             (nets_rerouted), slack
   EC-3   serious   the sign-off's parasitics do not exist      the stage extracts with the flow's rules    clock_eco.rpt against the
                    when the stage runs, and are not the        in the final report's own setting, and      clock check on the result
                    check's                                     times each candidate in the clock check's
                                                                sessions
   EC-4   serious   a routed database cannot be the frozen      release 1.2's final DEF is copied to a      frozen, clock-check,
                    start, and a stage that writes over the     fixed start, and release 1.2.1 has its own  hold-census and macro-paths on
                    final DEF makes the release 1.2             DEF, SPEF, GDS and netlist, which the own   the new files
                    configuration judge release 1.2.1           checks take
   EC-5   minor     a spare group holds one inverter            the group's INVx2 and then its NOR2x1,      candidate table of run eco_r1
                                                                with B on the tie net, is the pair
   =====  ========  ==========================================  ==========================================  ==============================

5 Changes of release 1.3
========================

The plan of release 1.3 (the 1.65 GHz grade on the same layout) was
reviewed against the requirements, the released design and the sign-off
command's notes before the work began. Two findings, SG-1 and SG-2, are
faults of release 1.2.1 at 1.475 GHz as well. Table 5.1 keeps each finding
with the fix taken and its cover.

.. table:: Table 5.1 Findings on the 1.65 GHz grade

   =====  ========  ==========================================  ==========================================  ==============================
   Item   Severity  Failing case                                Fix                                         Cover
   =====  ========  ==========================================  ==========================================  ==============================
   SG-1   serious   an evenly paced carrier-port followed by    the lane's frame waits at position 477      mixed_pacing (678 ps) and
                    full-rate ones: the first job waits up to   while a job is in phase A or set-up, or     mixed_pacing_six (606 ps),
                    a whole frame, so L runs to about 830       while the scheduler expects one of the      nine frame phases each, in
                    cycles and carrier-port k + 2 finds both    running burst (job_expected), so L is 248   make cases-extra; both failed
                    halves in use; release 1.2.1 dropped it in  cycles in every run; the transform and      on release 1.2.1's RTL (3 and
                    three of nine phases at 678 ps and four at  phase C's input side run on a gated frame   4 phases) before the change;
                    606 ps                                      clock; lane datasheet section 9             lane unit check of L
   SG-2   serious   a burst change at the full rate costs the   interface section 3.4 states the least      burst_gap (678 ps) and
                    lane drain, about 1,536 cycles, against     start-to-start time at a burst change,      burst_gap_six (606 ps) at
                    242 (678 ps) or 63 (606 ps) cycles of       2.95 us and 2.84 us, derived from the       exactly that time, full rate
                    margin a carrier-port                       drain and the SS/PBCH block positions of    on both sides, nine episodes
                                                                case D (at least 321 us between bursts)     each, in make cases-extra
   SG-3   serious   the core width followed the netlist's       the core is pinned at 3,902 sites           layout-check (pin_plan,
                    area, and one more site took the die past   (210.71 um); the floorplan check compares   start_utilization); the
                    the 56,100 um2 goal                         the outline and every signal pin with       synthesis and floorplan
                                                                release 1.2.1's table and holds the 66 +/-  figures of the run records
                                                                0.5% window
   SG-4   serious   the OCC bench fixed 678 ps and a wait of    the clk_core OCC waits 20 cycles (12.1 ns   make occ: both grades with a
                    16, which at 606 ps is 9.70 ns, shorter     at 606 ps); the bench takes the period and  wait of 20, and its failing
                    than one clk_shift period                   the top's wait as parameters                cases (a wait of 16 at 606 ps
                                                                                                            among them)
   SG-5   minor     the port budgets inside the block were      246 ps (rpt_*) and 286 ps (rpt_tready) at   the sign-off's sdc and slack
                    stated without the 20 ps of uncertainty     606 ps, stated in the design specification  checks of signoff/ssbm_fast.toml
   SG-6   minor     the rate counted issue cycles that the      the rate is derived from the lane's         workload_six (606 ps, six
                    frame hides                                 timeline, 63 cycles to spare at 606 ps      cells): burst_drops 0,
                                                                with six cells                              profile_cycles 512
   =====  ========  ==========================================  ==========================================  ==============================
