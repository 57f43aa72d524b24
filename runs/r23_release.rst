.. ============================================================================
.. r23_release.rst -- release run of 1.5 from run r22's placement
.. ============================================================================

=======================================================================
Run r23: release run of 1.5 from run r22's placed database
=======================================================================

1. Run
======

Run r23 is ``make final THREADS=10 ECO_THREADS=10`` in a fresh clone of
commit 76b36f7, followed there by ``make signoff THREADS=10
ECO_THREADS=10`` and ``make release RUN=r23``. Its build folder began with
the synthesis, floorplan and placement stages of run r22 (build folder of
commit 4363158, files copied with their content stamps). Against 4363158,
commit 76b36f7 changes only ``flow/cts.tcl`` and ``mk/reports.mk`` among
the files that build the layout, so the stamps of synthesis to placement
matched and those stages were not built again; every stage from the clock
trees on was built in this run. The specification's locked files stood
beside the clone for the lock check.

A first start at commit 9bf57b0 was stopped in the shift hold stage after
its tree stage, whose report is in section 4; ``build/flow/stage_times.txt``
keeps that tree stage's line (359 s) and two lines of 0.5 and 0.9 s that
dry runs of make (``make -n``) wrote for the synthesis rule, whose
recursive make runs even then. The run proper started at 17:31 (UTC) on
2026-12-24 and reached the GDS at 19:29, about 7,100 s, beside tree-stage
trials at 4 to 7 threads.

2. Changes against run r22
==========================

The RTL, constraints and sign-off configuration are those of run r22
(release 1.4). The tree stage (``flow/cts.tcl``) changed in five ways:

* The clk_core leaf balance is part of the stage: each clk_core leaf
  driver whose registers arrive more than 9 ps before the clock's register
  mean (placement estimates, SS) gets at its input the mix of full delay
  stages (BUFx4 LVT, about 29 ps) and at most one half stage (BUFx4f SLVT,
  about 18 ps) that brings it nearest the mean.
* No SRAM delay stage may take an SRAM past the latest register of its
  own clock.
* Leaves of two or three sinks that span more than 25 um are split like
  larger ones.
* A delay stage on a launch register must gain 5 ps and may not take the
  register past the latest register of its clock.
* The reset synchronizer registers are weighed against their partners in
  other clocks like the SRAM launch registers, with one more choice, a
  BUFx24 leaf driver, kept only if it gains 2 ps on estimates.

The first two were tried after run r22 behind trial switches (record r22,
section 4) and are no longer switched. The trial switches
CLOCK_LEAF_BALANCE and CLOCK_SRAM_BOUND are gone.

3. Stages
=========

The stages are listed below with their wall time and peak memory
(``build/flow/stage_times.txt``; run r22 in brackets). Synthesis to
placement are run r22's.

=====================  ===============  =========  =====================================
Stage                  Time (s)         Peak (GB)  Result
=====================  ===============  =========  =====================================
Trees (SS)             322 (384)        1.7        263 leaf splits; 7 full and 34 half
                                                   leaf delay stages; 4 SRAM delay stages;
                                                   1 launch register delay stage; 1,427
                                                   hold buffers
Shift hold (SS)        40 (51)          1.4        60 hold buffers
Shift hold (FF)        44 (61)          1.4        2,856 hold buffers
Hold (FF)              69 (99)          1.6        2,666 hold buffers
Global route           115 (123)        2.4        no overflow; clk_core setup -1.6 ps on
                                                   global-route estimates (+0.3 ps)
Detailed route         2,513 (2,626)    33.2       0 violations after 5 passes
ECO round 1            1,516 (1,673)    33.6       148 delay cells on 127 endpoints, one
                                                   buffer on a slow net; one try, 0 markers
ECO round 2            1,975 (1,497)    34.2       27 delay cells on 27 endpoints; one
                                                   try, 0 markers
Final database, GDS    23 (20)          1.0
=====================  ===============  =========  =====================================

Detailed routing passed through 19,793, 2,269, 1,371, 22 and 0
violations.

The ECO's analyses on sign-off's extraction (worst slack of each mode and
corner, ps, ``build/flow/reports/7_eco.rpt``):

======  ======  =================  =================  =================
Mode    Corner  Analysis 1         Analysis 2         Analysis 3
                hold / setup       hold / setup       hold / setup
