.. ============================================================================
.. r12_closure.rst -- closure run of the two-corner tree balance
.. ============================================================================

===================================================
Run r12: closure run of the two-corner tree balance
===================================================

1. Run
======

Run r12 is ``make final THREADS=12 ECO_THREADS=12`` and ``make signoff
THREADS=12 ECO_THREADS=12`` in a fresh clone of commit 6cb12b2, followed by
``signoff run signoff/pae.toml --release``, ``make handoff`` and its two
checks, ``make crossing-doc CROSSING_RUN=r12``, ``make phase-doc`` on the
final netlist, ``make layout-png-routed`` and ``make scan-shift`` (section
6), one make at a time in the clone.

Its build folder did not start empty. It was given run r11's build up to
placement (``build/orfs`` and, in ``build/flow``, every database, log,
content stamp and report of the stages from synthesis to ``3_place``, with
their times), since commit 6cb12b2 changes only the tree stage. The inputs
of those stages are the same at e31dc67 and 6cb12b2, and their databases
are the same bytes in runs r10, r11 and r12 (SHA-256 of ``3_2_scan_stitch.odb``
and ``3_place.odb`` compared), so make rebuilt every stage from the trees
on and none before. The copy left out the scan stitch stage's two chain
reports (``scan_chain_order.txt`` and ``scan_chains.txt`` in
``build/flow/reports``), so the scan shift check inside ``make signoff``
failed on the missing file. They were then copied from run r11, whose
stitched database is the same, and ``make scan-shift`` ran again alone
after the other makes (section 6).

The change since run r11 (commit 6cb12b2): after the balance at SS, the
tree stage writes its database and reads the mean leaf arrival of each
core-derived clock in two sessions of one corner each
(``flow/clock_means.tcl``, SS and FF, placement estimates), with the delay
of the tree builder's BUFx16f delay buffers at each corner. Each divided
root then gets as many BUFx16f_ASAP7_75t_SL stages as bring the larger of
its two gaps to clk_core (SS and FF) lowest. In run r11 the balance at SS
alone left clk_quarter +9.1 ps after clk_core at SS and -19.0 ps before it
at FF, and three clk_core to clk_quarter pairs read -51.0 ps at FF (run
record r11, section 7).

The run started at 21:41 (UTC) on 2026-12-21, built the stages from the
trees to the final database, GDS and netlist by 22:40 (3,531 s), and ran
``make signoff`` from 22:40 to 23:17 (2,191 s).

2. Trees
========

The tree stage is that of run r11 up to the balance and the SRAM step
(the same 38 leaf splits, 184 leaf and 21 branch drivers upsized, balance
means and 6 SRAM delay stages; ``build/flow/reports``). The two-corner step
read (``4_cts_corners.rpt``, ps):

======  ======  ========  ========  ===========  =====  =========  ============
Step    Corner  clk_core  clk_half  clk_quarter  Stage  half-core  quarter-core
======  ======  ========  ========  ===========  =====  =========  ============
before  SS      399.5     394.8     386.6        19.7   -4.7       -12.9
before  FF      271.8     259.4     235.7        12.8   -12.5      -36.1
after   SS      399.5     394.8     404.5        19.7   -4.7       +5.0
after   FF      271.8     259.4     248.2        12.8   -12.5      -23.6
======  ======  ========  ========  ===========  =====  =========  ============

It gave the clk_quarter root one stage (larger gap 36.1 ps before, 23.6
ps after) and the clk_half root none (12.5 ps; one stage would have made
it 17.1 ps at SS). The step took about two minutes of the tree stage
(323 s, against 206 s in run r11): four sessions of one corner, each
reading the database written for it.

3. Stages
=========

=====================  ==========  =========  =====================================
Stage                  Time (s)    Peak (GB)  Result
=====================  ==========  =========  =====================================
Trees (SS)             323         1.7        as r11, and 1 stage on the
                                              clk_quarter root; 1,246 hold
                                              buffers
Shift hold (SS)        45          1.4        18 hold buffers
Shift hold (FF)        50          1.4        1,702 hold buffers
Hold (FF)              72          1.6        3,676 hold buffers
Global route           104         2.3        no overflow; setup WNS 0 at SS on
                                              estimates
