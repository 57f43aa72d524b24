.. ============================================================================
.. r15_release.rst -- release attempt of 1.2 from an empty build folder
.. ============================================================================

==============================================================
Run r15: release attempt of 1.2 from an empty build folder
==============================================================

1. Run
======

Run r15 is ``make final THREADS=12 ECO_THREADS=12`` and ``make signoff
THREADS=12 ECO_THREADS=12`` in a fresh clone of commit 73e5ad2 whose build
folder began empty. The specification's locked files stood beside the
clone for the lock check. ``make clock-levels`` and ``make hold-buffers``
ran afterwards on its final database and sign-off's SS and FF extraction,
from another clone. The release steps that were to follow (``signoff run
--release``, ``make handoff`` and its checks, the crossing report and the
phase result) were stopped unrun once the sign-off run had failed, since
no release could be made from it (section 10).

The run started at 17:26 (UTC) on 2026-12-22 and reached the final
database at 19:54 (8,905 s); ``make signoff`` ran until 21:15. The machine
was shared for most of it: the trials of section 6, a clean-clone CI run
at low priority and a separate build of the port-buffer change ran beside
synthesis, placement and detailed routing, which this record first gave
as the reason why those stages took about twice their time in run r13;
for detailed routing run r16 showed otherwise (section 3, correction).

2. Changes against run r14
==========================

Commit 73e5ad2 changes the flow in three places against b12102a, the
commit of run r14:

* Every port buffer but those of clk_core and clk_ring is placed on the
  free site nearest its pin after global placement and scan stitching, and
  fixed there (757 buffers). The net from the pin to the buffer is set
  dont-touch, so hold repair puts its delay cells behind the buffer. The
  pin stage keeps pins 2.5 um clear of a macro that stands on a core edge,
  which moved scan_out, test_mode and scan_en about 5 um east.
* The floorplan check gives the worst wire from each pin to its buffer per
  edge against the 5 um of section 7.3 of the specification, and
  ``make check-port-buffers`` runs the same check on the final database as
  an own check of ``make signoff`` (ten own checks now).
* ``clock_means.tcl`` takes trunk repeaters as a stage measure as well,
  which the flow's tree stage does not build. The tree stage itself is
  that of run r14.

It also adds the divider load simulation (``make sync-load-sim`` and its
failing case) to CI, the trial tree stage of section 6 (``make
clock-trial``), and ``make clock-levels`` and ``make hold-buffers`` for
this record.

3. Stages
=========

The stages are listed below with their wall time and peak memory
(``build/flow/stage_times.txt``).

=====================  ==========  =========  =====================================
Stage                  Time (s)    Peak (GB)  Result
=====================  ==========  =========  =====================================
Synthesis              419         0.7
Floorplan to grid      163         1.4        757 port buffers to be fixed at
                                              their pins
Global placement       1,171       1.7
Stitch and placement   84          1.3        16 chains
Trees (SS)             443         1.7        1,371 hold buffers
Shift hold (SS)        60          1.3        22 hold buffers
Shift hold (FF)        72          1.3        2,087 hold buffers
Hold (FF)              134         1.5        3,520 hold buffers
Global route           176         2.4        no overflow; setup WNS 0 at SS on
                                              estimates
Detailed route         3,455       33.5       0 violations after 7 passes
ECO analysis 1         46 + 4 x    1.7        14 endpoints below 4 ps of hold
                       133 to 137
ECO round 1            2,305       35.0       27 delay cells on 14 endpoints,
                                              0 markers
ECO analysis 2         65 + 4 x    1.7        clean
                       128 to 136
Final database, GDS    31          1.0
=====================  ==========  =========  =====================================

