.. ============================================================================
.. r14_closure.rst -- closure run of the clk_core root buffer at its pin
.. ============================================================================

===========================================================
Run r14: closure run of the clk_core root buffer at its pin
===========================================================

1. Run
======

Run r14 is ``make cts``, ``make build/flow/5_1_global_route.odb``, ``make
final THREADS=12 ECO_THREADS=12`` and ``make signoff THREADS=12
ECO_THREADS=12`` in a fresh clone of commit b12102a, followed by ``signoff
run signoff/pae.toml --release -j 6 --out build/signoff-release`` beside
``make handoff THREADS=3``, its two checks, ``make crossing-doc
CROSSING_RUN=r14``, ``make phase-doc`` on the final netlist and ``make
layout-png-routed``, one make at a time in the clone. Detailed routing
waited until run r13's release steps had ended, so that the two runs'
peaks did not meet in memory.

Its build folder did not start empty. It was given a copy of run r13's
``build/flow`` (every database, log, content stamp and report, the scan
stitch stage's chain reports included) after run r13's ``make signoff``.
Commit b12102a changes only the tree stage (``flow/cts.tcl``) after
9974488 and d12d664 (the scan shift's default database), so make rebuilt
every stage from the trees on and none before; run r13 built those
stages from an empty build folder.

The change (commit b12102a): the SRAM clock loop of the tree stage named
each SRAM's clock pin position ``pin_x`` and ``pin_y``, the names that
hold the clk_core pin's position, so the clk_core root buffer went to the
last SRAM's x, 50 um east of the pin (run record r13, section 7). The loop
now has names of its own, and the root buffer stands at the pin.

The run started at 02:10 (UTC) on 2026-12-22; the trees and global route
were built by 02:18, the stages from detailed routing to the final
database, GDS and netlist from 02:29 to 03:29 (3,576 s), and ``make
signoff`` ran from 03:29 to 04:01 (1,936 s).

2. Trees
========

The tree stage's balance (``4_cts_balance.rpt``, placement estimates, SS,
ps; run r13 in brackets):

===========  ===============  ============  ===============
Clock        Unpadded mean    Stages added  Balanced mean
===========  ===============  ============  ===============
clk_core     300.6 (341.5)    3 (2)         380.6 (399.8)
clk_half     378.8 (392.8)    0 (0)         381.0 (395.0)
clk_quarter  242.9 (256.9)    5 (5)         372.6 (386.6)
===========  ===============  ============  ===============

The two-corner step (``4_cts_corners.rpt``) then gave the clk_quarter
root one stage, as in run r13:

======  ======  ========  ========  ===========  =========  ============
Step    Corner  clk_core  clk_half  clk_quarter  half-core  quarter-core
======  ======  ========  ========  ===========  =========  ============
before  SS      380.4     380.9     372.6        +0.5       -7.8
before  FF      255.2     253.8     230.1        -1.5       -25.2
after   SS      380.4     380.9     390.5        +0.5       +10.2
after   FF      255.2     253.8     242.6        -1.5       -12.7
======  ======  ========  ========  ===========  =========  ============

The leaf splits (38) and upsized drivers (184 leaf, 21 branch) are those
of run r13; 7 SRAMs got 10 delay stages (run r13: 8 SRAMs, 12 stages).

3. Stages
=========

=====================  ==========  =========  =====================================
Stage                  Time (s)    Peak (GB)  Result
=====================  ==========  =========  =====================================
Trees (SS)             260         1.7        1,248 hold buffers
Shift hold (SS)        37          1.4        300 hold buffers (r13: 18)
Shift hold (FF)        41          1.4        1,746 hold buffers (r13: 1,702)
Hold (FF)              65          1.6        3,100 hold buffers (r13: 3,676)
Global route           87          2.3        no overflow; setup WNS 0 at SS on
                                              estimates
Detailed route         1,569       33.2       0 violations after 7 passes
ECO analysis 1         27 + 4 x    1.7        6 endpoints below 4 ps of hold
                       65 to 70
ECO round 1, try 1     875         34.2       stopped on a pin without access
                                              point (DRT-1231)
ECO round 1, try 2     922         34.1       18 delay cells, 0 markers
ECO analysis 2         26 + 4 x    1.7        clean
                       63 to 68
Final database, GDS    18          1.0
=====================  ==========  =========  =====================================

Detailed routing's violations by pass were 18,870, 2,072, 1,329, 17, 3, 3
and 0; the ECO's second try's 449, 84, 77, 1, 1 and 0. The ECO stage's
first try stopped on u_correlator.g_lane[2].u_lane.hi_1[16]/SE, a pin
without access point on a net it had not touched, and its second try
removed that net's wires too, as the stage does. The design holds 6,394
hold buffers (run r13: 6,642) and 18 ECO delay cells; 88,118 cells are
placed (run r13: 88,373).

4. Timing of the routed database
================================

The ECO's analyses (``build/flow/reports/7_eco.rpt``, sign-off's
extraction, one session a mode and corner, ps):

