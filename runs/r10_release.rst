.. ============================================================================
.. r10_release.rst -- release run of 1.0
.. ============================================================================

===============================================
Run r10: release run from an empty build folder
===============================================

1. Run
======

Run r10 is the release run of 1.0: ``make signoff THREADS=12
ECO_THREADS=12`` in a fresh clone of commit a61ca4e with an empty build
folder, then ``signoff run signoff/pae.toml --release`` on the same build,
then ``make handoff``, its two checks, ``make crossing-doc
CROSSING_RUN=r10``, ``make phase-doc`` on the final netlist and ``make
layout-png-routed``. The clone's build folder lay under ``/var/cache``.
Beside it, CI (``.ci/run`` on a clean clone of the same commit, empty
HOME, at lowest priority) ran during synthesis and placement and passed
in 24 minutes.

The changes since run r09 answer its open items:

* Trees (commit a61ca4e): ahead of the balance, every leaf driver with 40
  sinks or more, and every leaf over 40 ps at SS on placement estimates,
  becomes a BUFx24_ASAP7_75t_SL. In run r09 four full leaves of 45 sinks on
  BUFx12 in SLVT read 61.3 to 66.3 ps of clock slew at TT when routed
  (limit 60), one of them estimated under 40 ps at SS. The kit's SS SLVT
  tables at 46 fF give 49.2 ps for BUFx12, 39.7 for BUFx16f and 35.5 for
  BUFx24.
* ECO (commit f71e6d3, first built here from an empty folder): a round
  that the router stops with DRT-1231 runs again in a new session with the
  stuck pin's cell rerouted. In this run the first attempt routed clean, so
  the retry was not exercised.
* Synthesis (commit ef78989): the flow's sub-make runs with ``-j1``, since
  under ``make -j3`` CI ran the flow's two-target Yosys rule twice into one
  folder. This changes no result.

The run history is as follows.

* A first start of r10 on commit a61ca4e, on the machine that this project
  used before, built every stage to the final database and had begun
  sign-off when the machine was shut down. Nothing of it was kept, and no
  figure of it is used here.
* This run started at 13:12 (UTC) on 2026-12-21 and built every stage from
  synthesis to the final database, GDS and netlist by 15:04 (``make
  final``, section 3).
* At 15:04 the driver started ``make signoff`` and ``make
  layout-png-routed`` side by side in the same checkout. Both makes
  rewrote the synthesis content stamp at once; ``make signoff`` stopped
  within a second (``mv: cannot stat synth.stamp.new``) and deleted the
  stamp, and the picture's make then saw the stamp as changed and rebuilt
  synthesis and the floorplan stages up to the kept tracks (15:04 to
  15:11), and began global placement. It was stopped by hand at 15:16,
  before global placement wrote anything. A check with ``timeout 120 make
  final`` then rebuilt the taps, grid and kept-track stages once more, on
  the same inputs.
* The rebuilt databases of synthesis to the kept tracks (1_synth.v and
  every .odb from 1_synth to 2_7_kept_tracks) are the same bytes as those
  of the CI clone's build of the same commit (SHA-256 compared for each),
  so they equal what global placement of this run had read. Their
  modification times were set back to before global placement, the
  synthesis stamp was written again by its own rule, and ``make final``
  then found every stage up to date and wrote only the final netlist.
  Global placement and every later stage are those of the clean build.
* ``make signoff`` then ran alone from 15:20 to 16:16 (sections 5 and
  6). The release sign-off run started beside its last own checks, and
  the makes of section 7 ran after it, one at a time in the checkout.

2. Trees
========

The tree stage of run r10 (``build/flow/reports/4_cts_leaf_slew.rpt`` and
``4_cts_balance.rpt``, placement estimates at SS with M5 clock wire) split
8 leaves whose sinks spanned over 40 um, moved 1 register from a branch
net to a leaf, and upsized 206 leaf drivers to BUFx24_ASAP7_75t_SL. The
worst leaf slew before upsizing was 50.8 ps (clknet_leaf_8_clk_core_regs)
and the worst register clock slew after it 41.6 ps. These equal the figures
of the trial on the r09 placement before the commit; the stages before
the trees had the same inputs in runs r09 and r10.

The balance read the mean leaf arrivals (ps) below and padded the clk_core
root by two stages and the clk_quarter root by six, at 29.0 ps a stage.