Detailed routing passed through 19,488, 2,276, 1,415, 45, 6, 6 and 0
violations (run r14: 18,870, 2,072, 1,329, 17, 3, 3 and 0), in 52.7
minutes and 9.2 hours of processor time on 12 threads, of which its
first two passes took 35.6 minutes and 6.3 hours. The ECO's route passed through 684, 106,
76, 4, 4 and 0 violations. Both took about twice their time in run r14,
which this record first put down to the shared machine (section 1).

Correction, after run r16: run r16 routed the same placement (the placed
databases have the same checksum) with one tree change on an otherwise
idle machine, and its detailed routing took 3,441 s and 8.9 hours of
processor time, against 3,455 s and 9.2 hours here. The shared machine therefore does not explain
the doubling against runs r13 and r14; the changes of this run (port
buffers fixed at their pins, pins moved clear of the edge macros) came
with it, and its cause was not analysed (record r16, section 3).

4. Trees
========

The tree stage is that of run r14, on the new placement. Its balance
(``4_cts_balance.rpt`` and ``4_cts_corners.rpt``, placement estimates, SS,
ps; run r14 in brackets):

===========  ===============  ==============  ===============
Clock        Unpadded mean    Stages added    Balanced mean
===========  ===============  ==============  ===============
clk_core     296.8 (300.6)    3 (3)           376.9 (380.6)
clk_half     381.6 (378.8)    0 (0)           384.0 (381.0)
clk_quarter  243.3 (242.9)    5 + 1 (5 + 1)   390.9 (390.5)
===========  ===============  ==============  ===============

The two-corner step again gave the clk_quarter root one stage (gaps to
clk_core at FF -23.3 ps before, -10.8 ps after).

5. Sign-off and own checks
==========================

The sign-off run inside ``make signoff`` (``-j 12 --record``) ended
**SIGNOFF FAIL**: 24 checks pass, clocks fails, and gatesim, power and ir
fail on their ``tool:`` rows (frozen, antenna, rebuilt, levels, faults and
record are not applicable). The lock check passed.

* clocks: 20 of 22. The clock slew at TT reads 65.152 ps on 20 of 10,391
  register clock pins (limit 60), all on one leaf of lane 3 (section 9).
  Port skew is at most 37.3 ps on clk_core at SS (limit 50).
  Correction, after run r16: the 20 pins lie on three leaves, not one:
  8 on the lane 3 leaf named here (worst 65.152 ps), 5 on
  ``clknet_leaf_49_u_detector.clk`` (worst 60.711 ps) and 7 on
  ``clknet_leaf_28_clk_half_regs`` (worst 61.480 ps), read from
  sign-off's ``timing/func/TT/sta.tsv``. Only the worst pin had been
  traced to its leaf (record r16, section 7).
* slack: 36 of 36. Setup +11.8 / +296.9 / +363.7 ps in ``func`` and
  +933.3 / +955.1 / +965.8 ps in ``shift`` at SS / TT / FF; hold +8.3 /
  +7.5 / +4.1 ps in ``func`` and +9.3 / +10.8 / +4.1 ps in ``shift``.
* electrical: 13 of 13; worst data slew 311.8 ps at SS, on the enable of
  the lane 3 clock gate (limit 320).
* routing, drc, lvs, equiv, rtl, crossings, structure, constraints,
  exceptions, sdc, placement, grid, macros, size, parasitics, corners,
  bench, coverage and mutants pass.
* gatesim: every run fails from every start on both netlists, so power and
  ir cannot run the workload. The three ``tool:`` rows were tried again on
  this build with the same cause, and their stand-ins below pass.
* goals: bench_burst_cycles 2,997 (at most 3,200); 88,723 cells placed.

``make signoff`` ran ten own checks: nine pass and clock-check fails
(``build/own_checks.txt``).

===================  ======  =====================================================
Check                Result  Figures
===================  ======  =====================================================
scan-shift           pass    16 chains, 1,918 bits each, 0 errors
netlist-sim          pass    48 of 48 runs on the final netlist (999 s)
fourstate-sim        pass    netlist start-up from X
phase-sim            pass    every run in the same phase, RTL and netlist
slvt-share           pass    6.95% of logic cells (limit 28%)
check-port-buffers   pass    757 buffers; worst wire west 1.31, north 1.49,
                             east 1.33, south 1.67 um (limit 5 um)