======  ======  =====================  =====================  ============
Mode    Corner  Worst hold, before /   Worst setup, before /  Below 4 ps,
                after the ECO          after the ECO          before
======  ======  =====================  =====================  ============
func    SS      +22.1 / +27.2          +23.6 / +23.6          0
func    FF      -1.1 / +5.8            +375.0 / +374.9        1
shift   SS      -46.6 / +12.1          +929.9 / +929.9        4
shift   FF      -42.3 / +5.8           +964.6 / +964.6        6
======  ======  =====================  =====================  ============

5. Sign-off
===========

The sign-off run inside ``make signoff`` (``-j 12 --record``) ended
**SIGNOFF OPEN**: 25 checks pass, and only gatesim, power and ir fail, on
their ``tool:`` rows (frozen, antenna, rebuilt, levels, faults and record
are not applicable). The lock check passed (2 of 2).

* slack: 36 of 36. Setup +23.6 / +311.0 / +374.9 ps in ``func`` and
  +929.9 / +953.3 / +964.6 ps in ``shift`` at SS / TT / FF; hold +27.2 /
  +14.4 / +5.8 ps in ``func`` and +12.1 / +11.8 / +5.8 ps in ``shift``.
  The worst setup path is in the detector (u_detector.u_sums.history_re[2][0]
  to u_detector.u_sums.sum_re[16]).
* clocks: 22 of 22. Clock slew at TT 55.461 ps at worst
  (u_ring_crossing.request_tag[5]/CLK), 0 of 10,391 pins over 60 ps;
  port skew at most 30.7 ps on clk_core at SS (limit 50).
* electrical: 13 of 13; worst data slew 303.2 ps at SS.
* rtl: 7 of 7 (10,590 of 10,595 registers' next states proved, the rest
  by 64 random runs of 20,000 cycles with 0 differences); routing, drc,
  lvs, equiv, crossings, constraints, exceptions, placement, grid, macros,
  size, parasitics and corners pass.
* bench 16 of 16, coverage and mutants pass (the RTL is that of run r13).
* gatesim: 24 of 24 runs fail from every start on both netlists, so power
  and ir cannot run the workload: the three ``tool:`` rows, tried again.
* goals: bench_burst_cycles 2,997 (at most 3,200), die area 40,956 um2.

6. Own checks
=============

``make signoff`` ended with exit 2: of its nine own checks, eight pass and
clock-check fails (``build/own_checks.txt``).

==================  ======  =====================================================
Check               Result  Figures
==================  ======  =====================================================
scan-shift          pass    16 chains of 629 to 943 flops (chain 15: 193),
                            1,918 bits each, 0 errors
netlist-sim         pass    48 of 48 runs on the final netlist (544 s)
fourstate-sim       pass    netlist start-up from X
phase-sim           pass    every run in the same phase, RTL and netlist
slvt-share          pass    7.01% of logic cells (limit 28%)
crossing-report     pass    0 pairs over 50 ps at SS and FF in both modes
                            (worst 37.5 ps at SS, 33.4 ps at FF)
clock-check         fail    clk_core insertion 390.8 ps at SS (limit 350) in
                            both modes; every other item passes
power-estimate      pass    43.5 mW at TT (logic 9.0, SRAM estimates 34.5);
                            309,167 of 309,167 pins active
ir-drop             pass    VDD 4.84 mV (0.69%), VSS 4.39 mV (0.63%)
==================  ======  =====================================================

Clock check (ps, late arrivals with the 5% derate, extracted parasitics,
``func``; run r13 in brackets):

===========  =======  ==============================  ==============================
Clock        Leaves   SS mean / latest / skew         FF mean / latest / skew
===========  =======  ==============================  ==============================
clk_core     5,040    359.8 / 390.8 / 60.0            242.2 / 270.5 / 57.0
                      (361.6 / 396.9 / 65.5)          (247.2 / 278.8 / 61.2)
clk_half     4,232    364.7 / 393.7 / 52.2            243.0 / 277.1 / 52.2
                      (369.8 / 401.5 / 55.2)          (244.9 / 277.6 / 51.1)
