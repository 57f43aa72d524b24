.. ============================================================================
.. r24_release.rst -- release run of 1.6 from run r23's placement
.. ============================================================================

=======================================================================
Run r24: release run of 1.6 from run r23's placed database
=======================================================================

1. Run
======

Run r24 is ``make final THREADS=10 ECO_THREADS=10`` in a fresh clone,
started at commit e567c23 and finished at commit 2376352, followed there by
``make signoff THREADS=10 ECO_THREADS=10`` and ``make release RUN=r24``
(section 5 gives their commits). Its build folder began with the synthesis,
floorplan and placement stages of run r23 (themselves run r22's, build
folder of commit 4363158), copied with their content stamps. Against
4363158, the commits of this run change ``flow/cts.tcl``,
``flow/eco_crossing.tcl``, ``mk/eco.mk``, ``mk/reports.mk`` and the
``Makefile`` among the files that build the layout, so the stamps of
synthesis to placement matched and those stages were not built again;
every stage from the clock trees on was built in this run. The
specification's locked files stood beside the clone for the lock check.

``make final`` at e567c23 ran from the clock trees through the hold ECO to
the final database and GDS (22:22 to 00:30 UTC, 2026-12-24/25, about
7,700 s). Before its ECO ended, the crossing report on the ECO's first
database read -50.0 ps at SS for two pairs (section 4). The crossing round
of commit 2376352 was then added after the hold ECO, and ``make final``
at 2376352 ran that round on the hold ECO's database and wrote the final
database and GDS again (00:31 to 01:05, about 2,100 s); the stages before
it were held by their content stamps. Commit eb01ff4, tag v1.6, changes only
where the round keeps its script's output.

2. Changes against run r23
==========================

The RTL, constraints and sign-off configuration are those of run r23
(release 1.5). Two changes:

* The tree stage (``flow/cts.tcl``) takes the two changes that run r23's
  record (section 7) tried behind the trial switches CLOCK_PRIVATE_LEAF
  and CLOCK_ROOT_HALF_STAGE, which are gone. A reset synchronizer or
  launch register that neither delay stages nor a BUFx24 leaf driver help
  gets a BUFx4f of its own beside it, fed from the net above its leaf
  driver, if that lowers its largest arrival difference on estimates by
  2 ps and moves the leaf driver's input by at most 3 ps. The balance of
  the divided roots against clk_core may add one BUFx4f SLVT stage to a
  root as well as full BUFx16f stages.
* A crossing round after the hold ECO (``flow/eco_crossing.tcl``, stage
  ``7_crossing`` in ``mk/eco.mk``). It runs the crossing report in
  ``func`` at SS and FF on sign-off's extraction of the ECO's database,
  takes every sync pair whose late or early arrival difference exceeds
  48 ps, and puts BUFx4f SLVT cells ahead of the clock pin of the pair's
  early register, choosing the fewest cells (at most two) that hold every
  sync pair of that register within 48 ps on predicted cell delays (15.2
  ps at SS, 9.1 ps at FF). The result is routed, timed again for hold,
  setup and slew in both modes and with the crossing report, and the stage
  fails on any miss. Without a pair over 48 ps it copies its input.
  ``make eco-crossing-fails`` gives it a table cut short, which it
  refuses; that target was run once in this run's build folder and passed.

3. Stages
=========

The stages are listed below with their wall time and peak memory
(``build/flow/stage_times.txt``; run r23 in brackets). Synthesis to
placement are run r22's.

=====================  ===============  =========  =====================================
Stage                  Time (s)         Peak (GB)  Result
=====================  ===============  =========  =====================================
Trees (SS)             505 (322)        1.7        263 leaf splits; 7 full and 34 half
                                                   leaf delay stages; 4 SRAM delay stages;
                                                   1 launch register delay stage; 1 own
                                                   leaf; clk_quarter root +1 BUFx4f;
                                                   1,415 hold buffers
Shift hold (SS)        50 (40)          1.4        46 hold buffers
Shift hold (FF)        54 (44)          1.4        2,573 hold buffers
Hold (FF)              85 (69)          1.6        2,622 hold buffers
Global route           125 (115)        2.4        no overflow; clk_core setup -1.3 ps on
                                                   global-route estimates (-1.6 ps)