crossing-report      pass    0 pairs over 50 ps at SS and FF in both modes
                             (clk_core to clk_half worst +43.2 ps at SS,
                             +36.0 ps at FF)
clock-check          fail    clk_core insertion 386.0 ps at SS (limit 350) in
                             both modes; every other item passes
power-estimate       pass    43.6 mW at TT (logic 9.1, SRAM estimates 34.5)
ir-drop              pass    VDD 6.68 mV (0.95%), VSS 5.73 mV (0.82%)
===================  ======  =====================================================

The clock check (ps, late arrivals with the 5% derate, extracted
parasitics, ``func``; run r14 in brackets):

===========  ==============================  ==============================
Clock        SS latest / skew                FF latest / skew
===========  ==============================  ==============================
clk_core     386.0 / 69.4 (390.8 / 60.0)     279.2 / 68.5 (270.5 / 57.0)
clk_half     401.5 / 60.9 (393.7 / 52.2)     285.8 / 61.8 (277.1 / 52.2)
clk_quarter  395.3 / 23.1 (398.1 / 29.6)     251.3 / 23.3 (253.0 / 27.9)
===========  ==============================  ==============================

In ``shift`` the merged core trees spread over 69.4 ps at SS and 68.5 ps
at FF. The levels of each clock on the same parasitics are in the
specification's section 4.4 (``make clock-levels``).
6. Designed clock distribution, trials
======================================

The designed top level of section 4.5 of the specification was tried at
the tree stage on the placement of runs r13 and r14 (the placed database
that ``make place`` rebuilt at commit ab40a75 in this session, before the
port buffers moved). Each trial is ``flow/cts_designed.tcl`` as it stood
then, judged on placement estimates with one corner a session. The code of
commit 73e5ad2 is that of trial t5, and that of commit 56935d6
(``make clock-trial``) is trial t6. Nothing of them was routed, because no
trial reached the 335 ps of estimated clk_core insertion at which a route
was to be tried.

The first six sessions built the top level and the leaves only, with no
balance, and read the arrivals level by level (``scripts/clock_levels.tcl``,
SS, ps, late with the 5% derate). Each row names the change against the
row above it.

=====  ===========================================  ==============  ==============  ==============
Step   Change                                       clk_core mean   clk_half mean   clk_quarter
                                                    / latest        / latest        mean / latest
=====  ===========================================  ==============  ==============  ==============
a      top level, the builder's trees below taps    289.4 / 307.6   387.0 / 420.3   270.0 / 284.7
b      taps drive the leaves, gates as ICGx8DC      260.4 / 282.3   362.3 / 394.7   237.0 / 251.0
c      one point a region, trunk repeater 75 um     260.0 / 282.7   349.7 / 395.6   237.0 / 251.0
d      drivers a point each, groups split at 40 um  273.5 / 301.7   359.5 / 383.0   239.1 / 246.9
       or 160 sinks
e      region buffer at each region's centroid      275.0 / 300.4   357.4 / 384.5   248.2 / 258.4
f      SRAM buffers beside the region buffer        275.1 / 300.3   358.8 / 387.0   not read
=====  ===========================================  ==============  ==============  ==============

Step b took out the tree builder's own root buffer and branch level below
each tap (25 to 29 ps off the means), and step c one trunk repeater on
clk_half (12.6 ps). Steps d
and e moved load from the top nodes to the taps and halved the spread of
the tap inputs, but added as much as they saved. In step f the SRAM buffers,
driving up to 40 um of wire into their 25 fF pins, put the clk_half SRAMs
at 359.8 ps on average and 420.6 ps at the latest, so f was dropped and the
buffers stand beside their SRAMs.

