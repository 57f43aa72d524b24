.. ============================================================================
.. r19_release.rst -- release run of 1.2 from an empty build folder
.. ============================================================================

=======================================================================
Run r19: release run of 1.2 from an empty build folder
=======================================================================

1. Run
======

Run r19 is ``make final THREADS=12 ECO_THREADS=12`` and ``make signoff
THREADS=12 ECO_THREADS=12`` in a fresh clone of commit b3e49a0 whose build
folder began empty, followed by ``signoff run signoff/pae.toml --release
-j 6 --out build/signoff-release`` beside ``make handoff THREADS=3``, its
two checks, ``make crossing-doc CROSSING_RUN=r19``, ``make phase-doc
PHASE_RUN=r19``, ``make layout-png-routed``, ``make clock-levels`` and
``make hold-buffers``, one make at a time in the clone, all from one
script without a stop between them. The specification's locked files
stood beside the clone for the lock check.

The run started at 07:24 (UTC) on 2026-12-23 and reached the final
database at 08:58 (5,663 s). The short scratch sessions on
run r18's databases (record r18, sections 5 and 7) and one crossing report
on this run's tree-stage database ran beside it at two to four threads.

2. Changes against run r18
==========================

Commit b3e49a0 changes one thing in the flow against 1315bfe, the commit
of run r18: the tree stage puts delay stages on the clock pin of each
launch register of an SRAM that its own clock reaches more than 20 ps
later and whose read data reaches no other clock, as many (up to two) as
bring lowest the largest arrival difference to all the register's
partners in other clocks (record r18, section 7). The commits between
them change only the pending list, the records and documents.

Placement is bit for bit that of run r18 (``3_place.odb`` has the same
SHA-256, beginning 9ebacfd2). The tree stage came out as the trial on run
r18's placement: one delay stage each on the clock pins of
``u_reset_sync.u_core_sync.u_stage2`` (largest difference 48.9 to 27.0 ps
over 309 partners, placement estimates) and ``u_detector.burst_req``
(42.0 to 34.0 ps over 312 partners), and ``make crossing-report`` on the
tree-stage database gave the trial's figures to 0.1 ps (worst clk_core to
clk_half pair -32.9 ps at SS and +26.3 ps at FF on placement estimates,
against +50.5 and +41.0 ps for run r18's tree).

3. Stages
=========

The stages are listed below with their wall time and peak memory
(``build/flow/stage_times.txt``; run r18 in brackets).

=====================  ===============  =========  =====================================
Stage                  Time (s)         Peak (GB)  Result
=====================  ===============  =========  =====================================
Synthesis              226 (220)        0.7
Floorplan to grid      72 (70)          1.4
Global placement       644 (558)        1.7        741 port buffers fixed at their
                                                   pins, farthest 1.61 um of wire
Stitch and placement   47 (49)          1.3        16 chains; 16 scan port buffers
                                                   fixed, farthest 1.67 um
Trees (SS)             284 (262)        1.7        249 leaf splits; 2 launch register
                                                   delay stages; 1,313 hold buffers
Shift hold (SS)        39 (33)          1.3        22 hold buffers
Shift hold (FF)        41 (36)          1.3        2,593 hold buffers
Hold (FF)              68 (73)          1.5        3,873 hold buffers
Global route           96 (106)         2.4        no overflow
Detailed route         1,806 (1,855)    34.0       0 violations after 7 passes
ECO analysis 1         29 + 4 x         1.7        16 endpoints below 4 ps of hold;
                       74 to 79                    no data pin within 10 ps of 320 ps
ECO round 1, try 1     1,077 (1,119)    35.3       28 delay cells on 16 endpoints;
                                                   stopped on a pin without access
                                                   point
ECO round 1, try 2     1,031 (1,171)    34.7       that pin's nets rerouted as well,
                                                   0 markers
ECO analysis 2         27 + 4 x         1.7        clean
                       71 to 76
Final database, GDS    18 (21)          1.0
=====================  ===============  =========  =====================================

Detailed routing passed through 20,006, 2,321, 1,407, 36, 6, 6 and 0
violations in 27.3 minutes and 4.7 hours of processor time on 12 threads
(run r18: 19,335, 2,304, 1,360, 41 and 0 in 28.4 minutes).

``make final`` took 5,663 s of wall time (run r18: 5,823 s) and 12.0 hours
of processor time (peak 35.3 GB). The ECO's first try passed through 763
and 103 violations and stopped with DRT-1231 on the SE pin of
``u_correlator.g_lane[2].u_lane.lo_1[16]``, the same pin as in runs r16
and r18; the second try rerouted that flop's nets as well and routed clean
through 786, 105, 81 and 0 violations. The ECO took 2,108 s of routing in
all; its route sweeps the whole die (record r15, section 8).

