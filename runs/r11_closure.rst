.. ============================================================================
.. r11_closure.rst -- closure run after release 1.0
.. ============================================================================

================================================
Run r11: closure run from an empty build folder
================================================

1. Run
======

Run r11 is ``make final THREADS=12 ECO_THREADS=12`` and then ``make signoff
THREADS=12 ECO_THREADS=12`` in a fresh clone of commit e31dc67 with an
empty build folder under ``/var/cache``, followed by a second sign-off run
on the same build (section 5), ``signoff run signoff/pae.toml --release``,
``make handoff`` and its two checks, ``make crossing-doc
CROSSING_RUN=r11``, ``make phase-doc`` on the final netlist and ``make
layout-png-routed``, one make at a time in the clone.

The changes since run r10 answer its open items:

* Trees (commit aa06d07): leaves whose sinks span over 25 um are split (40
  um before), and a branch driver whose buffer loads see more than 40 ps of
  input slew at SS on placement estimates becomes a BUFx24, in up to three
  passes. In run r10 the clock slew miss was a leaf of 45 sinks over 18 by
  39 um, and a BUFx12 branch feeding 17 buffers put 129.6 ps of slew at its
  leaves' inputs (run record r10, section 6).
* SRAM clocks (commit e31dc67): each SRAM whose clock pin arrives over 20 ps
  from the mean clock arrival of the registers of other clocks that its
  read data reaches, or of those that reach its inputs (SS, placement
  estimates), gets delay stages ahead of its clock buffer, as many as bring
  the larger of the two differences lowest. The routed trial of aa06d07 on
  the r10 placement (run record r10, section 10) had put 97 pairs over the
  50 ps crossing target, all from capture SRAM banks 0 to 2 to the
  correlator's beat registers, 44.5 to 48.8 ps later than the banks on
  average at SS.

The SRAM change was first tried in a scratch clone on the placement of run
r10 (``3_place.odb``) through the tree, shift hold, hold and global-route
stages (8 threads). A scratch timing session
(``flow/sram_clocks.tcl``, the procedures the tree stage uses) read the
same SRAM figures on the earlier trial's tree-stage database (estimates),
global-route database (estimates) and routed database (its own
extraction), which showed that the estimates at the tree stage predict
the routed means of the capture banks:

===========  ====================  ====================  ====================
SRAM         Readers minus SRAM,   Readers minus SRAM,   Readers minus SRAM,
             tree stage (est.)     global route (est.)   routed (extracted)
===========  ====================  ====================  ====================
bank 0       +49.1                 +47.0                 +48.5
bank 1       +47.4                 +45.2                 +48.7
bank 2       +42.8                 +40.5                 +44.7
bank 3       +9.4                  +8.0                  +19.1
bank 4       +2.4                  +0.8                  +14.9
bank 5       +4.4                  +3.0                  +17.4
===========  ====================  ====================  ====================

(ps, mean late clock arrival at SS of the clk_half registers that each
capture bank's read data reaches, minus the bank's clock pin, before the
change.)

The clone's placement (``3_place.odb``) is byte for byte that of run r10,
and the tree stage's balance and SRAM reports are those of the scratch
trial, since the stages before the trees had the same inputs.

The run history is as follows.

* The run started at 19:17 (UTC) on 2026-12-21 and built every stage from
  synthesis to the final database, GDS and netlist by 20:51 (5,678 s).
* ``make signoff`` ran alone from 20:51 to 21:28 (2,237 s). Its sign-off
  run ended SIGNOFF FAIL only because the clock slew row of
  ``signoff/pending`` had nothing left to hold: every clock pin was within
  60 ps, and sign-off asks for such a row to be removed (section 5).
* Commit 8682f33 changed only ``signoff/pending`` (the row removed, the
  other rows given the r11 figures). The clone was brought to it, and
  ``signoff run signoff/pae.toml -j 6 --record --out build/signoff-rerun``
  ran on the same build beside the release sign-off run and the hand-off.

2. Trees
========

