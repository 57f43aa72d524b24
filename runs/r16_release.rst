.. ============================================================================
.. r16_release.rst -- second release attempt of 1.2 from an empty build folder
.. ============================================================================

=======================================================================
Run r16: second release attempt of 1.2 from an empty build folder
=======================================================================

1. Run
======

Run r16 is ``make final THREADS=12 ECO_THREADS=12`` and ``make signoff
THREADS=12 ECO_THREADS=12`` in a fresh clone of commit 0b71ae0 whose build
folder began empty. The specification's locked files stood beside the
clone for the lock check. The release steps that were to follow
(``signoff run --release``, ``make handoff`` and its checks, the crossing
report document, the phase result and the layout picture) were stopped
unrun once the sign-off run had failed, since no release could be made
from it (section 11). ``make clock-levels`` and ``make hold-buffers`` ran
afterwards on its final database and sign-off's extraction, in the same
clone. Run r17 (section 8) tried the fix of the data slew miss on its
routed database.

The run started at 22:07 (UTC) on 2026-12-22 and reached the final
database at 01:14 on 2026-12-23 (11,210 s). A scratch build of the tree
stage on run r15's placement (to see the new splits before this run
reached them) and one trial of the designed tree stage ran at three
threads each beside synthesis, global placement and the tree stage, so
the machine held up to 18 threads on 15 cores then; from the global route
on, the run had the machine to itself.

2. Changes against run r15
==========================

Commit 0b71ae0 changes one thing in the flow against 73e5ad2, the commit
of run r15: the tree stage splits a loose leaf again until every part
spans 25 um or less, or holds fewer than four sinks. Before, each leaf
was split once, and in run r15 the half that stayed of a 70.7 um leaf of
lane 3 (45 sinks) still spanned 44.6 um and missed the clock slew limit
on 20 pins. In this run the tree stage made 72 splits (run r15: 51);
the lane 3 leaf of 45 sinks became five parts of 11, 12, 11, 6 and 5
sinks.
Placement was the same as run r15's, bit for bit (the placed databases
have the same checksum), and the balance of the trees came out nearly
the same (section 4).

The other commits since 73e5ad2 change only the trial tree stage, the
reports for the run records, and documents.

3. Stages
=========

The stages are listed below with their wall time and peak memory
(``build/flow/stage_times.txt``; run r15 in brackets).

=====================  ===============  =========  =====================================
Stage                  Time (s)         Peak (GB)  Result
=====================  ===============  =========  =====================================
Synthesis              409 (419)        0.7
Floorplan to grid      136 (163)        1.4        757 port buffers to be fixed at
                                                   their pins
Global placement       1,331 (1,171)    1.7        741 port buffers fixed, farthest
                                                   1.61 um of wire
Stitch and placement   113 (84)         1.3        16 chains; 16 scan port buffers
                                                   fixed, farthest 1.67 um
Trees (SS)             558 (443)        1.7        72 leaf splits; 1,368 hold buffers
Shift hold (SS)        64 (60)          1.3        22 hold buffers
Shift hold (FF)        84 (72)          1.3        2,095 hold buffers
Hold (FF)              132 (134)        1.5        3,636 hold buffers
Global route           173 (176)        2.4        no overflow (17.5% of resources
                                                   used); setup WNS 0 at SS on
                                                   estimates
Detailed route         3,441 (3,455)    33.7       0 violations after 8 passes
ECO analysis 1         67 + 4 x         1.7        13 endpoints below 4 ps of hold
                       138 to 156
ECO round 1, try 1     1,927            34.7       25 delay cells on 13 endpoints;
                                                   stopped on two pins without access
                                                   point
ECO round 1, try 2     2,156            34.5       the two pins' nets rerouted as
                                                   well, 0 markers
ECO analysis 2         56 + 4 x         1.7        clean
                       99 to 351
Final database, GDS    49 (31)          1.0
=====================  ===============  =========  =====================================

Placement is bit for bit that of run r15, so synthesis to placement
repeat r15's stages; their times differ with the load on the machine.
Detailed routing passed through 19,331, 2,327, 1,399, 42, 8, 3, 3 and 0
violations in 52.4 minutes and 8.9 hours of processor time on 12 threads
(run r15: 52.7 minutes and 9.2 hours), on an otherwise idle machine. Runs
r13 and r14 took 1,628 s and 1,569 s for the same stage; the doubling
came with the changes of run r15 (port buffers fixed at their pins, the
south test pins moved), and its cause was not analysed. The ECO's first
try passed through 638 and 93 violations and stopped at the start of its
third pass with DRT-1231 on the D pin
of ``u_config.tpl_data[14]`` and the SE pin of
``u_correlator.g_lane[2].u_lane.lo_1[16]``, nets it had not touched; the
second try destroyed their wires as well and routed clean through 676,
96, 65, 3, 2, 2 and 0 violations. The ECO took 4,083 s of routing in all,
the largest part of the run after detailed routing.