Analysis 1 on the routed database and sign-off's extraction (ps, worst
slack of each mode and corner) and analysis 2 after the ECO
(``build/flow/reports/7_eco.rpt``; no pin within 10 ps of the 320 ps data
slew limit in either):

======  ======  =================  =================
Mode    Corner  Analysis 1         Analysis 2
                hold / setup       hold / setup
======  ======  =================  =================
func    SS      -1.5 / +20.2       +10.9 / +20.2
func    FF      +2.7 / +349.0      +4.1 / +349.5
shift   SS      -52.2 / +932.0     +14.9 / +932.0
shift   FF      -48.4 / +965.6     +4.1 / +965.6
======  ======  =================  =================

4. Trees
========

The tree stage made 249 leaf splits and upsized 24 branch drivers, as in
run r18, and put one delay stage (BUFx4) on each of the two launch
registers' clock pins (section 2). Its worst register clock slew at SS on
placement estimates is 33.7 ps. The balance (``4_cts_balance.rpt`` and
``4_cts_corners.rpt``, placement estimates, SS, ps; run r18 in brackets):

===========  ===============  ==============  ===============
Clock        Unpadded mean    Stages added    Balanced mean
===========  ===============  ==============  ===============
clk_core     297.7 (297.7)    3 (3)           377.5 (377.4)
clk_half     383.2 (383.2)    0 (0)           386.1 (386.1)
clk_quarter  244.8 (244.8)    5 + 1 (5 + 1)   392.5 (392.5)
===========  ===============  ==============  ===============

5. Sign-off and own checks
==========================

The pending list of commit b3e49a0 holds the three ``tool:`` rows and the
project's own clk_core insertion row (with run r18's figures); nothing in
it was changed for this run. An OpenSTA session at TT on the ECO's last
database and extraction, before sign-off, gave 30.164 ps of worst clock
slew, the figure that sign-off then read.

The sign-off run inside ``make signoff`` (``-j 12 --record``) ended
**SIGNOFF OPEN**: 25 checks pass, and only gatesim, power and ir are open,
on their ``tool:`` rows (frozen, antenna, rebuilt, levels, faults and
record are not applicable). The lock check passed.

* electrical: 13 of 13. Data slew at SS 290.3 ps worst (the enable of
  the detector's clock gate, ``u_detector.u_clock_gate.u_icg/ENA``; limit
  320 ps).
* clocks: 22 of 22. Clock slew at TT 30.164 ps worst, 0 of 10,391
  register clock pins over 60 ps. Port skew at most 34.5 ps (limit 50).
* slack: 36 of 36. Setup +20.2 / +276.6 / +349.5 ps in ``func`` and
  +932.0 / +954.3 / +965.6 ps in ``shift`` at SS / TT / FF; hold +10.9 /
  +9.5 / +4.1 ps in ``func`` and +14.9 / +11.6 / +4.1 ps in ``shift``.
* routing, drc, lvs, equiv, rtl, crossings, structure, constrained,
  exceptions, sdc, placement, grid, macros, size, parasitics, corners,
  design, bench, coverage (97.96% of lines, 96.71% of branches) and
  mutants (90% and 90% in control, the same five survivors) pass.
* gatesim: every run fails from every start on both netlists (0 of 24
  items pass, for the reason of the ``tool:`` row), so power and ir
  cannot run the workload. The three ``tool:`` rows were tried again on
  this build with the same cause, and their stand-ins below pass.
* goals: bench_burst_cycles 2,997 (at most 3,200); 89,720 cells placed
  (7,801 hold buffers, 28 ECO delay cells and the two launch register
  delay stages).

``make signoff`` ran from 08:58 to 09:35 (2,186 s; peak 13.4 GB) with ten
own checks (``build/own_checks.txt``), and exited non-zero, as it does
when an own check fails:

===================  ======  =====================================================
Check                Result  Figures
===================  ======  =====================================================
scan-shift           pass    16 chains, 0 errors
netlist-sim          pass    48 of 48 runs on the final netlist
fourstate-sim        pass    netlist start-up from X
phase-sim            pass    every run in the same phase, RTL and netlist
slvt-share           pass    7.13% of logic cells (limit 28%)
check-port-buffers   pass    757 buffers; worst wire west 1.31, north 1.49,
                             east 1.33, south 1.67 um (limit 5 um)
crossing-report      pass    0 pairs over 50 ps at SS and FF in both modes
                             (worst clk_quarter to clk_core -46.3 ps at SS,
                             clk_half to clk_core +33.9 ps at FF)
