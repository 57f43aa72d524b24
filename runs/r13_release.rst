.. ============================================================================
.. r13_release.rst -- release run of 1.1 from an empty build folder
.. ============================================================================

===========================================================
Run r13: release run of 1.1 from an empty build folder
===========================================================

1. Run
======

Run r13 is ``make final THREADS=12 ECO_THREADS=12`` and ``make signoff
THREADS=12 ECO_THREADS=12`` in a fresh clone of commit 9974488 whose build
folder began empty, followed by ``signoff run signoff/pae.toml --release
-j 6 --out build/signoff-release`` beside ``make handoff THREADS=3``, its
two checks, ``make crossing-doc CROSSING_RUN=r13``, ``make phase-doc`` on
the final netlist and ``make layout-png-routed``, one make at a time in the
clone. The specification's locked files stood beside the clone for the
lock check. Commit 9974488 holds the flow of run r12 (commit 6cb12b2) and
changes only the README after it.

The run started at 00:23 (UTC) on 2026-12-22, built every stage from
synthesis to the final database, GDS and netlist by 01:34 (4,252 s), and
ran ``make signoff`` from 01:34 to 02:10 (2,155 s).

Every stage gave the same result as in runs r11 and r12: the placed
database (``3_place.odb``), the routed database (``5_2_route.odb``) and the
final netlist (``final.v``) have the same SHA-256 as run r12's, and
detailed routing and the ECO round passed through the same violation
counts. The final database and the GDS differ from run r12's in their
bytes; their contents were not compared further.

2. Stages
=========

=====================  ==========  =========  =====================================
Stage                  Time (s)    Peak (GB)  Result
=====================  ==========  =========  =====================================
Synthesis              188         0.7        82,440 cells
Floorplan to grid      68          1.4
Global placement       547         1.6
Stitch and placement   55          1.3        16 chains
Trees (SS)             283         1.7        as run r12; 1,246 hold buffers
Shift hold (SS)        36          1.4        18 hold buffers
Shift hold (FF)        42          1.4        1,702 hold buffers
Hold (FF)              71          1.6        3,676 hold buffers
Global route           105         2.3        no overflow; setup WNS 0 at SS on
                                              estimates
Detailed route         1,628       33.2       0 violations after 8 passes
ECO analysis 1         25 + 4 x    1.7        9 endpoints below 4 ps of hold
                       63 to 68
ECO round 1            1,018       34.3       23 delay cells, 0 markers
ECO analysis 2         27 + 4 x    1.7        clean
                       65 to 70
Final database, GDS    17          1.0
=====================  ==========  =========  =====================================

Detailed routing's violations by pass were 18,921, 2,237, 1,209, 20, 4, 1,
1 and 0; the ECO round's 515, 82, 86, 2, 2 and 0. The design holds 6,642
hold buffers and 23 ECO delay cells; 88,373 cells are placed.

3. Timing of the routed database
================================

The ECO's analyses (``build/flow/reports/7_eco.rpt``, sign-off's
extraction, one session a mode and corner, ps):

======  ======  =====================  =====================  ============
Mode    Corner  Worst hold, before /   Worst setup, before /  Below 4 ps,
                after the ECO          after the ECO          before
======  ======  =====================  =====================  ============
func    SS      +22.9 / +22.8          +22.4 / +22.4          0
func    FF      +1.8 / +4.8            +363.7 / +365.5        4
shift   SS      -42.3 / +13.1          +929.8 / +929.8        5
shift   FF      -42.2 / +5.5           +964.5 / +964.5        8
======  ======  =====================  =====================  ============

4. Sign-off
===========

The sign-off run inside ``make signoff`` (``-j 12 --record``, 812 s to
its last check) ended **SIGNOFF OPEN**: 25 checks pass, and only gatesim,
power and ir fail, on their ``tool:`` rows (frozen, antenna, rebuilt,
levels, faults and record are not applicable). The lock check passed (2
of 2).

* slack: 36 of 36. Setup +22.4 / +308.4 / +365.5 ps in ``func`` and
  +929.8 / +953.3 / +964.5 ps in ``shift`` at SS / TT / FF; hold +22.8 /
  +15.4 / +4.8 ps in ``func`` and +13.1 / +9.3 / +5.5 ps in ``shift``.
  The worst setup path is in the detector (u_detector.confirm_im[1] to
  u_detector.u_end_test.minus_triple_im[17]).