Analysis 1 on the routed database and sign-off's extraction (ps, worst
slack of each mode and corner) and analysis 2 after the ECO:

======  ======  =================  =================
Mode    Corner  Analysis 1         Analysis 2
                hold / setup       hold / setup
======  ======  =================  =================
func    SS      +6.5 / +10.4       +5.8 / +10.5
func    FF      -0.5 / +350.9      +4.3 / +350.8
shift   SS      -40.2 / +931.8     +9.5 / +931.9
shift   FF      -36.4 / +965.2     +4.3 / +965.2
======  ======  =================  =================

4. Trees
========

The tree stage is that of run r15 but for the repeated leaf split
(section 2), on the same placement. Its balance (``4_cts_balance.rpt``
and ``4_cts_corners.rpt``, placement estimates, SS, ps; run r15 in
brackets):

===========  ===============  ==============  ===============
Clock        Unpadded mean    Stages added    Balanced mean
===========  ===============  ==============  ===============
clk_core     296.9 (296.8)    3 (3)           376.9 (376.9)
clk_half     383.3 (381.6)    0 (0)           385.5 (384.0)
clk_quarter  243.3 (243.3)    5 + 1 (5 + 1)   390.9 (390.9)
===========  ===============  ==============  ===============

5. Sign-off and own checks
==========================

The sign-off run inside ``make signoff`` (``-j 12 --record``) ended
**SIGNOFF FAIL**: 23 checks pass, electrical fails, and gatesim, power,
ir and clocks are open (frozen, antenna, rebuilt, levels, faults and
record are not applicable). The lock check passed.

* electrical: 11 of 13. Data slew at SS reads 331.0 ps at the enable of
  the lane 3 clock gate (``u_correlator.g_lane[3].u_lane.u_gate.u_icg/ENA``),
  325.1 ps at the lane 2 gate's enable and 325.1 ps at their common
  driver ``_150885_/Y``, in both modes (limit 320 ps; run r15: 311.8 ps,
  passing). Section 6.
* clocks: 20 of 22, open. The clock slew at TT reads 65.481 ps on 17 of
  10,391 register clock pins (limit 60): 10 on a detector leaf and 7 on a
  clk_half leaf (section 7). The check is reported open, not failed, only
  because the clock slew row of ``signoff/pending`` (written after run r15)
  names the group. Port skew is at most 36.0 ps (limit 50).
* slack: 36 of 36. Setup +10.5 / +282.3 / +350.8 ps in ``func`` and
  +931.9 / +953.9 / +965.3 ps in ``shift`` at SS / TT / FF; hold +5.8 /
  +6.7 / +4.3 ps in ``func`` and +9.5 / +8.6 / +4.3 ps in ``shift``.
* routing, drc, lvs, equiv, rtl, crossings, structure, constraints,
  exceptions, sdc, placement, grid, macros, size, parasitics, corners,
  bench, coverage (97.96% of lines, 96.71% of branches) and mutants (90%
  and 90% in control) pass.
