.. ============================================================================
.. r22_release.rst -- release run of 1.4 from an empty build folder
.. ============================================================================

=======================================================================
Run r22: release run of 1.4 from an empty build folder
=======================================================================

1. Run
======

Run r22 is ``make final THREADS=10 ECO_THREADS=10`` in a fresh clone of
commit 4363158 whose build folder began empty. The clone was then moved to
commit 2df9ade, which changes only the testbench and documents against
4363158 (no file under ``rtl/``, ``flow/``, ``constraints/``,
``scripts/``, ``mk/``, ``signoff/`` or ``model/``, nor ``design.json`` or
the Makefile), and ``make signoff THREADS=10 ECO_THREADS=10`` ran there.
The content stamps held every stage, so nothing was built again. ``make
release RUN=r22`` followed in the same clone. The specification's locked
files stood beside the clone for the lock check.

The run started at 11:26 (UTC) on 2026-12-24 and reached the GDS at 13:44,
about 8,300 s, beside a tree-stage run of release 1.3's RTL (section 4)
and bench work.

2. Changes against run r21
==========================

The flow, constraints and sign-off configuration are those of run r21.
The RTL changes are those of release 1.4 (``doc/release-1.4.rst``): the
detector opens no window while the core domain is in reset, and the ring
node keeps its crossing request up across a clk_quarter reset.

3. Stages
=========

The stages are listed below with their wall time and peak memory
(``build/flow/stage_times.txt``; run r21 in brackets, on a shared machine).

=====================  ===============  =========  =====================================
Stage                  Time (s)         Peak (GB)  Result
=====================  ===============  =========  =====================================
Synthesis              291 (239)        0.7
Floorplan to grid      106 (119)        1.4
Global placement       882 (880)        1.6
Stitch and placement   79 (79)          1.3        16 chains
Trees (SS)             384 (441)        1.7        257 leaf splits; 2 launch register
                                                   delay stages; 1,338 hold buffers
Shift hold (SS)        51 (64)          1.4        24 hold buffers
Shift hold (FF)        61 (72)          1.4        2,885 hold buffers
Hold (FF)              99 (109)         1.6        3,345 hold buffers
Global route           123 (166)        2.4        no overflow
Detailed route         2,626 (3,279)    33.2       0 violations after 5 passes
ECO round 1            1,673 (1,794)    34.4       20 delay cells on 16 endpoints; one
                                                   try, 0 markers
ECO round 2            1,497 (1,872)    34.1       6 delay cells on 6 endpoints; one
                                                   try, 0 markers
Final database, GDS    20 (22)          1.0
=====================  ===============  =========  =====================================

Detailed routing passed through 20,185, 2,206, 1,329, 28 and 0
violations. Each ECO analysis (extraction and four timing sessions) took
about 2 minutes a mode and corner.

The ECO's analyses on sign-off's extraction (worst slack of each mode and
corner, ps, ``build/flow/reports/7_eco.rpt``):

======  ======  =================  =================  =================
Mode    Corner  Analysis 1         Analysis 2         Analysis 3
                hold / setup       hold / setup       hold / setup
======  ======  =================  =================  =================
func    SS      +1.4 / +16.3       +3.8 / +16.3       +5.5 / +16.3
func    FF      +1.4 / +364.5      +1.0 / +363.8      +4.2 / +364.1
shift   SS      -32.2 / +934.3     +8.7 / +934.3      +8.5 / +934.3
shift   FF      -29.2 / +966.4     -2.4 / +966.4      +5.3 / +966.4
======  ======  =================  =================  =================

4. clk_core tree
================