clock-check          fail    clk_core insertion 386.6 ps at SS (limit 350) in
                             both modes; every other item passes
power-estimate       pass    43.7 mW at TT (logic 9.2, SRAM estimates 34.5)
ir-drop              pass    VDD 6.77 mV (0.97%), VSS 5.74 mV (0.82%)
===================  ======  =====================================================

The clock check (ps, late arrivals with the 5% derate, extracted
parasitics, ``func``; run r18 in brackets):

===========  ==============================  ==============================
Clock        SS latest / skew                FF latest / skew
===========  ==============================  ==============================
clk_core     386.6 / 64.5 (388.5 / 66.6)     278.9 / 63.8 (281.2 / 66.5)
clk_half     407.1 / 62.1 (407.1 / 62.6)     290.0 / 62.2 (289.5 / 62.4)
clk_quarter  396.2 / 19.0 (392.9 / 16.6)     249.5 / 18.4 (246.6 / 15.9)
===========  ==============================  ==============================

In ``shift`` the merged core trees spread over 65.6 ps at SS and 65.0 ps
at FF.

6. Crossing arrivals
====================

The crossing report on sign-off's extraction (``make crossing-report``;
worst arrival difference, capture minus launch clock pin, by clock pair in
``func``, ps; run r18 in brackets):

========================  ==============  ==============
Pair (sync)               SS              FF
========================  ==============  ==============
clk_core to clk_half      +39.1 (+54.1)   +28.6 (+43.9)
clk_core to clk_quarter   +44.5 (+41.4)   -12.8 (-15.6)
clk_half to clk_core      -39.6 (-36.6)   +33.9 (+38.6)
clk_half to clk_quarter   +25.2 (+24.4)   -28.4 (-28.4)
clk_quarter to clk_core   -46.3 (-43.2)   +22.1 (+21.7)
clk_quarter to clk_half   -29.7 (-29.6)   +29.7 (+28.6)
========================  ==============  ==============

The reset synchronizer's pairs to the lane 3 work banks, +54.1 and +51.0
ps in run r18, are gone from the top of the list: the delay stage on its
clock pin moved every pair it launches by about 15 to 29 ps. The worst
pair is now the clk_quarter reset synchronizer
(``u_reset_sync.u_quarter_sync.u_stage2``) to
``u_result_port.arm_ack_seen`` at -46.3 ps, 3.7 ps inside the target
(-43.2 ps in run r18, a pair that the new stages do not touch); the
clk_core to clk_quarter pairs read +44.5 ps. The target holds at both
corners, with 3.7 ps to spare at SS.

7. Release and hand-off steps
=============================

===============================================  ==========================================  ========
Step                                             Result                                      Time (s)
===============================================  ==========================================  ========
``signoff run signoff/pae.toml --release -j 6``  SIGNOFF FAIL: 26 pass; gatesim, power and    1,267
                                                 ir fail, since the release bars allow no
                                                 open row
``make handoff THREADS=3``                       every view and the manifest written         367
``make handoff-check-lef``                       LEF PASS: 761 pins, 775 pin shapes, 861     1
                                                 kept tracks
``make handoff-check-liberty``                   LIBERTY PASS: 2,454 arcs at SS, TT and FF   646
``make crossing-doc CROSSING_RUN=r19``           3,018 pairs listed; every check passes      220
``make phase-doc PHASE_RUN=r19``                 PHASE PASS on the RTL only (no netlist      3
                                                 named; see below)
``make layout-png-routed``                       ``routed.png``                              10
``make clock-levels``                            section 9                                   83
``make hold-buffers``                            section 8                                   357
``make phase-doc``, again with the final         PHASE PASS on the RTL and the netlist       94
netlist (``NETLIST=build/flow/final.v``)
===============================================  ==========================================  ========

The run's script called ``make phase-doc`` without ``NETLIST``, so the
netlist was not simulated; it was run again by hand with the final
netlist, as the integration notes give it, and that result is the one
committed. The release run beside the hand-off took 21 minutes. In the
Liberty check the model and the flat netlist differ by at most 0.01 ps
on setup and hold and 0.04 ps on clock-to-output at every corner, and the
earliest clock-to-output lies up to 27.33 ps (SS), 20.11 ps (TT) and
15.90 ps (FF) before the latest, on ``result_data``, which the model does
not carry. The committed crossing report, phase result, hand-off LEF,
Liberty, manifest, picture and ``signoff.csv`` are these steps' outputs,
copied from the clone.

8. Hold buffers
===============