clk_quarter  944      383.2 / 398.1 / 29.6            239.0 / 253.0 / 27.9
                      (391.9 / 405.8 / 30.2)          (242.1 / 254.9 / 28.3)
clk_ring     193      68.7 / 72.1 / 5.9               44.4 / 47.3 / 5.4
===========  =======  ==============================  ==============================

In ``shift`` the merged core trees spread over 69.9 ps at SS (r13: 68.0)
and 57.0 ps at FF (r13: 61.3). The root buffer at the pin took 6.1 ps off
the clk_core insertion when routed, against about 19 ps off the balanced
mean on the tree stage's estimates (section 2): the balance added a third
stage to clk_core, since the divided trees came down by 14 ps each while
clk_core's own tree came down by 41 ps. The mean leaf arrivals of the
divided clocks now sit +4.9 and +23.4 ps after clk_core at SS (r13: +8.2
and +30.3) and +0.8 and -3.2 ps at FF (r13: -2.3 and -5.1).

The crossing report's worst arrival difference by clock pair (ps, late /
early, ``func``):

=======================  ===============  ===============
Pair                     SS               FF
=======================  ===============  ===============
clk_core to clk_half     +36.7 / -27.8    +33.4 / +24.9
clk_core to clk_quarter  +34.6 / +31.2    -33.2 / -28.1
clk_half to clk_core     -28.7 / -23.4    -29.4 / -24.6
clk_half to clk_quarter  +35.6 / +31.0    -25.6 / -19.5
clk_quarter to clk_core  -37.5 / -34.4    +29.3 / +24.8
clk_quarter to clk_half  -35.3 / -31.2    +29.4 / +22.4
=======================  ===============  ===============

7. Release and hand-off steps
=============================

===============================================  ==========================================  ========
Step                                             Result                                      Time (s)
===============================================  ==========================================  ========
``signoff run signoff/pae.toml --release -j 6``  SIGNOFF FAIL: 26 pass; gatesim, power and    1,059
                                                 ir fail, since the release bars allow no
                                                 open row
``make handoff THREADS=3``                       every view and the manifest written         320
``make handoff-check-lef``                       LEF PASS: 761 pins, 861 kept tracks         1
``make handoff-check-liberty``                   LIBERTY PASS: 2,454 arcs at SS, TT and FF   524
``make crossing-doc CROSSING_RUN=r14``           3,018 pairs listed; every check passes      167
``make phase-doc``                               PHASE PASS on the RTL and the netlist       84
``make layout-png-routed``                       ``routed.png``                              9
===============================================  ==========================================  ========

These outputs (the crossing report, phase result, Liberty models, manifest,
picture and ``signoff.csv`` of run r14) stayed in the clone and are not
committed: the committed deliverables are those of release 1.1, run r13.
Run r14's Liberty models differ from run r13's in their timing; its LEF
and SDC are the same bytes as run r13's.

8. Burn-down
============

=====================  ============  ============  ============  ==================================
Class                  r12           r13           r14           Cause found and fix made (r14)
=====================  ============  ============  ============  ==================================
Setup and hold         0             0             0             unchanged
(sign-off)
Clock slew at TT       0 (53.8 ps)   0 (53.8 ps)   0 (55.5 ps)   unchanged
RTL comparison         0             0             0             unchanged
Insertion, SS (own)    396.9 ps      396.9 ps      390.8 ps      root buffer at the pin (b12102a);
                                                                 still over 350 ps
Crossing arrival       0 (44.2 ps)   0 (44.2 ps)   0 (37.5 ps)   root buffer at the pin
(own), SS
Crossing arrival       0 (38.5 ps)   0 (38.5 ps)   0 (33.4 ps)   root buffer at the pin
(own), FF
Routing markers        0             0             0             unchanged
gatesim, power, ir     tool          tool          tool          zero-delay race (tool:)
=====================  ============  ============  ============  ==================================

9. Not done and noticed
=======================

* The build folder of this run held run r13's stages up to placement
  (section 1); those stages are run r13's, built from an empty folder,
  but this run as a whole is not a build from an empty folder.
* clk_core insertion stays over its limit: 390.8 ps at SS (limit 350),
  the seventh tree design over it. clk_core's own tree is now short
  (300.6 ps unpadded on estimates); the divided trees set it, and the
  clk_half tree's length (run record r13, section 7) is the next cause to
  remove.
* The ECO stage's first try stopped on a pin without access point on an
  untouched net and its second try routed clean; the two tries took 1,797
  s and 34.2 GB, because the router sweeps the whole die.