The tree stage (``build/flow/reports/4_cts_leaf_slew.rpt``,
``4_cts_balance.rpt`` and ``4_cts_sram_clocks.rpt``, placement estimates at
SS with M5 clock wire) split 38 leaves whose sinks spanned over 25 um,
moved 1 register from a branch net to a leaf, upsized 184 leaf drivers and
21 branch drivers to BUFx24_ASAP7_75t_SL (the branches' buffer loads read
43.0 to 162.7 ps of input slew before). The worst leaf slew before
upsizing was 44.9 ps and the worst register clock slew after it 41.3 ps.

The balance read these mean leaf arrivals (ps) and padded the clk_core root
by two stages and the clk_quarter root by five, at 29.0 ps a stage:

=====  ========  =========  ===========
Round  clk_core  clk_half   clk_quarter
=====  ========  =========  ===========
0      341.5     392.8      256.9
1      399.8     395.0      386.6
=====  ========  =========  ===========

The SRAM step then gave six SRAMs one delay stage each: capture banks 0, 1
and 2, and the correlator's lane 1 bank b, spectra 2 and spectra 3 SRAMs
(the last three were 22.5 to 38.4 ps ahead of the clk_core registers that
write them). For the capture banks (ps, SS, estimates):

======  ===========================  ===========================
Bank    Readers minus SRAM, before   Readers minus SRAM, after
        / SRAM minus writers         / SRAM minus writers
======  ===========================  ===========================
0       +47.8 / -5.1                 +18.6 / +24.2
1       +46.2 / -7.1                 +16.3 / +22.8
2       +41.4 / -12.8                +10.7 / +17.9
3       +10.4 / -8.7                 unchanged
4       +3.1 / -10.7                 unchanged
5       +5.5 / -9.3                  unchanged
======  ===========================  ===========================

3. Stages
=========

Stage times and peaks of the clean build (``stage_times.txt``, 12
threads):

=====================  ==========  =========  =====================================
Stage                  Time (s)    Peak (GB)  Result
=====================  ==========  =========  =====================================
Synthesis              246         0.7
Power grid             82          1.4
Global placement       751         1.6
Placement              50          1.3
Trees (SS)             206         1.7        38 leaves split, 1 register moved,
                                              184 leaf and 21 branch drivers
                                              upsized, 6 SRAM delay stages,
                                              1,268 hold buffers
Shift hold (SS)        56          1.4        17 hold buffers
Shift hold (FF)        67          1.4        1,795 hold buffers
Hold (FF)              110         1.6        3,758 hold buffers
Global route           143         2.3        no overflow; setup WNS 0 at SS on
                                              estimates
Detailed route         2,339       33.8       0 violations after 5 passes
ECO analysis 1         165         1.7        9 endpoints below 4 ps of hold
ECO round 1            1,325       34.7       24 delay cells, 0 markers
ECO analysis 2         106         1.7        clean
Final database, GDS    19          1.0
=====================  ==========  =========  =====================================

From start to the final database the build took 5,678 s (``make final``,
peak 34.7 GB). Detailed routing's violations by pass were 18,969, 2,420,
1,220, 30 and 0; the ECO round's 557, 96, 76, 2, 1, 1 and 0. The design
holds 6,838 hold buffers from the tree and hold stages (run r10: 6,445;
the SRAM delay stages move the capture banks' write side about 30 ps
later) and 24 ECO delay cells; 88,567 cells are placed.

4. Timing of the routed database
================================

The ECO's analyses time the routed database on the same extraction as
sign-off, one session for each mode and corner (ps,
``build/flow/reports/7_eco.rpt``):

======  ======  =====================  =====================  ============
Mode    Corner  Worst hold, before /   Worst setup, before /  Below 4 ps,
                after the ECO          after the ECO          before
======  ======  =====================  =====================  ============
func    SS      +28.5 / +29.2          +23.8 / +23.8          0
func    FF      +0.3 / +4.9            +365.2 / +365.2        4
shift   SS      -48.9 / +12.7          +929.4 / +929.4        5
shift   FF      -47.7 / +4.9           +964.2 / +964.2        7
======  ======  =====================  =====================  ============

The ECO gave the 9 endpoints 24 BUFx2 delay cells (21.0 ps a stage at SS,
10.5 ps at FF).