=====  ========  =========  ===========
Round  clk_core  clk_half   clk_quarter
=====  ========  =========  ===========
0      321.4     374.1      238.6
1      401.6     394.1      385.6
2      401.6     394.1      411.1
=====  ========  =========  ===========

3. Stages
=========

The stage times and peaks of the clean build are listed below
(``stage_times.txt``, 12 threads). The ECO's four timing sessions of an
analysis run side by side.

=====================  ==========  =========  =====================================
Stage                  Time (s)    Peak (GB)  Result
=====================  ==========  =========  =====================================
Synthesis              295         0.7
Power grid             90          1.4
Global placement       893         1.6
Placement              80          1.3
Trees (SS)             199         1.7        8 leaves split, 1 register moved,
                                              206 leaf drivers upsized,
                                              1,380 hold buffers
Shift hold (SS)        52          1.4        19 hold buffers
Shift hold (FF)        51          1.4        1,411 hold buffers
Hold (FF)              101         1.6        3,635 hold buffers
Global route           165         2.3        no overflow; setup -0.9 ps at SS on
                                              estimates
Detailed route         2,774       33.2       0 markers after 7 passes
ECO analysis 1         158         1.7        9 endpoints below 4 ps of hold
ECO round 1            1,638       34.7       22 delay cells, 172 nets, 0 markers
ECO analysis 2         177         1.7        clean
Final database, GDS    33          1.0
=====================  ==========  =========  =====================================

From start to the final database the build took 6,740 s. The violation
counts of detailed routing by pass were 19,084, 2,189, 1,419, 25, 1, 1 and
0, and those of the ECO round 577, 81, 70, 4, 2, 2 and 0. The design holds
6,445 hold buffers from the tree and hold stages (run r09: 6,380) and 22
ECO delay cells.

4. Timing of the routed database
================================

The ECO's analyses time the routed database on the same extraction as
sign-off, one session for each mode and corner (ps).

======  ======  =====================  =====================  ============
Mode    Corner  Worst hold, before /   Worst setup, before /  Below 4 ps,
                after the ECO          after the ECO          before
======  ======  =====================  =====================  ============
func    SS      +24.6 / +24.3          +19.7 / +19.7          0
func    FF      -0.5 / +4.5            +367.8 / +367.7        4
shift   SS      -36.9 / +6.6           +929.8 / +929.8        5
shift   FF      -37.2 / +4.5           +965.0 / +965.0        9
======  ======  =====================  =====================  ============

Before the ECO every hold miss is at a scan input (SI) pin. The worst in
``shift``, u_detector.u_sums.g_sample[2].im_high[2]/SI (-36.9 ps at SS),
is the endpoint that run r09 traced from scan_in[2]; the next three are SI
pins of other u_detector.u_sums registers (-26.3 to -27.3 ps), whose
start points were not read here. The ECO gave the 9 endpoints 22 BUFx2
delay cells.

5. Sign-off
===========

``signoff run signoff/pae.toml -j 12 --record`` inside ``make signoff``
took 1,040 s (15:20 to 15:37 UTC) beside the first own checks and ended
**SIGNOFF OPEN**: 24 checks pass, and gatesim, power, ir and clocks fail
only on rows of ``signoff/pending`` (frozen, antenna, rebuilt, levels,
faults and record are not applicable). The lock check passed (2 of 2
items) against the specification's locked files beside the clone.

* slack: 36 of 36 items. Setup +19.7 / +301.9 / +367.7 ps in ``func`` and
  +929.8 / +953.6 / +965.0 ps in ``shift`` at SS / TT / FF; hold +24.3 /
  +14.2 / +4.5 ps in ``func`` and +6.5 / +3.1 / +4.5 ps in ``shift``. The
  worst setup path is in the detector's CORDIC
  (u_detector.u_cordic.rotate_down to y_value[18]).
* electrical: 13 of 13; worst data slew 277.7 ps at SS, every port
  buffered.