======  ======  =================  =================  =================
func    SS      +5.4 / +15.1       +5.5 / +15.1       +5.5 / +15.1
func    FF      -18.0 / +385.6     +2.6 / +384.9      +3.1 / +384.9
shift   SS      -24.3 / +934.1     +11.9 / +934.1     +15.9 / +934.1
shift   FF      -23.7 / +966.3     -2.8 / +966.3      +3.1 / +966.3
======  ======  =================  =================  =================

4. Tree stage
=============

The tree stage was judged on run r22's placement by ``make tree-trial``
(tree stage, hold stages, then the clock check and crossing report on
placement estimates) before this run. Its figures below are ps at SS in
``func`` on placement estimates unless marked.

* Splitting leaves of two or three sinks: one clk_core leaf of three
  ingress registers spread over 65 um and held clk_core's latest register
  at FF (285.7 ps) and its second latest at SS (394.8 ps). With the split,
  clk_core read 229.0 to 269.9 ps at FF against 229.1 to 285.7 ps, and
  the merged trees of ``shift`` at FF 214.0 to 283.5 ps against 214.0 to
  285.7 ps.
* The launch register rule: the one delay stage on
  ``u_detector.burst_req`` gained 1.1 ps over its 312 partners and made it
  clk_core's latest register (400.4 ps); it now gets none.
* The half stage: with full stages only and a 15 ps threshold, leaves 10
  to 15 ps early stayed, among them the detector's stage_valid registers
  (358.5 ps, 13 ps under the mean), which capture from
  ``u_reset_sync.half_reset``. With the half stage, 34 leaves took one
  and 7 took full stages, and clk_core spread over 346.3 to 394.5 ps
  (48.2 ps) at SS and 233.9 to 269.8 ps (35.9 ps) at FF on the tree
  stage's database.

Three other changes were tried and left out:

* Making each late clk_core leaf driver (latest register more than 15 ps
  after the mean) a BUFx24: 29 leaves changed, and the clk_core register
  mean moved from 371.8 to 374.1 ps, since their parents slowed more than
  the leaves gained.
* Moving ``u_reset_sync.half_reset``'s clock pin from its leaf to the net
  above the leaf driver: its largest arrival difference fell from 39.8 to
  22.7 ps, but the extra pin made the 488 clk_half registers under that
  net up to 18.4 ps later (7.1 ps on average), and clk_core to clk_half
  pairs of the result port reached 60 ps.
* The branch level under crowded parents (trial switch
  CLOCK_BRANCH_LEVEL, record r20): the clk_core register mean rose to
  397.0 ps before the leaf balance, 25 ps over the flow's tree. The trial
  was stopped there.

The crossing report on the tree stage's estimates is not a guide to the
routed pairs of the SRAMs on the ungated clk_core branch. That branch's
BUFx24 (``clkbuf_1_0_0_clk_core_regs``) drives 24 loads along the west
edge and the column of capture banks 0 to 2 over about 100 um (40 fF of
wire on estimates), and the slew at its far loads reads 100 to 210 ps at
SS, on estimates and on run r22's sign-off extraction alike. On run r23's
tree stage the legalization of the new cells changed that net's estimated
topology, capture banks 0 to 2 came out 33 to 40 ps earlier than the
tree stage's own SRAM report gave them, and the report showed 315
clk_core to clk_half pairs over 50 ps (worst +61.8 ps). On the routed
database the same pairs read +45.1 ps at worst (section 5).

Before the ECO ended, the routed database (``5_2_route.odb``) was timed on
the ECO's first extraction with the clock check and crossing report. The
same check on run r22's routed database gave run r22's sign-off crossing
figures to within 0.1 ps. For run r23 it gave clk_core 333.1 to 383.8 ps
at SS and a merged ``shift`` spread at FF of 206.4 to 281.3 ps, and 3
pairs over the crossing target at SS and 22 at FF. The three at SS run
from ``u_reset_sync.half_reset`` (clk_half) to the detector's
stage_valid registers (up to -52.5 ps). At FF, 12 run from
``u_reset_sync.half_reset`` to grant port registers (clk_quarter) and 10
from grant port registers or ``u_reset_sync.u_quarter_sync.u_stage2``
(clk_quarter) to the result port's entry registers (clk_half), up to
51.9 ps. Section 5 gives sign-off's figures.

5. Sign-off and own checks
==========================

The sign-off run inside ``make signoff`` (``-j 10 --record``) ended
**SIGNOFF OPEN**: 25 checks pass, and only gatesim, power and ir are open,
on their ``tool:`` rows (frozen, antenna, rebuilt, levels, faults and
record are not applicable). The lock check passed.