5. Sign-off
===========

The sign-off run inside ``make signoff`` (commit e31dc67, ``-j 12
--record``, 20:51 to 21:05 UTC) ended **SIGNOFF FAIL**: 24 checks pass;
gatesim, power and ir fail only on their ``tool:`` rows; and clocks fails on
one item, 'nothing fails under the pending row pae:clocks:slew/*: remove
the row'. Every other clocks item passes: the clock slew at TT is 52.695 ps
at worst (u_correlator.g_lane[1].u_lane.u_cmul.sum_a[11]/CLK), 0 of 10,391
pins over 60 ps, in both modes, and the port skew is at most 33.1 ps on
clk_core at SS (limit 50).

* slack: 36 of 36 items. Setup +23.8 / +308.5 / +365.2 ps in ``func`` and
  +929.4 / +952.7 / +964.2 ps in ``shift`` at SS / TT / FF; hold +29.3 /
  +15.0 / +4.9 ps in ``func`` and +12.7 / +15.0 / +4.9 ps in ``shift``.
  The worst setup path is in the detector (u_detector.confirm_im[4] to
  u_detector.u_end_test.fivefold_im[18]).
* electrical: 13 of 13; worst data slew 313.4 ps at SS
  (u_detector.u_clock_gate.u_icg/ENA, limit 320), every port buffered.
* rtl: 7 of 7; 5 of 33,281 compare points rest on random runs, as in run
  r10.
* routing, drc, lvs: 0 router violations, 0 deck markers outside the stock
  rules, the GDS's metal traced clean.
* mutants 27 of 30 and 18 of 20 caught; coverage 97.96% of lines and
  96.71% of branches; bench 16 of 16.
* gatesim: 24 of 24 runs fail from every start on both netlists ('grant 0
  could not be offered before its start time minus 8'), so power and ir
  cannot run the workload: the three ``tool:`` rows, tried again here.
* goals: bench_burst_cycles 2,997 (at most 3,200), die area 40,956 um2
  (at most 40,960).

The second run, ``signoff run signoff/pae.toml -j 6 --record --out
build/signoff-rerun`` at commit 8682f33 on the same build (21:29 to 21:50
UTC, 1,265 s, beside the release run and the hand-off), ended **SIGNOFF
OPEN**: 25 checks pass, clocks among them (22 of 22 items), and gatesim,
power and ir fail only on their ``tool:`` rows (frozen, antenna, rebuilt,
levels, faults and record are not applicable). Its figures equal those of
the first run above. ``runs/signoff.csv`` holds the figures that this run
wrote with ``--record``. The lock check passed (2 of 2) against the
specification's locked files beside the clone.

6. Own checks
=============

``make signoff`` ended at 21:28 UTC with exit 2: seven of its nine own
checks pass and two fail (``build/own_checks.txt``):

==================  ======  =====================================================
Check               Result  Figures
==================  ======  =====================================================
scan-shift          pass    16 chains of 629 to 943 flops (chain 15: 193), 1,918
                            bits each, 0 errors
netlist-sim         pass    48 of 48 runs on the final netlist
fourstate-sim       pass    netlist start-up from X, simulated to 1,223 ns
phase-sim           pass    every run in the same phase, RTL and netlist
slvt-share          pass    6.96% of logic cells (limit 28%)
crossing-report     fail    func FF: 3 pairs over 50 ps (worst -51.0 ps); func
                            SS (worst +37.5 ps), shift SS and FF pass
clock-check         fail    clk_core insertion 396.6 ps at SS (limit 350) in
                            both modes; every other item passes
power-estimate      pass    43.5 mW at TT (logic 9.0, SRAM estimates 34.5);
                            310,065 of 310,065 pins active
ir-drop             pass    VDD 4.79 mV (0.68%), VSS 4.40 mV (0.63%)
==================  ======  =====================================================

Clock check (ps, late arrivals with the 5% derate, extracted parasitics,
``func``):

===========  =======  =====================  =====================
Clock        Leaves   SS mean / latest /     FF mean / latest /
                      skew                   skew
===========  =======  =====================  =====================
clk_core     5,040    363.1 / 396.6 / 60.9   248.2 / 278.2 / 57.5
clk_half     4,232    368.8 / 400.1 / 54.3   244.3 / 278.5 / 52.0
clk_quarter  944      372.2 / 385.5 / 28.5   229.2 / 241.4 / 26.4
clk_ring     193      68.5 / 71.8 / 5.5      44.1 / 46.9 / 4.7
===========  =======  =====================  =====================

In ``shift`` the merged core trees spread over 67.7 ps at SS and 71.1 ps at
FF. The crossing report's worst arrival difference by clock pair (ps, late
/ early, ``func``):