Detailed route         1,665       33.1       0 violations after 8 passes
ECO analysis 1         103         1.7        9 endpoints below 4 ps of hold
ECO round 1            1,047       34.4       23 delay cells, 0 markers
ECO analysis 2         101         1.7        clean
Final database, GDS    19          1.0
=====================  ==========  =========  =====================================

Detailed routing's violations by pass were 18,921, 2,237, 1,209, 20, 4, 1,
1 and 0; the ECO round's 515, 82, 86, 2, 2 and 0. The design holds 6,642
hold buffers from the tree and hold stages (run r11: 6,838) and 23 ECO
delay cells; 88,373 cells are placed.

4. Timing of the routed database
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

Before the ECO the project's crossing report on the routed database
(scratch sessions on the analysis extraction) already read 0 pairs over,
worst 43.6 ps at SS and 38.5 ps at FF.

5. Sign-off
===========

The sign-off run inside ``make signoff`` (``-j 12 --record``, 22:40 to
22:55 UTC, 851 s) ended **SIGNOFF OPEN**: 25 checks pass, and only gatesim,
power and ir fail, on their ``tool:`` rows (frozen, antenna, rebuilt,
levels, faults and record are not applicable). The lock check passed (2
of 2) against the specification's locked files beside the clone.

* slack: 36 of 36. Setup +22.4 / +308.4 / +365.5 ps in ``func`` and
  +929.8 / +953.3 / +964.5 ps in ``shift`` at SS / TT / FF; hold +22.8 /
  +15.4 / +4.8 ps in ``func`` and +13.1 / +9.3 / +5.5 ps in ``shift``.
  The worst setup path is in the detector (u_detector.confirm_im[1] to
  u_detector.u_end_test.minus_triple_im[17]).
* clocks: 22 of 22. Clock slew at TT 53.793 ps at worst
  (u_reset_sync.u_core_sync.u_stage1/CLK), 0 of 10,391 pins over 60 ps;
  port skew at most 34.8 ps on clk_core at SS (limit 50).
* electrical: 13 of 13; worst data slew 305.8 ps at SS, every port
  buffered.
* rtl: 7 of 7; 10,590 of 10,595 registers' next states proved, 5 of
  33,281 compare points rest on 64 random runs of 20,000 cycles.
* routing, drc, lvs: 0 router violations, 0 deck markers outside the
  stock rules, the GDS's metal traced clean.
* mutants 27 of 30 and 18 of 20; coverage 97.96% of lines and 96.71% of
  branches; bench 16 of 16.
* gatesim: 24 of 24 runs fail from every start on both netlists, so power
  and ir cannot run the workload: the three ``tool:`` rows, tried again.
* goals: bench_burst_cycles 2,997 (at most 3,200), die area 40,956 um2.

``runs/signoff.csv`` holds the figures that this run wrote with
``--record``.

6. Own checks
=============

``make signoff`` ended at 23:17 UTC with exit 2: of its nine own checks,
scan-shift failed on the missing chain report (section 1) and clock-check
failed; the other seven passed (``build/own_checks.txt``). With the chain
reports copied, ``make scan-shift SCAN_DB=build/flow/final.odb
NETLIST=build/flow/final.v SIM_JOBS=4`` (the variables that ``make
signoff`` gives it) passed alone at 23:42 in 66 s.

==================  ======  =====================================================
Check               Result  Figures
==================  ======  =====================================================
scan-shift          pass    (run again, above) 16 chains of 629 to 943 flops
                            (chain 15: 193), 1,918 bits each, 0 errors; the
                            same chains as in run r11
netlist-sim         pass    48 of 48 runs on the final netlist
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

A first try of ``make scan-shift`` without those variables read
``3_place.odb``, the target's default, and Verilator rejected the netlist
written from it ('Assigning to input/const variable: test_mode'); that
default was not examined further.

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

In ``shift`` the merged core trees spread over 68.0 ps at SS and 61.3 ps at
FF. clk_quarter now sits +30.3 ps after clk_core at SS and -5.1 ps at FF
(run r11: +9.1 and -19.0); the one BUFx16f stage moved it by 21.2 ps at SS
and 13.9 ps at FF when routed, against 17.9 and 12.5 ps on estimates.