The arrivals of clk_half by level in step e show where the time goes
(SS, ps, mean at the input of each level):

==========================  =========  ======================================
Level input                 Arrival    Stage
==========================  =========  ======================================
Root buffer                 113.7      generation (pin, buffer, divider, mux)
Trunk repeater              145.7      root buffer and 70 um of wire
First node                  180.5      repeater and 70 um of wire
Second nodes (4)            228.2      first node, four branches of 50 um
Region buffers (16)         268.0      second node, four regions
Tap drivers (56)            301.4      region buffer, 2 to 5 drivers
Leaf buffers (476)          331.4      tap driver, about 8 leaves
Registers (4,218)           357.4      leaf buffer
==========================  =========  ======================================

Every level that fans out over the clock's area takes 35 to 48 ps on the
M5 wire estimate, and the generation takes 113.7 ps against the 102 ps
(97 before the derate) of the budget. The divider flop alone takes 57.2 ps
into its 2.6 fF load (the Liberty figure at 0.72 fF is 43.5 ps).

Five trials then ran the whole tree stage (balance, SRAM stages, the
two-corner step and repair) and the three hold stages. Trial t2 padded
every tap to the latest tap of its clock and aimed clk_half 20 ps and
clk_quarter 10 ps after clk_core. Trial t3 padded every tap up to a floor
70 ps below the latest leaf of the three clocks, so that clk_core sits as
early as the skew window of ``shift`` allows, and took the clock gates into
the branch upsizing. Trial t4 hung the SRAM buffers at tap level, and
trial t5 bounded the merging of small groups to 30 um and allowed parts of
16 sinks. Trial t6 counts the SRAM buffers as taps of the balance (row D2
of the review). Their figures are listed below (placement estimates, ps).

=======================================  ===========  ===========  ===========  ===========  ===========
Figure                                   t2           t4           t5           t6           r15, flow
=======================================  ===========  ===========  ===========  ===========  ===========
Balanced mean, clk_core / clk_half /     360.9 /      336.0 /      337.2 /      342.4 /      376.9 /
clk_quarter, SS                          386.1 /      365.3 /      365.9 /      365.7 /      384.0 /
                                         371.0        327.1        334.4        340.3        373.0
Latest leaf setting the floor            not used     393.8        396.0        402.0        not used
                                                      (register)   (register)   (SRAM)
Insertion, clk_core / clk_half /         not read     not read     354.4 /      375.9 /      395.3 /
clk_quarter, SS                                                    394.3 /      397.7 /      423.5 /
                                                                   347.1        350.3        397.4
Insertion, clk_core, FF                  not read     not read     242.8        253.3        282.4
Skew, clk_core / clk_half / clk_quarter  not read     not read     45.3 / 75.8  49.9 / 71.1  58.2 / 64.7
at SS                                                              / 115.9      / 22.4       / 18.2
Merged skew in ``shift``, SS             not read     not read     162.1        71.1         68.0
Crossing pairs over 50 ps, SS / FF       not read     not read     410 / 87     8 / 2        0 / 0
(worst clk_core to clk_half at SS)                                 (71.0)       (60.5)       (44.9)
Worst register clock slew, SS            not read     not read     63.7         79.5         39.6
Hold buffers, trees / shift SS /         not read     stopped      1,184 / 22   1,430 / 20   1,371 / 22
shift FF / hold FF                                                 / 2,412 /    / 2,993 /    / 2,087 /
                                                                   2,518        2,746        3,520
=======================================  ===========  ===========  ===========  ===========  ===========

The last column is the flow's own tree stage (the tree builder) in this
run, read in the same way on its tree-stage database, on the new
placement with the port buffers at their pins. Its unpadded means were
296.8 ps (clk_core), 381.6 ps (clk_half) and 243.3 ps (clk_quarter), and
the balance padded the clk_core root by three stages.