* clocks: 20 of 22. The tree and the port skew items pass (worst 38.6 ps
  against 50 ps on clk_core at SS). The clock slew at TT fails in both
  modes on 10 of 10,391 pins, worst 66.44 ps at
  u_reset_sync.u_core_sync.u_stage1/CLK (limit 60). All 10 pins lie on
  clknet_leaf_8_clk_core_regs, a leaf of 45 sinks that carries the clock
  control's registers (sync_pulse, phase, time_base) and the core reset
  synchronizer. The same leaf read 64.15 ps in run r09 on a BUFx12; it
  now has a BUFx24. The pins were read from the TT timing session's
  register table (``timing/func/TT/sta.tsv``) and the leaf from the final
  netlist. A scratch timing session on the final database with sign-off's
  TT SPEF read the BUFx24's output slew at 22.4 ps (input 40.8 ps), and
  66.4 ps at u_reset_sync.u_core_sync.u_stage1/CLK after 21.0 ps of wire
  delay. The leaf's 45 sinks span 18 by 39 um (x 68 to 86, y 206 to 245
  um), just under the split threshold of 40 um, with the driver at (76,
  222) um and 16.6 fF of wire; the far sinks sit 23 um from it. The slew
  therefore comes from the leaf's wire and not from its driver, which is
  why the BUFx24 did not mend it.
* rtl: 7 of 7 items. 211 of 211 outputs, 10,590 of 10,595 registers' next
  states, every clock, reset and macro input proved equal to the RTL; 5 of
  33,281 compare points (among them u_detector.u_cordic.x_term[18] and
  u_ring_crossing.request_opcode[2] and [3]) rest on 64 random runs of
  20,000 cycles with no difference, as the check's note says.
* routing, drc, lvs: 0 router violations, 0 shorts, 0 opens, 0 deck
  markers outside the stock rules, 0 missing wires or cells in the GDS.
* mutants: 27 of 30 and 18 of 20 caught (bars 85% and 70%).
* gatesim: 24 of 24 runs fail from every start, on the synthesized and on
  the final netlist ('grant 0 could not be offered before its start time
  minus 8'), and power and ir cannot run the workload: the three
  ``tool:`` rows, retried here.
* goals: bench_burst_cycles 2,997 (at most 3,200), die area 40,956 um2
  (at most 40,960).

The figures that ``--record`` wrote are in ``signoff.csv``.

6. Own checks
=============

``make signoff`` ended at 16:16 UTC with exit 2, because two of its nine
own checks fail (``build/own_checks.txt``):

==================  ======  =====================================================
Check               Result  Figures
==================  ======  =====================================================
scan-shift          pass    16 chains of 629 to 943 flops (chain 15: 193), 1,918
                            bits each, 0 errors
netlist-sim         pass    48 of 48 runs on the final netlist
fourstate-sim       pass    netlist start-up from X, simulated to 1,223 ns
phase-sim           pass    every run in the same phase, RTL and netlist
slvt-share          pass    6.97% of logic cells (limit 28%)
crossing-report     fail    func SS: 10 pairs over 50 ps (worst +54.2 ps); func
                            FF, shift SS and FF pass
clock-check         fail    clk_core insertion 403.9 ps at SS (limit 350) in
                            both modes; every other item passes
power-estimate      pass    43.4 mW at TT (logic 8.9, SRAM estimates 34.5);
                            309,195 of 309,195 pins active
ir-drop             pass    VDD 4.83 mV (0.69%), VSS 4.52 mV (0.65%)
==================  ======  =====================================================

Clock check at SS (ps, late arrivals with the 5% derate, extracted
parasitics):

===========  =======  ======  ======  =====
Clock        Leaves   Mean    Latest  Skew
===========  =======  ======  ======  =====
clk_core     5,040    364.0   403.9   66.7
clk_half     4,232    368.3   401.5   55.4
clk_quarter  944      396.7   411.2   25.1
clk_ring     193      68.4    71.6    5.4
===========  =======  ======  ======  =====

At FF the latest leaves are 282.6 / 276.4 / 257.7 / 46.8 ps. In ``shift``
the merged core trees spread over 74.9 ps at SS and 68.5 ps at FF.

The worst crossing pairs run from capture SRAM banks 1 and 2 to the
correlator's beat registers. A timing session on the final database with
sign-off's SS libraries and SPEF (a scratch script, not part of the flow)
traced the worst, u_capture.g_bank[2] to u_correlator.low_beat[137]:

* launch (clk_core, late): pin 21.0, clock_root 24.7, the balance stage's
  two BUFx4 (48.3 and 29.2), the trunk's repair buffer wire7483 (18.4),
  the tree builder's four delay buffers delaybuf_0 to 3 (82.1 in all),
  two register-tree stages (39.7), one branch (35.0) and the SRAM clock
  buffer clock_sram_3 (43.3): 344.4 ps at the SRAM's clock pin;
* capture (clk_half, late): the divider flop and mux reach the root at
  120.5 ps, then a repair buffer wire7485 (29.0), one delay buffer (25.5),
  four tree stages (91.9) and the leaf driver clkbuf_leaf_2_clk_half_regs,
  a BUFx24, at 67.9 ps: 340.2 ps at the register.

The report's difference of +54.2 ps pairs the capture's early arrival with
the launch's, with the derates, rather than these two late figures. The
leaf stage of 67.9 ps is the outlier of the capture path. The same TT
session read 129.6 ps of slew at that leaf driver's input (leaf 3 of
clk_half: 122.7 ps) against 22 to 27 ps at its output: the branch driver
above it, clkbuf_2_0_0_clk_half_regs, is a BUFx12 that drives 17 buffers
(9 BUFx24, 5 BUFx16f, 3 BUFx12). The 9 BUFx24 were BUFx12 until the
tree stage upsized them (its report lists each), which raised the
branch's pin load from about 28.3 to 39.5 fF (input capacitance 1.30 fF
for BUFx12 and 2.54 fF for BUFx24 in the kit's TT SLVT Liberty), while
the branch driver kept its size. The branch slew before the upsizing was
not read.