Detailed route         2,706 (2,513)    33.1       0 violations after 7 passes
ECO round 1            1,642 (1,516)    33.8       264 delay cells on 233 endpoints, one
                                                   buffer on a slow net; one try, 0 markers
ECO round 2            1,732 (1,975)    34.4       25 delay cells on 25 endpoints; one
                                                   try, 0 markers
Crossing round         1,683 (none)     33.5       one BUFx4f SLVT ahead of
                                                   ``u_result_port.abort_tag[1]``; 0 markers
Final database, GDS    24 (23)          1.0
=====================  ===============  =========  =====================================

Detailed routing passed through 19,960, 2,287, 1,372, 30, 4, 4 and 0
violations. The analyses of the hold ECO and the crossing round take
about 100 s each, four sessions side by side, and the crossing report's
two sessions about 66 s each.

The analyses on sign-off's extraction (worst slack of each mode and
corner, ps; ``build/flow/reports/7_eco.rpt`` and ``7_crossing.rpt``):

======  ======  =================  =================  =================  =================
Mode    Corner  ECO analysis 1     ECO analysis 2     ECO analysis 3     After the crossing
                hold / setup       hold / setup       hold / setup       round, hold / setup
======  ======  =================  =================  =================  =================
func    SS      +2.1 / +18.0       +7.8 / +18.0       +7.9 / +18.0       +7.9 / +18.0
func    FF      -17.3 / +381.4     +1.6 / +377.5      +3.5 / +377.6      +3.5 / +378.2
shift   SS      -25.0 / +931.4     -1.2 / +931.4      +6.1 / +931.4      +5.7 / +931.4
shift   FF      -23.1 / +965.9     -1.2 / +965.9      +2.7 / +965.9      +3.5 / +965.8
======  ======  =================  =================  =================  =================

4. Tree stage, routed checks and the crossing round
===================================================

The tree stage gave the figures that run r23's tree-stage trial gave on
the same placement (record r23, section 7), ps on placement estimates:
``u_reset_sync.half_reset`` got its own leaf (``clock_private_2``, fed
from the net above ``clock_split_151``), and its largest arrival
difference fell from 36.5 to 21.5 ps while the leaf driver's input moved
by +2.3 ps. Own leaves for ``u_detector.burst_req`` (53.4 ps, leaf
driver +3.1 ps) and ``u_reset_sync.u_quarter_sync.u_stage2`` (49.1 ps)
were tried and left out. The corner balance put one BUFx4f on the
clk_quarter root, and clk_quarter's mean moved from -0.1 / -18.2 ps
against clk_core at SS / FF to +13.7 / -9.9 ps.

When detailed routing ended, the routed database (``5_2_route.odb``) was
timed on the hold ECO's first extraction with the clock check and the
crossing report, as in run r23 (record r23, section 4). Every case of the
crossing report passed: the largest sync differences were -49.9 ps at SS
(``u_result_port.abort_taken`` and ``done_ack``, clk_half, to
``u_result_port.abort_tag[1]``, clk_core) and +44.2 ps at FF (clk_quarter
to clk_half). clk_core spread over 333.7 to 383.7 ps at SS (50.0 ps).
The same report on the database of ECO round 1, on the ECO's second
extraction, read -50.0 ps for the two pairs into ``abort_tag[1]`` and
failed at SS.

``abort_tag[1]`` sits on a leaf of its own clk_core branch
(``clock_split_63``, 22 registers of the clock control unit and the
result port, fed from ``clknet_1_1_0_clk_core_regs``), which the leaf
balance left without a delay stage, while ``abort_tag[0]`` and ``[2]``
hang on a leaf behind a delay stage. Its clk_half partners sit on the
result port's leaf (``clkbuf_leaf_18_clk_half_regs``, 23 registers),
late in clk_half. The crossing round took the three pairs over 48 ps on
the hold ECO's final database (-49.9 ps at SS into ``abort_tag[1]`` and
+48.5 ps from it) and put one BUFx4f SLVT (``eco_clock_1``) ahead of
``abort_tag[1]``'s clock pin, predicted to bring its 14 sync pairs within
34.7 ps. After routing and extraction, its pairs read -31.7 ps and +30.3
ps at SS (the cell and its wire gave about 18 ps at SS), the crossing
report passed at SS and FF, the largest difference was 47.6 ps at SS
(``u_clock_control.phase`` to ``u_result_port.next_common``) and 44.3 ps
at FF, and hold and setup held in both modes (table above).