=======================  ===============  ===============
Pair                     SS               FF
=======================  ===============  ===============
clk_core to clk_half     +37.5 / +35.1    -35.7 / -31.2
clk_core to clk_quarter  -29.6 / -25.1    -51.0 / -43.5
clk_half to clk_core     -32.3 / -26.4    -27.6 / -22.9
clk_half to clk_quarter  -20.0 / +17.6    -40.2 / -32.0
clk_quarter to clk_core  +24.2 / -22.3    +47.0 / +40.2
clk_quarter to clk_half  -21.2 / -18.6    +41.3 / +32.7
=======================  ===============  ===============

The capture SRAM pairs that failed run r10 and the trial of aa06d07 are
now within +37.5 ps at SS.

7. Causes of the two own-check misses
=====================================

A timing session on the final database with sign-off's SPEF, one corner
at a time (a scratch script that walks each clock pin's drivers back to
the port; not part of the flow), traced the pairs at the two edges of the
crossing window.

**Crossing at FF.** The three pairs over are u_clock_control.time_base[6],
[30] and [31] (clk_core) to u_grant_port.time_now[6], [30] and [31]
(clk_quarter). The balance aligns the mean leaf arrivals at SS alone; at
SS clk_quarter sits +9.1 ps after clk_core, at FF -19.0 ps before it. On
placement estimates at the tree stage (sessions of one corner each on the
trial's tree database) the gap was -8.2 ps at SS and -32.5 ps at FF, so
the estimates show the same 24 to 28 ps shift between the corners: the
clk_quarter path (divider flop, mux, root buffer, five LVT delay stages
and a small tree) speeds up more from SS to FF than the clk_core tree.
Swapping the delay stages to SLVT in that session moved their ratio of FF
to SS delay only from 0.59 to 0.63, so the cell type is not the main
cause.

The launch side is late: time_base[6]/CLK reads 394.5 ps at SS and 276.0
ps at FF, against clk_core means of 363.1 and 248.2. Its leaf,
clkbuf_leaf_8_clk_core_regs (a BUFx12 of 24 sinks at (75, 222) um near the
top edge), is fed from the register tree's branch clkbuf_1_1_0_clk_core_regs
at (12, 127) um through the repair buffer wire7484 at (45, 166) um: the
clock goes down the die's west side and back up, 84.2 ps at SS from that
branch to the leaf's output. The clk_core root buffer at the pin, (132,
242) um, also drives about 90 um of wire to the balance stages at (66,
191) um (47.8 ps at SS to the first stage's output).

Over all 2,894 pairs of the r11 reports at SS and FF, a uniform delay of
the clk_quarter tree between +5 and +25 ps at SS (0.59 of it at FF) would
keep every pair within 50 ps at both corners, with the worst at about 42
ps for +15 ps; at +30 ps the pair u_grant_port.arm_post[1] (clk_quarter)
to u_detector.post_limit[1] (clk_core, behind the detector's clock gate)
goes over at SS. One balance stage (29 to 34 ps at SS) is too coarse for
that window. The fixes found are a balance that looks at both corners
with a finer last stage, and a shorter path to the clock control's leaf.
The first is commit 6cb12b2, made after this run; the second is not
built.

**clk_core insertion.** The clk_core leaves must arrive with the divided
ones. Unpadded, the tree-stage means were 341.5 ps (clk_core) and 392.8
ps (clk_half, whose root sits behind the divider flop and the bypass mux),
so the balance padded the clk_core root by two stages (about 58 ps at SS
on the r11 trunk: clock_delay_2 and clock_delay_1 took 47.8 and 29.1 ps,
the first with the root's long wire). The latest clk_core leaf at SS is
396.6 ps; the other trees meet their 420 ps. This is the fifth tree
design that misses 350 ps (r06 398.4, r07 419.6, r08 375.3, r10 403.9,
r11 396.6); the way down is a shorter divided tree, not tried.

8. Burn-down
============

The classes of miss over the runs since r06 (r09 counts the routed
database before the ECO):

=====================  ============  ============  ============  ============  ============  ============  ==================================
Class                  r06           r07           r08           r09           r10           r11           Cause found and fix made (r11)
=====================  ============  ============  ============  ============  ============  ============  ==================================
Setup and hold         func 4 / 1,   func 0,       0             not signed    0             0             unchanged
(sign-off)             shift 51      shift 10                    off
Clock slew at TT       0 (56.0 ps)   14 pins,      1 pin,        35 pins on 4  10 pins on 1  0 (52.7 ps)   leaves split over 25 um and
                                     75.0 ps       61.53 ps      leaves,       leaf,                       branch drivers upsized (aa06d07);
                                                                 66.30 ps      66.44 ps                    closed
RTL comparison         82 registers  1 register    1 register    0             0             0             unchanged
Insertion, SS (own)    398.4 ps      419.6 ps      375.3 ps      not measured  403.9 ps      396.6 ps      clk_core padded to the divided
                                                                                                           trees (open, section 7)
Crossing arrival       5 pairs,      48 pairs,     0 (39.9 ps)   not measured  10 pairs,     0 at SS       SRAM delay stages (e31dc67)
(own), SS              58.8 ps       63.0 ps                                   54.2 ps       (+37.5 ps)    closed SS
Crossing arrival       not           not           not           not           0 (43.6 ps)   3 pairs,      balance at SS alone; the clock
(own), FF              measured      measured      measured      measured                    -51.0 ps      control's leaf is late (open)
Routing markers        21            0             0             0 before the  0             0             unchanged
                                                                 ECO
gatesim, power, ir     tool          tool          tool          not run       tool          tool          zero-delay race (tool:)
=====================  ============  ============  ============  ============  ============  ============  ==================================

9. Release and hand-off steps
=============================

After ``make signoff`` the steps below ran on the same build folder: the
two sign-off runs beside the makes, the makes one at a time.

===============================================  ==========================================  ========
Step                                             Result                                      Time (s)
===============================================  ==========================================  ========
``signoff run signoff/pae.toml --release -j 6``  SIGNOFF FAIL: 26 pass; gatesim, power and    1,270
                                                 ir fail, since the release bars allow no
                                                 open row
``make handoff THREADS=3``                       every view and the manifest written         397
``make handoff-check-lef``                       LEF PASS: 761 pins, 775 shapes, 861 kept    1
                                                 tracks
``make handoff-check-liberty``                   LIBERTY PASS: 2,454 arcs at SS, TT and FF   594
``make crossing-doc CROSSING_RUN=r11``           3,018 pairs listed; func FF fails as in     239
                                                 the own check
``make phase-doc``                               PHASE PASS on the RTL and the netlist       99
``make layout-png-routed``                       ``routed.png``                              13
===============================================  ==========================================  ========

The committed crossing report, phase result, hand-off views (the LEF and
SDC are the same bytes as those of run r10), picture and ``signoff.csv``
are these steps' outputs, copied from the clone.

10. Not done and noticed
========================

* The first sign-off run of this run failed on a stale pending row, which
  ``signoff/pending`` at commit e31dc67 still held; the second run, on the
  same build, is the sign-off of record for this run.
* The crossing analysis of section 7 over a uniform clk_quarter delay is a
  calculation on the r11 report tables (each pair's difference shifted by
  the delay at SS and 0.59 of it at FF), not a timing run.
* The trunk from the clk_core root buffer at the pin to the balance stages
  runs about 90 um; the stages are placed at the tree heads and not at the
  root.
* The ECO's detailed routing again swept the whole die for 9 endpoints
  (1,325 s, 34.7 GB).