* gatesim: every run fails from every start on both netlists ("grant 0
  could not be offered before its start time minus 8"), so power and ir
  cannot run the workload. The three ``tool:`` rows were tried again on
  this build with the same cause, and their stand-ins below pass.
* goals: bench_burst_cycles 2,997 (at most 3,200); 88,864 cells placed
  (7,121 hold buffers and 25 ECO delay cells).

``make signoff`` ran from 01:14 to 02:30 (4,557 s; run r17's ECO and
part of its sign-off ran beside it from 01:23) with ten own checks
(``build/own_checks.txt``):

===================  ======  =====================================================
Check                Result  Figures
===================  ======  =====================================================
scan-shift           pass    16 chains, 0 errors
netlist-sim          pass    48 of 48 runs on the final netlist
fourstate-sim        pass    netlist start-up from X
phase-sim            pass    every run in the same phase, RTL and netlist
slvt-share           pass    6.96% of logic cells (limit 28%)
check-port-buffers   pass    757 buffers; worst wire west 1.31, north 1.49,
                             east 1.33, south 1.67 um (limit 5 um)
crossing-report      pass    0 pairs over 50 ps at SS and FF in both modes
                             (worst clk_core to clk_quarter +47.1 ps at SS,
                             clk_core to clk_half +36.5 ps at FF)
clock-check          fail    clk_core insertion 384.3 ps at SS (limit 350) in
                             both modes; every other item passes
power-estimate       pass    43.6 mW at TT (logic 9.1, SRAM estimates 34.5)
ir-drop              pass    VDD 6.54 mV (0.93%), VSS 5.67 mV (0.81%)
===================  ======  =====================================================

The clock check (ps, late arrivals with the 5% derate, extracted
parasitics, ``func``; run r15 in brackets):

===========  ==============================  ==============================
Clock        SS latest / skew                FF latest / skew
===========  ==============================  ==============================
clk_core     384.3 / 67.6 (386.0 / 69.4)     277.4 / 66.8 (279.2 / 68.5)
clk_half     401.9 / 61.8 (401.5 / 60.9)     286.0 / 62.2 (285.8 / 61.8)
clk_quarter  392.8 / 22.7 (395.3 / 23.1)     249.1 / 21.5 (251.3 / 23.3)
===========  ==============================  ==============================

In ``shift`` the merged core trees spread over 67.6 ps at SS and 66.8 ps
at FF.

6. Data slew on the lane clock gate enables
===========================================

The enable of the clock gates of lanes 2 and 3 is one net,
``u_correlator.g_lane[2].u_lane.lane_enable``, driven by an OAI21x1
(``_150885_``) at (115.8, 162.3) um beside the lane 2 gate at (113.7,
165.8) um; the lane 3 gate stands at (149.1, 97.7) um, about 100 um of
wire away. The flow's repair before routing judged the net on placement
estimates and left it alone; on sign-off's extraction its far end reads
331.0 ps at SS, against 311.8 ps in run r15 on the same placement. The
tree stage's 21 new split buffers are the only change ahead of routing;
how they lengthened this net's route was not analysed. The lanes 0 and
1 share an enable net in the same way (a NOR2x1 at (91.2, 141.5) um
driving gates at (104.1, 88.8) and (104.5, 55.4) um), which passes.

The fix is in the hold ECO of ``mk/eco.mk`` (commit 63537c3): each
analysis of the routed database now lists every pin within
``ECO_SLEW_MARGIN`` (10 ps) of the 320 ps limit on sign-off's
extraction, counts them as misses, and the round puts a BUFx6f beside the
driver of each such net, which takes over all its loads, so the weak
driver sees a short wire. Clock nets and nets with a port are left
alone and listed. ``make eco-check-slew-fails`` judges a routed database
at a 200 ps limit and passes only when the check rejects it.

The fix was tried as run r17 (section 8) on this run's routed database:
the new analysis found the three pins of sign-off's report (331.0, 325.1
and 325.1 ps at SS, in both modes), and so served as the check's failing
input, and after the round no pin was over 310 ps in any mode or corner.
It was not built from an empty build folder.

7. Clock slew on two leaves
===========================

The pins over 60 ps at TT in sign-off's ``func`` timing
(``timing/func/TT/sta.tsv``, register clock pins) are listed below by
leaf for runs r15 and r16.

=========================================  ======================  ======================
Leaf (buffer, sinks, span)                 Run r15: pins, worst    Run r16: pins, worst
=========================================  ======================  ======================
lane 3 leaf ``clknet_leaf_4`` of           8, 65.152 ps            0 (split into five
``g_lane[3].u_lane.lane_clk`` (BUFx24,                             parts)
45 sinks over 9.1 by 70.7 um)
``clknet_leaf_49_u_detector.clk``          5, 60.711 ps            10, 65.481 ps
(BUFx24, 45 sinks over 7.8 by 24.0 um)
``clknet_leaf_28_clk_half_regs``           7, 61.480 ps            7, 61.635 ps
(BUFx24, 45 sinks over 9.0 by 13.8 um)
=========================================  ======================  ======================