The crossing report's worst arrival difference by clock pair (ps, late /
early, ``func``):

=======================  ===============  ===============
Pair                     SS               FF
=======================  ===============  ===============
clk_core to clk_half     +39.4 / +37.1    -32.8 / -28.7
clk_core to clk_quarter  +42.5 / +38.6    -38.5 / -32.3
clk_half to clk_core     -33.3 / -27.4    -27.8 / -23.1
clk_half to clk_quarter  +38.3 / +33.5    -27.5 / -20.9
clk_quarter to clk_core  -44.2 / -40.6    +34.4 / +29.2
clk_quarter to clk_half  -37.0 / -31.7    +29.8 / +22.6
=======================  ===============  ===============

Every pair is within 50 ps at SS and FF in both modes (worst 44.2 ps, SS;
run record r11 section 7 estimated 42.6 ps at SS and 37.4 ps at FF for
such a stage from the r11 tables).

7. Release and hand-off steps
=============================

===============================================  ==========================================  ========
Step                                             Result                                      Time (s)
===============================================  ==========================================  ========
``signoff run signoff/pae.toml --release -j 6``  SIGNOFF FAIL: 26 pass; gatesim, power and    1,157
                                                 ir fail, since the release bars allow no
                                                 open row
``make handoff THREADS=3``                       every view and the manifest written         347
``make handoff-check-lef``                       LEF PASS: 761 pins, 775 shapes, 861 kept    1
                                                 tracks
``make handoff-check-liberty``                   LIBERTY PASS: 2,454 arcs at SS, TT and FF   556
``make crossing-doc CROSSING_RUN=r12``           3,018 pairs listed; every check passes      165
``make phase-doc``                               PHASE PASS on the RTL and the netlist       87
``make layout-png-routed``                       ``routed.png``                              9
===============================================  ==========================================  ========

The committed crossing report, phase result, hand-off views (the LEF and
SDC are the same bytes as those of runs r10 and r11), picture and
``signoff.csv`` are these steps' outputs, copied from the clone.

8. Burn-down
============

=====================  ============  ============  ============  ============  ============  ==================================
Class                  r08           r09           r10           r11           r12           Cause found and fix made (r12)
=====================  ============  ============  ============  ============  ============  ==================================
Setup and hold         0             not signed    0             0             0             unchanged
(sign-off)                           off
Clock slew at TT       1 pin,        35 pins on 4  10 pins on 1  0 (52.7 ps)   0 (53.8 ps)   closed in r11
                       61.53 ps      leaves,       leaf,
                                     66.30 ps      66.44 ps
RTL comparison         1 register    0             0             0             0             unchanged
Insertion, SS (own)    375.3 ps      not measured  403.9 ps      396.6 ps      396.9 ps      clk_core padded to the divided
                                                                                             trees (open)
Crossing arrival       0 (39.9 ps)   not measured  10 pairs,     0 (37.5 ps)   0 (44.2 ps)   SRAM delay stages (e31dc67)
(own), SS                                          54.2 ps
Crossing arrival       not           not measured  0 (43.6 ps)   3 pairs,      0 (38.5 ps)   two-corner balance (6cb12b2);
(own), FF              measured                                  -51.0 ps                    closed
Routing markers        0             0 before the  0             0             0             unchanged
                                     ECO
gatesim, power, ir     tool          not run       tool          tool          tool          zero-delay race (tool:)
=====================  ============  ============  ============  ============  ============  ==================================

(Runs r06 and r07 are in the burn-down of run record r11.)

9. Not done and noticed
=======================

* The build folder of this run held run r11's stages up to placement
  (section 1); the stages are the same bytes, but this run is not a build
  from an empty folder. Run r11 is the last such build.
* The scan shift check inside ``make signoff`` failed on the chain reports
  that the copy left out; it was run again after they were copied
  (section 6).
* clk_core insertion stays at 396.9 ps at SS (limit 350), the sixth tree
  design over it; the divided trees set it (run record r11, section 7).
* The two-corner step judges means; the pair-level margin comes from the
  r11 tables and was not computed by the flow.
* The ECO's detailed routing again swept the whole die for 9 endpoints
  (1,047 s, 34.4 GB).