The design holds 7,801 hold buffers and 28 ECO delay cells (run r18:
7,829 and 25). ``make hold-buffers`` on the final database (FF, ``func``,
sign-off's extraction) counts them below by the stage that added them and
by the clocks of the worst ``func`` hold path at FF through the pins they
feed. Buffers that ``shift`` alone needed count as untimed in ``func`` or
under the ``func`` pair of their pins.

===============================  ==============  ==============  ==============  ==============
Worst func hold path at FF       Trees, func SS  Shift SS        Shift FF        Hold, func FF
===============================  ==============  ==============  ==============  ==============
clk_core port to clk_core        1,137           -               604             970
clk_core to clk_core             75              -               115             1,210
clk_core to clk_core SRAM        3               -               815             6
clk_core to clk_half             -               -               -               37
clk_half to clk_core SRAM        -               -               6               -
clk_half to clk_half             70              -               341             778
clk_half to clk_half SRAM        11              -               5               654
clk_quarter port to clk_quarter  12              -               -               79
clk_quarter to clk_core          -               -               6               129
clk_quarter to clk_half          -               -               50              2
clk_quarter to clk_half SRAM     5               -               298             1
clk_quarter to clk_quarter       -               -               212             7
clk_quarter to clk_quarter SRAM  -               -               50              -
clk_ring port to clk_ring        -               -               50              -
clk_ring to clk_ring             -               -               11              -
untimed in func                  -               22              30              -
Total                            1,313           22              2,593           3,873
===============================  ==============  ==============  ==============  ==============

Against run r18, the shift stage at FF added 256 more buffers (2,593
against 2,337), most on the clk_core port inputs (604 against 353), and
the hold stage at FF 283 fewer (3,873 against 4,156), most of them on the
clk_core port inputs too (970 against 1,253). The only change ahead of
these stages is the two launch register delay stages; why the port input
buffers moved between the two stages was not analysed.

9. Clock arrivals by level
==========================

``make clock-levels`` on the final database and sign-off's extraction
(SS, ``func``, late arrivals with the derate at the input pins of each
level, mean / latest, ps; run r18 on the ECO's extraction in brackets):

===================  ==============================  ==============================  ==============================
Level                clk_core                        clk_half                        clk_quarter
===================  ==============================  ==============================  ==============================
Root buffer          10.7 (10.8)                     113.0 (112.9)                   112.7 (112.1)
Clock gate taps      188.5 (187.0)                   252.0 / 262.4 (250.1 / 260.7)   none
Delay stages         220.8 / 354.2 (178.9 / 292.9)   none                            195.6 / 258.1 (195.0 / 257.5)
SRAM clock buffers   334.2 / 339.9 (336.1 / 344.4)   337.3 / 350.7 (338.1 / 355.4)   352.4 (351.7)
Registers            361.3 / 386.6 (360.9 / 388.5)   374.9 / 407.1 (373.5 / 407.1)   386.3 / 396.2 (385.9 / 392.9)
SRAM clock pins      370.0 / 383.1 (371.9 / 387.7)   374.7 / 390.9 (375.7 / 396.4)   386.9 (386.3)
===================  ==============================  ==============================  ==============================

clk_core has eight delay stages against six in run r18: the two new ones
on the launch registers' clock pins, at the leaves, raise the level's
mean and latest. From its root buffer to its mean register clk_half takes
261.9 ps (run r18: 260.6 ps), against 180 ps in the specification's
budget, and the clk_core root is padded by three stages to meet it; this
is what holds clk_core insertion at 386.6 ps.

10. Burn-down
=============

The misses by class are listed below for the last three builds from an
empty build folder.

=====================  ============  ============  ============  ==========================================
Class                  r16           r18           r19           Cause found and fix made (r19)
=====================  ============  ============  ============  ==========================================
Setup and hold         0             0             0             unchanged
(sign-off)
Data slew at SS        3 pins        0 (284.4 ps)  0 (290.3 ps)  unchanged
                       (331.0 ps)
Clock slew at TT       17 pins       0 (29.7 ps)   0 (30.2 ps)   unchanged
                       (65.5 ps)
Port buffer wire       0 (1.67 um)   0 (1.67 um)   0 (1.67 um)   unchanged
(own, 5 um)
Insertion, SS (own)    384.3 ps      388.5 ps      386.6 ps      no change to the tree's structure
Crossing arrival       0 (47.1 ps)   2 pairs       0 (46.3 ps)   delay stages on the launch registers of
(own), SS                            (+54.1 ps)                  late SRAMs (commit b3e49a0)
Crossing arrival       0 (36.5 ps)   0 (43.9 ps)   0 (33.9 ps)   the same
(own), FF
Routing markers        0             0             0             unchanged
gatesim, power, ir     tool          tool          tool          zero-delay race (tool:), tried again
=====================  ============  ============  ============  ==========================================