This path also shows where the clk_core insertion goes: about 160 ps of
the clk_core register trunk are the tree builder's four delay buffers and
the balance stage's two, which bring the clk_core leaves to the divided
clocks' arrival. The upsizing of 206 leaf drivers to BUFx24 raises the
load on their parents; its share in the longer trees of this run (clk_core
latest 403.9 ps against 375.3 ps in run r08) was not measured.

7. Release steps
================

After ``make signoff`` the steps below ran on the same build folder. The
release sign-off run started at 16:09 UTC, beside the last own checks
(power and IR drop), since it is no make and only reads the build; the
makes ran one at a time after ``make signoff`` had ended.

===============================================  ==========================================  ========
Step                                             Result                                      Time (s)
===============================================  ==========================================  ========
``signoff run signoff/pae.toml --release -j 8``  SIGNOFF FAIL: 25 pass (record 15 of 15),    1,535
                                                 gatesim, power, ir and clocks fail as in
                                                 the sign-off run; the release bars allow
                                                 no open item
``make handoff THREADS=3``                       every view and the manifest written         545
``make handoff-check-lef``                       LEF PASS: 761 pins, 775 shapes, 861 kept    1
                                                 tracks
``make handoff-check-liberty``                   LIBERTY PASS: 2,454 arcs at SS, TT and FF   804
``make crossing-doc CROSSING_RUN=r10``           3,018 pairs listed; func SS fails as in     255
                                                 the own check
``make phase-doc``                               PHASE PASS on the RTL and the netlist       138
``make layout-png-routed``                       ``routed.png``                              15
===============================================  ==========================================  ========

The committed crossing report, phase result, hand-off views, picture and
``signoff.csv`` are these steps' outputs, copied from the clone. The tag
v1.0 is set on a61ca4e.

8. Burn-down
============

The classes of miss are counted below over the runs since r06. r09 counts
the routed database before the ECO.

=====================  ==============  ==============  ==============  ==============  ==============  ==================================
Class                  r06             r07             r08             r09             r10             Cause found and fix made (r10)
=====================  ==============  ==============  ==============  ==============  ==============  ==================================
Setup and hold         func 4 / 1,     func 0, shift   0               not signed off  0               ECO ran one round in its first
(sign-off)             shift 51        10                                                              session (f71e6d3 built clean)
Clock slew at TT       0 (56.0 ps)     14 pins,        1 pin,          35 pins on 4    10 pins on 1    BUFx24 on every full leaf
                                       75.0 ps         61.53 ps        leaves,         leaf,           (a61ca4e) cleared three of the
                                                                       66.30 ps        66.44 ps        four r09 leaves; the clock
                                                                                                       control's leaf stays (open)
RTL comparison         82 registers    1 register      1 register      0               0 unproved; 5   unchanged (6e4f46e); the item
                                                                                       of 10,595 on    passes
                                                                                       random runs
Insertion, SS (own)    398.4 ps        419.6 ps        375.3 ps        not measured    403.9 ps        balance pads clk_core by two
                                                                                                       stages to the divided clocks
                                                                                                       (open)
Crossing arrival,      5 pairs,        48 pairs,       0 (39.9 ps)     not measured    10 pairs,       a BUFx12 branch driver feeds 17
SS (own)               58.8 ps         63.0 ps                                         54.2 ps         buffers, 9 of them BUFx24 (open)
Routing markers        21              0               0               0 before the    0               unchanged
                                                                       ECO