* clocks: 22 of 22. Clock slew at TT 53.793 ps at worst
  (u_reset_sync.u_core_sync.u_stage1/CLK), 0 of 10,391 pins over 60 ps;
  port skew at most 34.8 ps on clk_core at SS (limit 50).
* electrical: 13 of 13; worst data slew 305.8 ps at SS.
* rtl: 7 of 7; routing, drc, lvs, equiv, crossings, constraints,
  exceptions, placement, grid, macros, size, parasitics and corners pass.
* bench 16 of 16, coverage (97.96% of lines, 96.71% of branches), mutants
  (27 of 30 and 18 of 20).
* gatesim: 24 of 24 runs fail from every start on both netlists ('grant 0
  could not be offered before its start time minus 8' in the workload run
  on the synthesized netlist), so power and ir cannot run the workload
  ('grant 4 ...' on the final netlist): the three ``tool:`` rows, tried
  again.
* goals: bench_burst_cycles 2,997 (at most 3,200), die area 40,956 um2.

``runs/signoff.csv`` holds the figures that this run wrote with
``--record``.

5. Own checks
=============

``make signoff`` ended with exit 2: of its nine own checks, eight pass and
clock-check fails (``build/own_checks.txt``).

==================  ======  =====================================================
Check               Result  Figures
==================  ======  =====================================================
scan-shift          pass    16 chains of 629 to 943 flops (chain 15: 193),
                            1,918 bits each, 0 errors
netlist-sim         pass    48 of 48 runs on the final netlist (530 s)
fourstate-sim       pass    netlist start-up from X
phase-sim           pass    every run in the same phase, RTL and netlist
slvt-share          pass    6.98% of logic cells (limit 28%)
crossing-report     pass    0 pairs over 50 ps at SS and FF in both modes
                            (worst 44.2 ps at SS, 38.5 ps at FF)
clock-check         fail    clk_core insertion 396.9 ps at SS (limit 350) in
                            both modes; every other item passes
power-estimate      pass    43.5 mW at TT (logic 9.0, SRAM estimates 34.5);
                            309,677 of 309,677 pins active
ir-drop             pass    VDD 4.75 mV (0.68%), VSS 4.43 mV (0.63%)
==================  ======  =====================================================

Clock check (ps, late arrivals with the 5% derate, extracted parasitics,
``func``):

===========  =======  =====================  =====================
Clock        Leaves   SS mean / latest /     FF mean / latest /
                      skew                   skew
===========  =======  =====================  =====================
clk_core     5,040    361.6 / 396.9 / 65.5   247.2 / 278.8 / 61.2
clk_half     4,232    369.8 / 401.5 / 55.2   244.9 / 277.6 / 51.1
clk_quarter  944      391.9 / 405.8 / 30.2   242.1 / 254.9 / 28.3
clk_ring     193      68.7 / 72.2 / 6.0      44.3 / 47.4 / 5.3
===========  =======  =====================  =====================

In ``shift`` the merged core trees spread over 68.0 ps at SS and 61.3 ps
at FF.

6. Release and hand-off steps
=============================

===============================================  ==========================================  ========
Step                                             Result                                      Time (s)
===============================================  ==========================================  ========
``signoff run signoff/pae.toml --release -j 6``  SIGNOFF FAIL: 26 pass; gatesim, power and    1,148
                                                 ir fail, since the release bars allow no
                                                 open row