5. Sign-off and own checks
==========================

The sign-off run inside ``make signoff`` (``-j 10 --record``) ended
**SIGNOFF OPEN**: 25 checks pass, and only gatesim, power and ir are open,
on their ``tool:`` rows (frozen, antenna, rebuilt, levels, faults and
record are not applicable). The lock check passed. ``make signoff``
started at commit 2376352; while it ran, the clone moved to eb01ff4,
whose only change is where the crossing round keeps its script's output
(``mk/eco.mk``), a recipe that this run did not run again.

* slack: 36 of 36. Setup +18.0 / +291.5 / +378.2 ps in ``func`` and
  +931.4 / +954.5 / +965.8 ps in ``shift`` at SS / TT / FF; hold +7.9 /
  +9.9 / +3.5 ps in ``func`` and +5.7 / +6.7 / +3.5 ps in ``shift``. The
  worst setup path at SS runs inside the detector's end test
  (``u_detector.u_end_test.carry_word[18]`` to ``sign1``); the worst hold
  at FF runs from an ingress beat register to capture bank 1's write data.
* clocks: 22 of 22. Clock slew at TT 29.873 ps worst, 0 of 10,513
  register clock pins over 60 ps. Port skew at most 42.7 ps in ``func``
  (limit 50, ``u_ingress.beat_data[12]`` at FF).
* electrical: 13 of 13. Data slew at SS 291.4 ps worst (limit 320 ps).
* routing, drc, lvs, equiv, rtl, crossings, structure, constrained,
  exceptions, sdc, placement, grid, macros, size, parasitics, corners,
  design, bench (16 of 16), coverage (98.17% of lines, 97.11% of branches)
  and mutants (27 of 30 caught, 1 proved equivalent; 17 of 20 in control,
  1 proved equivalent) pass.
* gatesim: every run fails from every start on both netlists (0 of 24
  items pass). On both netlists the runs now stop at a ring request that
  gets an error response where opcode 9 is expected (for example
  ``response e018108000000000`` in the workload run), the symptom that
  runs r22 and r23 showed on the synthesized netlist only; run r23's final
  netlist stopped at a grant instead. The workload run that power and ir
  take from the final netlist stops at ``grant 4 could not be offered
  before its start time minus 8``. The three ``tool:`` rows were tried
  again on this build, and their stand-ins below pass.
* goals: bench_burst_cycles 2,997 (at most 3,200), die 40,956 um2; 83,557
  cells after synthesis; 89,964 instances in the final database other
  than taps and fillers, the 21 SRAMs among them (counted by name in
  OpenROAD, as in run r23, whose count was 90,203), 89,943 placed cells by
  sign-off's count.

``make signoff`` took about 2,830 s and exited non-zero, as it does when
an own check fails:

===================  ======  =====================================================
Check                Result  Figures
===================  ======  =====================================================
scan-shift           pass    16 chains, 0 errors (chain 14 holds 943 flip-flops)
netlist-sim          pass    48 of 48 runs on the final netlist
fourstate-sim        pass    netlist start-up from X
phase-sim            pass    every run in the same phase, RTL and netlist
slvt-share           pass    8.45% of logic cells (limit 28%)
check-port-buffers   pass    worst wire north 1.49, east 1.58, south 1.67 um
                             (limit 5 um)
crossing-report      pass    every sync pair within 50 ps at SS and FF in both
                             modes (below)
clock-check          fail    clk_core insertion 383.8 ps at SS (limit 350) in
                             both modes; every other item passes