The clk_core skew of run r21 (93.4 ps at SS, limit 80 ps) was traced on a
rebuild of release 1.3's RTL and flow to the tree stage, whose balance
report equals run r21's (clk_core 316.5 ps unpadded, 371.0 ps balanced),
with every clk_core register and SRAM clock pin listed with its path from
the pin (SS, placement estimates, ``func``). The clk_core tree has two
branches below its root delay stages: the detector's gated tree (4,572
registers, five buffer levels below the gate) and an ungated tree (462
registers: ingress beat registers, synchronizers, the time base and the
result port's handshake, and the six capture banks), two levels
shallower. The tree stage balances branch means only, and the two means
lay 15 ps apart, inside its tolerance.

On run r21's placement the leaves came out as follows (ps):

==========================  =====  ========  ======  =======
Leaves                      Count  Earliest  Mean    Latest
==========================  =====  ========  ======  =======
Ungated registers           462    321.1     354.1   390.3
Detector's gated registers  4,572  352.8     369.5   389.7
Capture banks               6      385.3     400.5   416.5
==========================  =====  ========  ======  =======

Two causes set the 95.4 ps on estimates (93.4 ps at sign-off). The ingress
beat registers nearest the ungated tree's BUFx24 drivers at the west edge
sat 40 to 50 ps under the clock's mean (321 to 329 ps), and capture banks
0 to 2 took three SRAM delay stages each (411 to 416 ps) to meet the
clk_half registers that read them (416 to 421 ps), 25 ps after the latest
clk_core register. On run r22's placement the same tree stage gives the
figures below, where capture banks 0 to 2 took no stage (banks 3 to 5
took one, two and one).

==========================  =====  ========  ======  =======
Leaves                      Count  Earliest  Mean    Latest
==========================  =====  ========  ======  =======
Ungated registers           462    330.1     366.2   395.5
Detector's gated registers  4,572  351.7     368.7   400.4
Capture banks               6      366.2     381.6   392.8
==========================  =====  ========  ======  =======

The clk_core leaves of run r22 span 70.3 ps on these estimates, and the
clock check reads 72.6 ps at SS on sign-off's extraction (section 5).

A tree stage with two changes was tried on run r22's placement, in a copy
of its build folder (not in this release; the changes were committed
after it behind the tree stage's trial switches CLOCK_LEAF_BALANCE and
CLOCK_SRAM_BOUND, which the flow leaves off): every clk_core leaf driver
whose registers arrive more than 15 ps before the clock's mean gets the
delay stages at its input that bring them nearest it (11 stages on 11
leaves), and no SRAM delay stage may take an SRAM past the latest register
of its own clock. It gave 351.2 to 400.4 ps (49.2 ps of skew) against run
r22's 330.1 to 400.4 ps (70.3 ps) on the same estimates, with 7,580 hold
buffers through the hold stages against 7,592, and its global route gave
the same worst clk_core setup on estimates (+0.28 ps against +0.29 ps).
It was not routed in detail. The
latest leaf of both is the detector's burst request register behind its
launch delay stage (400.4 ps), which sets the insertion.

5. Sign-off and own checks
==========================

The sign-off run inside ``make signoff`` (``-j 10 --record``) ended
**SIGNOFF OPEN**: 25 checks pass, and only gatesim, power and ir are open,
on their ``tool:`` rows (frozen, antenna, rebuilt, levels, faults and
record are not applicable). The lock check passed.

* slack: 36 of 36. Setup +16.3 / +289.5 / +364.1 ps in ``func`` and
  +934.3 / +956.2 / +966.4 ps in ``shift`` at SS / TT / FF; hold +5.4 /
  +11.1 / +4.2 ps in ``func`` and +8.5 / +7.5 / +5.3 ps in ``shift``. The
  worst setup path at SS runs inside the detector's sum unit
  (``u_detector.u_sums.history_re[2][0]`` to ``sum_re[16]``).
* clocks: 22 of 22. Clock slew at TT 31.136 ps worst, 0 of 10,513
  register clock pins over 60 ps. Port skew at most 48.1 ps in ``func``
  (limit 50, ``u_ingress.beat_data[2]`` at FF).
* electrical: 13 of 13. Data slew at SS 293.3 ps worst (limit 320 ps).
* routing, drc, lvs, equiv, rtl, crossings, structure, constrained,
  exceptions, sdc, placement, grid, macros, size, parasitics, corners,
  design, bench (16 of 16), coverage (98.17% of lines, 97.11% of branches)
  and mutants (27 of 30 caught, 1 proved equivalent; 17 of 20 in control,
  1 proved equivalent) pass.
* gatesim: every run fails from every start on both netlists (0 of 24
  items pass). On the synthesized netlist every run now stops at the first
  template second flit, which gets an error response (``ring request
  10181080df481b44: response e018108000000000, expected opcode 9`` in the
  workload run); the final netlist's workload stops at ``grant 4 could not
  be offered before its start time minus 8``, as power and ir read it. The
  new symptom on the synthesized netlist was not traced. The three
  ``tool:`` rows were tried again on this build, and their stand-ins below
  pass.
* goals: bench_burst_cycles 2,997 (at most 3,200), die 40,956 um2; 83,557
  cells after synthesis; 90,590 instances in the final database other
  than taps and fillers, the 21 SRAMs among them (counted by name in
  OpenROAD).

``make signoff`` took about 2,940 s and exited non-zero, as it does when
an own check fails:

===================  ======  =====================================================
Check                Result  Figures
===================  ======  =====================================================
scan-shift           pass    16 chains, 0 errors (chain 15 holds 315 flip-flops)
netlist-sim          pass    48 of 48 runs on the final netlist
fourstate-sim        pass    netlist start-up from X
phase-sim            pass    every run in the same phase, RTL and netlist
slvt-share           pass    8.36% of logic cells (limit 28%)
check-port-buffers   pass    757 buffers; worst wire west 1.31, north 1.49,
                             east 1.58, south 1.67 um (limit 5 um)
crossing-report      fail    1 pair over 50 ps at SS in ``func``:
                             ``u_reset_sync.half_reset`` to
                             ``u_detector.stage_valid[8]``, -50.6 ps; FF and
                             ``shift`` pass (FF worst 47.8 ps)
clock-check          fail    clk_core insertion 388.4 ps at SS (limit 350) in
                             both modes; skew of the merged trees in ``shift``
                             at FF 80.4 ps (limit 80); every other item passes
power-estimate       pass    43.926 mW at TT (SRAM estimates 34.5 mW)
ir-drop              pass    VDD 5.95 mV (0.85%), VSS 6.47 mV (0.92%)
===================  ======  =====================================================

The clock check (ps, late arrivals with the 5% derate, extracted
parasitics, ``func``; run r21 in brackets):

===========  ==============================  ==============================
Clock        SS latest / skew                FF latest / skew
===========  ==============================  ==============================
clk_core     388.4 / 72.6 (396.6 / 93.4)     286.6 / 74.4 (259.5 / 58.2)
clk_half     404.2 / 61.6 (398.6 / 64.1)     276.4 / 52.1 (278.5 / 59.3)
clk_quarter  379.8 / 22.0 (374.7 / 20.5)     237.1 / 21.2 (236.1 / 21.3)
===========  ==============================  ==============================

In ``shift`` the merged core trees span 315.8 to 388.4 ps at SS (72.6 ps)
and 206.3 to 286.6 ps at FF (80.4 ps), where the clk_quarter tree's
earliest leaf and clk_core's latest set the spread. The clk_core skew at
SS is within its limit on this placement, with the tree stage of run r21;
the insertion is 1.8 ps over the best routed figure of run r19 (386.6
ps).

6. Release and hand-off steps
=============================

``make release RUN=r22`` ran in the clone after ``make signoff`` and took
about 2,330 s. Its summary (``build/release/steps.txt``, commands
shortened):

=====================  ====  ========  ==========================================================
Step                   Exit  Time (s)  Result
=====================  ====  ========  ==========================================================
release-signoff        1     1,779     SIGNOFF FAIL: 26 passed; failed: gatesim, power, ir
handoff                0     543       13 views in the manifest
handoff-check-lef      0     1         LEF PASS (the LEF equals run r21's byte for byte)
handoff-check-liberty  0     785       LIBERTY PASS, 2,454 arcs at SS, TT and FF
crossing-doc           0     312       CROSSING FAIL, 2,977 pairs listed
phase-doc              0     154       PHASE PASS on the RTL and the netlist
layout-png-routed      0     18        wrote ``runs/routed.png``
clock-levels           0     113       latest register at SS: clk_core 388.4, clk_half 404.2,
                                       clk_quarter 379.8 ps; at FF: 286.6, 276.4, 237.1 ps
hold-buffers           0     396       7,596 hold buffers feeding 4,804 pins
=====================  ====  ========  ==========================================================

The target exited non-zero on the release sign-off run, as for releases
1.2 and 1.3, and on the crossing report, whose document lists the pair
over the target. The crossing report, phase result, hand-off views
(Liberty models and manifest; the LEF is unchanged), the picture and
``runs/signoff.csv`` were committed from this run.

7. Not checked
==============

The tree-stage trial of section 4 was not routed or signed off. The
bench builds LANES 4 only. No ECO was tried on the crossing pair over the
target or on the clk_core skew of ``shift`` at FF. The new symptom of
gatesim on the synthesized netlist (an error response to a template
second flit) was not traced.