``make handoff THREADS=3``                       every view and the manifest written         345
``make handoff-check-lef``                       LEF PASS: 761 pins, 861 kept tracks         1
``make handoff-check-liberty``                   LIBERTY PASS: 2,454 arcs at SS, TT and FF   543
``make crossing-doc CROSSING_RUN=r13``           3,018 pairs listed; every check passes      180
``make phase-doc``                               PHASE PASS on the RTL and the netlist       87
``make layout-png-routed``                       ``routed.png`` (the same bytes as run       10
                                                 r12's)
===============================================  ==========================================  ========

The release run beside the late makes took 19 minutes. The committed
crossing report, phase result, hand-off manifest, picture and
``signoff.csv`` are these steps' outputs, copied from the clone; the
Liberty models, LEF and SDC are the same bytes as run r12's, and so are
``routed.png`` and ``signoff.csv``.

7. Tree-stage trials after the run
==================================

Scratch sessions on run r12's placed database (the same bytes as run
r13's), at SS on placement estimates with one corner loaded, read the
trees of the tree stage and tried changes to it. Nothing of them is in the
flow of commit 9974488; every figure here is an estimate.

Why clk_half is long. Unpadded, the tree stage's means are 341.5 ps
(clk_core), 392.8 ps (clk_half) and 256.9 ps (clk_quarter). Both muxes
put out their clock at about 127 ps, so clk_half's extra 135 to 140 ps
against clk_quarter comes after its mux: about 45 ps of trunk (173 um from
the north-edge mux to the middle of the die, where clk_quarter's sinks
all lie beside the pin), 46 to 75 ps from the way the tree builder treats
the four lane clock gates (a tree of their own for the gate clock pins,
the 1,734 ungated registers forked behind a new buffer, and delay buffers
from its balance), 22 ps in the clock gate itself, and about 50 ps of
one more register level with branches up to 160 um for the ungated
registers that span the die.

Three rewirings of the clk_half tree right after the tree builder gave
(ps, SS unless named):

==========================================  ========  =====  =====  =====
Figure                                      Stage as  A      B      C
                                            built
==========================================  ========  =====  =====  =====
clk_half unpadded mean                      392.8     371.6  363.4  367.0
clk_core root padding, stages               2         1      1      1
clk_core balanced mean                      399.5     373.8  373.8  373.9
Worst clock slew at register and gate pins  41.3      54.0   138.1  55.0
Merged skew in ``shift``                    73.0      80.4   77.9   92.4
Crossing pairs over 50 ps, SS / FF          0 / 41    60 /   0 /    259 /
                                                      102    41     268
==========================================  ========  =====  =====  =====

A hangs the lane gates on the gate tree's root and the register tree's
root on the trunk; B hangs the gates and the register tree's first level
on the trunk's end, made a BUFx24; C is A with the register tree's root
removed and each gate an ICGx4 driving its lane tree. The 41 FF pairs of
the stage as built are clk_core to and from clk_quarter pairs that routing
and the ECO bring within 50 ps (38.5 ps in runs r12 and r13); A's and C's
extra pairs all start at one register beside the pin on a late clk_core
leaf. Each variant fails a check that the stage as built passes, and none
brings clk_half within the 15 ps at which the balance stops padding
clk_core, so none was adopted.

The clk_core root buffer. The same sessions showed that the tree stage
places the clk_core root buffer (``clock_root``) at (132.2, 241.8) um, 50
um east of the clk_core pin at (81.6, 247.8) um. The SRAM clock loop of
``flow/cts.tcl`` reused the names ``pin_x`` and ``pin_y`` for each SRAM's
clock pin, so the root buffer took the last SRAM's x. The port net is then
60.5 um long, and the generation buffer's and the root buffer's inputs
see 55 and 59 ps of slew. This has been so since the first tree stage. With
the names separated, the tree stage on the same placement gave unpadded
means of 300.6 / 378.8 / 242.9 ps and, after the balance (clk_core +3
stages), 380.4 / 380.9 / 390.5 ps at SS, with gaps to clk_core at FF of
-1.5 and -12.7 ps (as built: 399.5 / 394.8 / 404.5 ps, -12.5 and -23.6 ps).
Commit b12102a makes this change, and run r14 built it from the trees on
(run record r14).

8. Burn-down
============

=====================  ============  ============  ============  ==================================
Class                  r11           r12           r13           Cause found and fix made (r13)
=====================  ============  ============  ============  ==================================
Setup and hold         0             0             0             unchanged
(sign-off)
Clock slew at TT       0 (52.7 ps)   0 (53.8 ps)   0 (53.8 ps)   unchanged
RTL comparison         0             0             0             unchanged
Insertion, SS (own)    396.6 ps      396.9 ps      396.9 ps      unchanged; root buffer fault found
                                                                 after the run (section 7)
Crossing arrival       0 (37.5 ps)   0 (44.2 ps)   0 (44.2 ps)   unchanged
(own), SS
Crossing arrival       3 pairs,      0 (38.5 ps)   0 (38.5 ps)   unchanged
(own), FF              -51.0 ps
Routing markers        0             0             0             unchanged
Scan shift inside      pass          fail (copied  pass          built from an empty folder
``make signoff``                     build)
gatesim, power, ir     tool          tool          tool          zero-delay race (tool:)
=====================  ============  ============  ============  ==================================

9. Not done and noticed
=======================

* clk_core insertion stays at 396.9 ps at SS (limit 350).
* The ECO's detailed routing again swept the whole die for 9 endpoints
  (1,018 s, 34.3 GB).
* The final database and GDS were not compared with run r12's beyond
  their checksums (section 1).