power-estimate       pass    43.992 mW at TT (SRAM estimates 34.5 mW)
ir-drop              pass    VDD 6.29 mV (0.90%), VSS 6.35 mV (0.91%)
===================  ======  =====================================================

The clock check (ps, late arrivals with the 5% derate, extracted
parasitics, ``func``; run r23 in brackets):

===========  ==============================  ==============================
Clock        SS latest / skew                FF latest / skew
===========  ==============================  ==============================
clk_core     383.8 / 50.2 (385.5 / 53.0)     281.5 / 63.0 (283.4 / 65.8)
clk_half     403.9 / 61.2 (405.2 / 63.1)     278.1 / 52.9 (276.9 / 52.7)
clk_quarter  395.9 / 24.1 (377.6 / 22.8)     248.2 / 23.2 (236.5 / 21.9)
===========  ==============================  ==============================

clk_core's leaves span 333.6 to 383.8 ps at SS and 218.5 to 281.5 ps at
FF. In ``shift`` the merged core trees span 326.1 to 387.2 ps at SS
(61.2 ps) and 216.6 to 281.5 ps at FF (64.9 ps; run r23 77.1 ps). The
clk_quarter tree is about 18 ps later at SS and 12 ps later at FF than in
run r23, from the half stage at its root. The clk_core insertion is 1.7 ps
lower than run r23's and 2.8 ps under run r19's 386.6 ps.

The crossing report lists 2,977 pairs (2,726 sync) and none over the
50 ps target. The largest sync differences are +47.6 ps at SS (the clock
control unit's ``phase[0]`` and ``phase[1]``, clk_core, to
``u_result_port.next_common``, clk_half) and +44.3 ps at FF (clk_quarter
to clk_half). By clock pair, the largest differences at SS / FF are:
clk_core to clk_half +47.6 / +41.9, clk_core to clk_quarter +47.2 / -6.3,
clk_half to clk_core -42.2 / +40.7, clk_half to clk_quarter +17.8 /
-34.5, clk_quarter to clk_core -46.4 / +19.7 and clk_quarter to clk_half
-33.5 / +44.3 ps. Run r23 had 25 pairs over the target, up to 52.9 ps.

6. Release and hand-off steps
=============================

``make release RUN=r24`` ran in the clone after ``make signoff``, at
commit eb01ff4 (``build/release/commit.txt`` reads ``eb01ff4-dirty``:
``runs/signoff.csv``, rewritten by ``make signoff``, was not yet
committed), and took about 2,480 s. Its summary
(``build/release/steps.txt``, commands shortened):

=====================  ====  ========  ==========================================================
Step                   Exit  Time (s)  Result
=====================  ====  ========  ==========================================================
release-signoff        1     1,573     SIGNOFF FAIL: 26 passed; failed: gatesim, power, ir
handoff                0     491       13 views in the manifest
handoff-check-lef      0     1         LEF PASS (the LEF equals run r23's byte for byte)
handoff-check-liberty  0     696       LIBERTY PASS, 2,454 arcs at SS, TT and FF
crossing-doc           0     248       CROSSING PASS, 2,977 pairs listed
phase-doc              0     145       PHASE PASS on the RTL and the netlist
layout-png-routed      0     15        wrote ``runs/routed.png``
clock-levels           0     107       latest register at SS: clk_core 383.8, clk_half 403.9,
                                       clk_quarter 395.9 ps; at FF: 281.5, 278.1, 248.2 ps
hold-buffers           0     301       6,657 hold buffers feeding 4,595 pins
=====================  ====  ========  ==========================================================

The target exited non-zero on the release sign-off run alone, as for
releases 1.2 to 1.5. The crossing report, phase result, hand-off views
(Liberty models and manifest; the LEF is unchanged), the picture and
``runs/signoff.csv`` were committed from this run.

7. Not checked
==============

The crossing round's cell delays are predictions; the round is judged by
its own timing after routing and by sign-off, not by the prediction. The
round was run on this database only, where it placed one cell; a round
that places several cells on registers that share pairs was not run. The
bench builds LANES 4 only. The gatesim symptom on the synthesized netlist
(an error response to a template second flit) was not traced.