* slack: 36 of 36. Setup +15.1 / +293.6 / +384.9 ps in ``func`` and
  +934.2 / +956.1 / +966.3 ps in ``shift`` at SS / TT / FF; hold +5.5 /
  +11.2 / +3.1 ps in ``func`` and +15.9 / +9.8 / +3.1 ps in ``shift``. The
  worst setup path at SS runs inside the detector's end test
  (``u_detector.u_end_test.carry_word[18]`` to ``sign1``); the worst hold
  at FF runs from an ingress beat register to capture bank 0's write data.
* clocks: 22 of 22. Clock slew at TT 29.331 ps worst, 0 of 10,513
  register clock pins over 60 ps. Port skew at most 44.4 ps in ``func``
  (limit 50, ``u_ingress.beat_data[13]`` at FF).
* electrical: 13 of 13. Data slew at SS 278.1 ps worst (limit 320 ps).
* routing, drc, lvs, equiv, rtl, crossings, structure, constrained,
  exceptions, sdc, placement, grid, macros, size, parasitics, corners,
  design, bench (16 of 16), coverage (98.17% of lines, 97.11% of branches)
  and mutants (27 of 30 caught, 1 proved equivalent; 17 of 20 in control,
  1 proved equivalent) pass.
* gatesim: every run fails from every start on both netlists (0 of 24
  items pass), with the symptoms of run r22: on the synthesized netlist
  every run stops at the first template second flit, which gets an error
  response; on the final netlist the workload stops at ``grant 0 could
  not be offered before its start time minus 8``. The three ``tool:`` rows
  were tried again on this build, and their stand-ins below pass.
* goals: bench_burst_cycles 2,997 (at most 3,200), die 40,956 um2; 83,557
  cells after synthesis; 90,203 instances in the final database other
  than taps and fillers, the 21 SRAMs among them (counted by name in
  OpenROAD, as in run r22, whose count was 90,590), 90,182 placed cells
  by sign-off's count.

``make signoff`` took about 3,300 s and exited non-zero, as it does when
an own check fails:

===================  ======  =====================================================
Check                Result  Figures
===================  ======  =====================================================
scan-shift           pass    16 chains, 0 errors (chain 15 holds 315 flip-flops)
netlist-sim          pass    48 of 48 runs on the final netlist
fourstate-sim        pass    netlist start-up from X
phase-sim            pass    every run in the same phase, RTL and netlist
slvt-share           pass    8.42% of logic cells (limit 28%)
check-port-buffers   pass    worst wire north 1.49, east 1.58, south 1.67 um
                             (limit 5 um)
crossing-report      fail    3 pairs over 50 ps at SS and 22 at FF in
                             ``func``; ``shift`` passes (below)
clock-check          fail    clk_core insertion 385.5 ps at SS (limit 350) in
                             both modes; every other item passes
power-estimate       pass    43.992 mW at TT (SRAM estimates 34.5 mW)
ir-drop              pass    VDD 6.26 mV (0.89%), VSS 6.32 mV (0.90%)
===================  ======  =====================================================

The clock check (ps, late arrivals with the 5% derate, extracted
parasitics, ``func``; run r22 in brackets):

===========  ==============================  ==============================
Clock        SS latest / skew                FF latest / skew
===========  ==============================  ==============================
clk_core     385.5 / 53.0 (388.4 / 72.6)     283.4 / 65.8 (286.6 / 74.4)
clk_half     405.2 / 63.1 (404.2 / 61.6)     276.9 / 52.7 (276.4 / 52.1)
clk_quarter  377.6 / 22.8 (379.8 / 22.0)     236.5 / 21.9 (237.1 / 21.2)
===========  ==============================  ==============================

clk_core's leaves span 332.5 to 385.5 ps at SS and 217.7 to 283.4 ps at
FF. In ``shift`` the merged core trees span 324.5 to 387.5 ps at SS
(63.1 ps) and 206.4 to 283.4 ps at FF (77.1 ps; run r22 80.4 ps), from
the clk_quarter tree's earliest leaf to clk_core's latest. The clk_core
insertion is 2.9 ps lower than run r22's and 1.1 ps under run r19's
386.6 ps, the best routed figure until now.

The crossing report lists 2,977 pairs (2,726 sync). Over the 50 ps target,
all in ``func``:

======  ==================================================  =====  ==========
Corner  Pairs                                               Count  Worst (ps)
======  ==================================================  =====  ==========
SS      ``u_reset_sync.half_reset`` (clk_half) to the       3      -52.9
        detector's ``stage_valid[11]`` to ``[13]``
FF      ``u_reset_sync.half_reset`` to grant port           12     -51.9
        registers (clk_quarter)
FF      grant port registers and                            10     +51.4
        ``u_reset_sync.u_quarter_sync.u_stage2``
        (clk_quarter) to the result port's entry
        registers (clk_half)
======  ==================================================  =====  ==========

Run r22 had one pair over at SS (-50.6 ps) and none at FF (47.8 ps).
Every one of the 25 pairs is launched by ``u_reset_sync.half_reset`` or
captured by a result port entry register, both clk_half registers late
in their tree (half_reset 398.5 ps at SS on the tree stage's estimates,
17 ps after clk_half's mean; in the tree-stage trial that moved it, it
shared its leaf with ``u_result_port.entry_status[2][1]``).

6. Release and hand-off steps
=============================

``make release RUN=r23`` ran in the clone after ``make signoff`` and took
about 2,680 s. Its summary (``build/release/steps.txt``, commands
shortened):

=====================  ====  ========  ==========================================================
Step                   Exit  Time (s)  Result
=====================  ====  ========  ==========================================================
release-signoff        1     1,934     SIGNOFF FAIL: 26 passed; failed: gatesim, power, ir
handoff                0     531       13 views in the manifest
handoff-check-lef      0     1         LEF PASS (the LEF equals run r22's byte for byte)
handoff-check-liberty  0     871       LIBERTY PASS, 2,454 arcs at SS, TT and FF
crossing-doc           0     335       CROSSING FAIL, 2,977 pairs listed
phase-doc              0     180       PHASE PASS on the RTL and the netlist
layout-png-routed      0     16        wrote ``runs/routed.png``
clock-levels           0     142       latest register at SS: clk_core 385.5, clk_half 405.2,
                                       clk_quarter 377.6 ps; at FF: 283.4, 276.9, 236.5 ps
hold-buffers           0     483       7,012 hold buffers feeding 4,643 pins
=====================  ====  ========  ==========================================================

The target exited non-zero on the release sign-off run, as for releases
1.2 to 1.4, and on the crossing report, whose document lists the pairs
over the target. The crossing report, phase result, hand-off views
(Liberty models and manifest; the LEF is unchanged), the picture and
``runs/signoff.csv`` were committed from this run.

7. Trials after the run
=======================

Two further tree-stage changes were tried on the same placement with
``make tree-trial`` while the run was routed; they stand in
``flow/cts.tcl`` after this release behind the trial switches
CLOCK_PRIVATE_LEAF and CLOCK_ROOT_HALF_STAGE, which the flow leaves off.

* An own leaf: a launch or reset register that neither delay stages nor a
  BUFx24 leaf driver help gets a BUFx4f of its own beside it, fed from the
  net above its leaf driver. For ``u_reset_sync.half_reset`` its largest
  arrival difference on estimates fell from 36.5 to 21.5 ps, and the leaf
  driver's input moved by +2.3 ps.
* A half stage at the divided roots: the corner balance may add one
  BUFx4f SLVT stage to a divided root. It put one on clk_quarter, whose
  gap to clk_core went from -0.1 / -18.2 ps at SS / FF to +13.7 / -9.9 ps.

With both, the crossing report on the tree stage's estimates read (worst
per clock pair, ps; this run's tree stage in brackets): clk_half to
clk_quarter -34.3 at FF (-48.5), clk_quarter to clk_half +41.9 at FF
(+48.3), clk_quarter to clk_core -35.6 at SS (-20.5), clk_core to
clk_quarter +33.5 at SS (+18.9), clk_half to clk_core -39.5 at SS
(-38.2). The clk_quarter tree then spans 381.3 to 401.5 ps at SS and
starts at 231.7 ps at FF. On this run the routed pairs of clk_half to
clk_core read 14 ps wider than the tree stage's estimates (-52.5 against
-38.2 ps), so the estimates do not show whether the SS pairs of the
detector would hold 50 ps once routed. Neither trial was routed.

8. Not checked
==============

The trials of section 7 were not routed or signed off. No ECO was tried
on the crossing pairs over the target. The bench builds LANES 4 only. The
gatesim symptom on the synthesized netlist (an error response to a
template second flit) was not traced.