gatesim, power, ir     tool            tool            tool            not run         tool            zero-delay race (tool:)
=====================  ==============  ==============  ==============  ==============  ==============  ==================================

9. Not done and noticed
=======================

* The lock check compared the project's locked files with the
  specification's copy placed beside the clone; CI's clean clone has no
  such copy, and there the check reads not applicable.
* The clock slew miss is on the leaf whose estimate was the worst before
  upsizing; the estimate after upsizing is not printed per leaf.
* The clk_core insertion follows from padding clk_core to the divided
  clocks' latency. A shorter divided tree (fewer stages below the bypass
  muxes, no trunk repair buffers) would let it come down; not tried.
* Three causes are found and not yet mended: the slew leaf's wire (a
  lower split threshold, about 25 um), the overloaded clk_half branch
  driver (branch drivers sized with their leaves) and the padding of
  clk_core. Each needs a new tree stage and a full run.
* The ECO's detailed routing sweeps the whole die even for 172 nets
  (1,638 s, 34.7 GB).
* Two makes side by side in one checkout race on the content stamps
  (section 1). The Makefile does not guard against it; the README says to
  run one make at a time in a build folder.

10. Tree change after the release
=================================

Commit aa06d07, after the tag, changes the tree stage for the next run
from the causes of section 6: leaves whose sinks span over 25 um are split
(40 um before), and a branch driver whose buffer loads see more than 40
ps of input slew at SS on estimates becomes a BUFx24. It was tried in a
scratch clone on the placement of run r10 (``3_place.odb``), with the
flow's tree, shift hold, hold and global-route scripts at 10 threads, to
global route, and then routed in detail (below); none of it was signed
off.

==============================  =====================  =====================
Figure (estimates)              r10 (a61ca4e)          Trial (aa06d07)
==============================  =====================  =====================
Leaves split                    8                      38 (the slew leaf of
                                                       r10 among them)
Leaf drivers upsized            206                    184
Branch drivers upsized          0                      21 (input slew at
                                                       their loads 43.0 to
                                                       162.7 ps at SS)
Worst register clock slew, SS   41.6 ps                41.3 ps
Balanced means, core / half /   401.6 / 394.1 / 411.1  399.8 / 395.0 / 386.6
quarter
Setup WNS after the tree stage  -8.5 ps                0
Hold buffers (four stages)      6,445                  6,608
Global route                    0 overflow, WNS        0 overflow, WNS 0
                                -0.9 ps
==============================  =====================  =====================

The trial was then routed in detail (``flow/route.tcl``, 8 threads,
3,423 s, 32.0 GB, violations by pass 18,840, 2,156, 1,413, 28, 1, 1 and 0)
and read on its own extraction (``flow/eco_extract.tcl``, the extraction
that the ECO shares with sign-off), before any hold ECO, in scratch
sessions: the TT clock slew of every register clock pin (a script that
reproduces sign-off's 66.44 ps on the final database of run r10), and the
project's crossing and clock reports at SS in ``func``.

==============================  ======================  ======================
Figure (routed, before ECO)     r10 final database      Trial (aa06d07)
==============================  ======================  ======================
Clock slew at TT, pins over 60  10, worst 66.44 ps      0, worst 55.91 ps
ps                                                      (u_reset_sync ...
                                                        u_stage1/CLK)
Insertion at SS, core / half /  403.9 / 401.5 / 411.2   395.6 / 399.5 / 387.0
quarter (latest)
Skew at SS, core / half /       66.7 / 55.4 / 25.1      64.9 / 52.1 / 31.4
quarter
Crossing pairs over 50 ps (SS)  10, worst +54.2 ps      97, worst +57.7 ps
==============================  ======================  ======================

The change mends the clock slew and lowers every insertion, but it puts
97 pairs over the crossing target, all from capture SRAM banks 0 to 2
(33, 39 and 25 pairs) into the correlator's beat registers on clk_half.
The SRAM clock buffers (clock_sram_*) kept their sizes while the register
branches of clk_core got faster, so the balance and the SRAM clock
arrival no longer match the clk_half leaves; the arrivals of the SRAM
clock pins were not read here. The next tree must bring the SRAM clock
buffers along with the branches before aa06d07 can be released. No
detailed-routed database of the trial is kept in the repository.