Trial t3 is left out of the table: an SRAM clock at 413.9 ps set its floor,
and it was stopped after its balance (clk_core 350.6 ps mean, 371.1 ps
latest). Trial t4 stopped in the tree stage's legalization, because the
branch upsizing had made two fixed top-level buffers wider (the buffers are
no longer fixed from t5 on). 

In t5 the clk_core leaves lie within 45.3 ps and sit on the floor, and
its latest, 354.4 ps at SS, is set by clk_half: its latest register,
394.3 ps, minus the 70 ps window, plus the spread of clk_core. clk_half
takes 251 ps from its root buffer to its mean register against the 180 ps
that the budget allows, so no balance of this distribution can hold both
the window and 350 ps on clk_core. The 410 pairs over the crossing target
in t5 are almost all capture SRAM to correlator pairs (408), whose SRAM
buffers stood outside the balance. In t6 the SRAMs join it, and the SRAM
that is now the latest leaf (402.0 ps) raises the floor, so clk_core moves
to 375.9 ps. The clock gate copies share the enables of the original
gates, whose nets reach 16 to 32 pins and up to 1,255 ps of slew on
estimates (review row D5); no trial repairs them.

Against the flow's tree on the same kind of estimate, the designed
distribution takes 19 to 41 ps off the clk_core insertion at SS and 26 to
29 ps off clk_half, but no trial holds the crossing target, the skew, the
clock slew and the gate enables together, and none comes near the 335 ps
set for a routed trial. The flow therefore keeps the tree builder's tree
for release 1.2. What the tables point to for a next design: a clk_half
top level about 50 ps shorter than trial t5's (fewer fanout levels over its
115 by 185 um, the trunk on the wide upper layers, which the M5 estimate
does not price), the generation brought to its budget (the divider's load),
the SRAM buffers and the gate enables buffered per region, and a balance
that aims all taps at one mean within the pair window (review rows D1 to
D5).

The hold buffers of trial t5 by stage and clock pair
(``make hold-buffers`` on the trial's databases, FF, func, estimates) are
listed below. A buffer counts under the stage that added it and under the
clocks of the worst ``func`` hold path at FF through the pins it feeds, so
buffers added for ``shift`` alone count as untimed or under a ``func``
pair.

=================================  ==============  ==============  ==============  ==============
Worst func hold path at FF         Trees, func SS  Shift SS        Shift FF        Hold, func FF
=================================  ==============  ==============  ==============  ==============
clk_core port to clk_core          973             -               875             -
clk_core to clk_core SRAM          4               -               435             11
clk_core to clk_core               91              -               81              963
clk_core to clk_half               1               -               -               63
clk_half to clk_half SRAM          11              -               29              515
clk_half to clk_half               64              1               172             729
clk_quarter port to clk_quarter    14              -               8               30
clk_quarter to clk_half SRAM       14              -               326             -
clk_quarter to clk_quarter         12              -               253             5
untimed in func                    -               21              27              -
clk_half to clk_core SRAM          -               -               1               -
clk_quarter to clk_core            -               -               10              198
clk_quarter to clk_half            -               -               120             4
clk_ring port to clk_ring          -               -               58              -
clk_ring to clk_ring               -               -               17              -
Total                              1,184           22              2,412           2,518
=================================  ==============  ==============  ==============  ==============


7. Hold buffers
===============

The design holds 7,000 hold buffers and 27 ECO delay cells (run r14:
6,394 and 18). ``make hold-buffers`` on the final database (FF, ``func``,
sign-off's extraction) counts them below by the stage that added them and
by the clocks of the worst ``func`` hold path at FF through the pins they
feed. Buffers that ``shift`` alone needed count as untimed in ``func`` or
under the ``func`` pair of their pins.

=================================  ==============  ==============  ==============  ==============
Worst func hold path at FF         Trees, func SS  Shift SS        Shift FF        Hold, func FF
=================================  ==============  ==============  ==============  ==============
clk_core port to clk_core          1,209           -               263             869
clk_core to clk_core SRAM          2               -               767             1
clk_core to clk_core               69              -               119             994
clk_half to clk_half SRAM          13              -               2               620
clk_half to clk_half               62              -               250             776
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
Total                              1,371           22              2,087           3,520
=================================  ==============  ==============  ==============  ==============

The port inputs of clk_core (rx_data to the ingress registers) take 2,341
buffers against 1,848 in trial t5 on the old placement. A likely cause,
not checked, is that the port buffers now stand at their pins, so the
wire from each rx pin to its ingress register lies behind the buffer,
and the hold side of the input budget is met with delay cells there.

8. The ECO's detailed routing
=============================

The hold ECO placed 27 delay cells on 14 endpoints and routed again in
one try (2,305 s, 35.0 GB). Its log shows where the time goes: pin access
over every instance of the die took 5.5 minutes, and the first pass of
the router 15.0 minutes (2.6 hours of processor time), because that pass
visits every worker tile of the die whether or not a net in it changed.
The router of this OpenROAD (``detailed_route``) has no option that bounds
it to a region; its options bound the layers, the passes and the pin
access, not the area. Running the passes on a cut-out of the die was not
tried, since the wires of the cut-out's boundary nets would have to be
spliced back into the database, which the flow has no step for. The ECO's
route therefore stays a whole-die route, and its time is what it costs
(about 25 minutes on 12 threads of an idle machine in run r14).

9. Burn-down
============

The misses by class are listed below for the last three runs.

=====================  ============  ============  ============  ==========================================
Class                  r13           r14           r15           Cause found and fix made (r15)
=====================  ============  ============  ============  ==========================================
Setup and hold         0             0             0             unchanged
(sign-off)
Clock slew at TT       0 (53.8 ps)   0 (55.5 ps)   20 pins       one leaf split once and still 44.6 um
                                                   (65.2 ps)     long; fix (repeat the split) not built
Port buffer wire       not checked   not checked   0 (1.67 um)   buffers fixed at their pins
(own, 5 um)
RTL comparison         0             0             0             unchanged
Insertion, SS (own)    396.9 ps      390.8 ps      386.0 ps      designed distribution tried, not
                                                                 adopted (section 6)
Crossing arrival       0 (44.2 ps)   0 (37.5 ps)   0 (43.2 ps)   unchanged
(own), SS
Crossing arrival       0 (38.5 ps)   0 (33.4 ps)   0 (36.0 ps)   unchanged
(own), FF
Routing markers        0             0             0             unchanged
gatesim, power, ir     tool          tool          tool          zero-delay race (tool:), tried again
=====================  ============  ============  ============  ==========================================

10. Not done and noticed
========================

* Release 1.2 is not made. The run meets every limit but the clock slew
  on one leaf and the clk_core insertion, and the sign-off run ends
  SIGNOFF FAIL on the clock slew. ``signoff run --release``, ``make
  handoff`` and its checks, the crossing report and the phase result were
  not written from this run, and no tag was set. The hand-off views and
  deliverables in the repository stay those of release 1.1 (run r13).
* The clock slew miss has its cause (section 9) but no fix in the flow;
  the fix needs a rebuild from the trees on. A row for it stands in
  ``signoff/pending`` since this run, added after the run, so the run's own
  verdict is the SIGNOFF FAIL above.
* Worst setup at SS came down from +23.6 ps (run r14) to +11.8 ps, in the
  detector (u_detector.confirm_im[5] to
  u_detector.u_end_test.fivefold_im[18]); it was not analysed further.
* The enable of the lane 3 clock gate reads 311.8 ps of slew at SS
  against the 320 ps limit.
* The designed distribution's trials were not routed, and its netlist was
  not put through sign-off's equivalence checks.
* The crossing and clock reports of the trials are on placement
  estimates only.