The repeated split cured the lane 3 leaf: its 45 sinks now stand on five
buffers of 11, 12, 11, 6 and 5 sinks. The other two leaves already
missed in run r15, which its record, the README and the pending row
wrongly gave as "all on one leaf of lane 3" (record r15 now carries a
correction): the sign-off line names only the worst pin and the count,
and the pins were not then grouped by leaf. Both leaves lie within the
split bound, with the full 45 sinks, and their buffers and parent nets
are the same in both runs (checked for the detector leaf: its parent
``clknet_3_4_0_u_detector.clk`` is a BUFx24 with 16 leaf buffers over
about 40 by 50 um). The clk_half leaf is compact (13.8 um), so its slew
does not come from the span of its sinks. Runs r13 and r14 met the limit
with the same tree settings (53.8 and 55.5 ps worst), so the rise came
with run r15's changes, as did the doubling of detailed routing (section
3). An OpenSTA session at TT on sign-off's TT extraction of run r16
gave 17.9 ps at the output of the clk_half leaf's buffer (49.3 ps at its
input) and 17.5 ps at the detector leaf buffer's output (45.0 ps at its
input), so the slew grows along the leaf wires, from about 18 ps to 61.6
and 65.5 ps, not in the buffers or above them. The leaf nets' total
wire resistance (3,935 Ohm for the clk_half leaf, with 9.0 fF of total
net capacitance in the SPEF) lies
within the spread of the other leaves (median 3,464 Ohm, largest 4,902
Ohm of 315 leaf nets), so the path to the far pins, not the total, would
have to be compared; that was not done, nor were the routes compared with
run r14's.

No fix is made. A leaf bound on sinks and span together would split the
detector leaf but not the clk_half one; fewer sinks per leaf, or the
cause in the routes, would reach both. Either needs a rebuild from the
trees (about two and a half hours) and a sign-off run, which did not fit
this session.

8. Run r17: the slew ECO on this run's routed database
======================================================

Run r17 is ``make build/flow/final.odb build/flow/final.gds
THREADS=12 ECO_THREADS=12`` in a clone of commit 63537c3 with
``-o build/flow/5_2_route.odb``, in a build folder that held only a copy
of run r16's routed database (and, for the sign-off run, its synthesis
netlist), so the ECO stage ran from its first analysis on. The two pins
on which run r16's ECO had stopped with DRT-1231 were listed by hand in
the round's clear list before the round began, so that its first try
rerouted their nets at once; the flow lists them itself only after a
failed try. Its ECO report (``build/flow/reports/7_eco.rpt``):

======  ======  ======================  =========  ======================  =========
Mode    Corner  Analysis 1 hold /       Slew over  Analysis 2 hold /       Slew over
                setup (ps)              310 ps     setup (ps)              310 ps
======  ======  ======================  =========  ======================  =========
func    SS      +6.5 / +10.4            3          +6.0 / +10.5            0
func    FF      -0.5 / +350.9           0          +4.3 / +350.8           0
shift   SS      -40.2 / +931.8          3          +10.2 / +931.9          0
shift   FF      -36.4 / +965.2          0          +4.3 / +965.2           0
======  ======  ======================  =========  ======================  =========

The round placed 25 delay cells on the 13 hold endpoints, as in run r16,
and one BUFx6f_ASAP7_75t_R at (116.0, 162.4) um beside the enable's
driver, which now drives the gate enables of lanes 2 and 3 through
``eco_slew_net_r1_``. It routed 227 nets in one try to 0 markers; the
round took 2,573 s, of which about 35 minutes went waiting for 34 GB of
free memory while run r16's own checks still ran.

``signoff run signoff/pae.toml --only
parasitics,electrical,slack,clocks,routing,lvs,drc -j 12 --out
build/signoff-eco`` on the result:

* SIGNOFF PARTIAL: 6 passed (parasitics, electrical 13 of 13, slack 36
  of 36, routing, lvs, drc), clocks open, the rest not run.
* electrical: no data pin over 320 ps at any corner.
* slack: setup +10.5 / +282.3 / +350.8 ps in ``func`` and +931.9 /
  +953.9 / +965.3 ps in ``shift`` at SS / TT / FF; hold +6.0 / +6.7 /
  +4.3 ps in ``func`` and +10.2 / +9.6 / +4.3 ps in ``shift``.
* clocks: the same clock slew miss as run r16 (65.481 ps at TT on 17 pins
  of the two leaves of section 7), which the ECO does not touch; it
  read as open through the clock slew row of the pending list of commit
  63537c3, which still described run r15's leaf.

``make eco-check-slew-fails`` on the same database judged it at 200 ps:
2,556 pins over in each SS session and 625 in each FF session, and the
target passed because the check rejected it ("eco-check rejected the
200 ps slew limit as expected").

Run r17 is not a release build: its stages up to detailed routing are run
r16's, and the rest of sign-off (bench, rtl, equivalence, the own checks)
was not run on it. The ECO's round report was reworded after the run
(commit b812aaa: the delay cells are counted without the slew buffer, and
a pin over the target in both modes once); the fix itself is that of
63537c3.

9. Hold buffers
===============

The design holds 7,121 hold buffers and 25 ECO delay cells (run r15:
7,000 and 27). ``make hold-buffers`` on the final database (FF, ``func``,
sign-off's extraction) counts them below by the stage that added them and
by the clocks of the worst ``func`` hold path at FF through the pins they
feed. Buffers that ``shift`` alone needed count as untimed in ``func`` or
under the ``func`` pair of their pins.

=================================  ==============  ==============  ==============  ==============
Worst func hold path at FF         Trees, func SS  Shift SS        Shift FF        Hold, func FF
=================================  ==============  ==============  ==============  ==============
clk_core port to clk_core          1,199           -               272             1,012
clk_core to clk_core SRAM          2               -               766             4
clk_core to clk_core               69              -               119             994
clk_half to clk_half SRAM          13              -               2               573
clk_half to clk_half               69              -               250             793
clk_quarter port to clk_quarter    16              -               -               72
untimed in func                    -               22              25              -
clk_core to clk_half               -               -               2               47
clk_half to clk_core SRAM          -               -               9               -
clk_quarter to clk_core            -               -               5               129
clk_quarter to clk_half SRAM       -               -               308             4
clk_quarter to clk_half            -               -               48              1
clk_quarter to clk_quarter SRAM    -               -               42              -
clk_quarter to clk_quarter         -               -               186             7
clk_ring port to clk_ring          -               -               50              -
clk_ring to clk_ring               -               -               11              -
Total                              1,368           22              2,095           3,636
=================================  ==============  ==============  ==============  ==============

Against run r15, the port inputs of clk_core take 2,483 buffers (r15:
2,341), the clk_half register pairs 1,112 (r15: 1,088) and the clk_half
SRAM inputs 588 (r15: 635); the other rows moved by three buffers at
most. The causes were not analysed.

10. Burn-down
=============

The misses by class are listed below for the last three runs.

=====================  ============  ============  ============  ==========================================
Class                  r14           r15           r16           Cause found and fix made (r16)
=====================  ============  ============  ============  ==========================================
Setup and hold         0             0             0             unchanged
(sign-off)
Data slew at SS        0 (303.2 ps)  0 (311.8 ps)  3 pins        lane 2 and 3 gate enable, a weak driver
                                                   (331.0 ps)    on 100 um; slew ECO made and tried in
                                                                 run r17 (section 8), not in a clean build
Clock slew at TT       0 (55.5 ps)   20 pins       17 pins       lane 3 leaf cured by the repeated split;
                                     (65.2 ps)     (65.5 ps)     two leaves within the bound, over since
                                                                 r15, remain (section 7); no fix made
Port buffer wire       not checked   0 (1.67 um)   0 (1.67 um)   unchanged
(own, 5 um)
Insertion, SS (own)    390.8 ps      386.0 ps      384.3 ps      no change to the tree's structure
Crossing arrival       0 (37.5 ps)   0 (43.2 ps)   0 (47.1 ps)   unchanged; clk_core to clk_quarter now
(own), SS                                                        the worst pair
Crossing arrival       0 (33.4 ps)   0 (36.0 ps)   0 (36.5 ps)   unchanged
(own), FF
Routing markers        0             0             0             unchanged
gatesim, power, ir     tool          tool          tool          zero-delay race (tool:), tried again
=====================  ============  ============  ============  ==========================================

11. Not done and noticed
========================

* Release 1.2 is not made. Run r16 misses the data slew limit on the
  lane 2 and 3 gate enables and the clock slew limit on two leaves,
  besides the clk_core insertion, and its sign-off run ends
  SIGNOFF FAIL. ``signoff run --release``, ``make handoff``, the crossing
  report document and the phase result were not run on it, and no tag
  was set. The hand-off views and deliverables in the repository stay
  those of release 1.1 (run r13).
* The slew ECO is proven on run r16's routed database only (run r17); a
  build from an empty folder with it has not been run.
* The clock slew miss has no fix in the flow. Its cause within the
  routes (section 7) was not analysed.
* Worst setup at SS is +10.5 ps (run r15 +11.8, run r14 +23.6); not
  analysed.
* The clock slew row of ``signoff/pending`` still described run r15's
  miss (and gave it wrongly as one leaf) when this run was signed off, so
  sign-off reported the clock slew as open; the row now gives run r16's
  two leaves.
* The ECO waited about 35 minutes for memory in run r17 because run
  r16's own checks ran beside it; a clean run does not overlap them.
