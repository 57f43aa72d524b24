.. ============================================================================
.. runs.rst -- table of the runs
.. ============================================================================

=============
Run table
=============

Every run that decided something is listed below, with its record. Timing is
the worst setup slack at SS in ``func`` mode with ideal clocks and estimated
placement parasitics. Hold, overflow and DRC are not measured before the
clock tree and routing, so those columns read "not run". Runs r06 to r17
are timed by signoff on extracted parasitics in both modes at SS, TT and
FF; their hold column gives func at SS. Shift misses hold at the scan_in
ports by 111.6 ps in r06 and 47.5 ps (FF) in r07, and meets it in r08
(records r06 to r08), and misses it before the ECO in r09 to r17 and
meets it after the ECO in r10 to r17.

=====  =======  =================  =========================  =========  =======  =========  ========  ==============================
Run    Commit   Stage reached      WNS (ps) core/half/qtr     TNS (ps)   Hold     Overflow   DRC       Area
=====  =======  =================  =========================  =========  =======  =========  ========  ==============================
r01    ae4dc42  synthesis          not run                    not run    not run  not run    not run   110,557 cells, 13,822 um2
r02    6113b33  synthesis          not run                    not run    not run  not run    not run   82,885 cells, 10,395 um2
r03    cc10fbe  placement          -120.9 / +118.0 / +477.7   -6,313.7   not run  not run    not run   82,662 cells, 164 x 246 um
                                                              (before
                                                              repair)
r04    0873ed2  placement          +5.9 / +101.4 / +545.5     0          not run  not run    not run   79,798 cells, 165 x 248 um
r05    cc10fbe  global route       -167 (clk_core only)       not run    +9       0          not run   r03 placement and 9,794 hold
                                                                                                         buffers (+4.2%)
r06    84c0205  GDS, sign-off      +13.1 (all clocks, SS,     0 setup    -6.7     0          21        87,982 cells, 52.0%, 7,322
                                   extracted)                            func     (global)   markers   hold buffers
r07    e099af4  GDS, sign-off      +14.0 (all clocks, SS,     0 setup    +4.7     0          0         89,408 cells, 52%, 8,070
                                   extracted)                            func     (global)   markers   hold buffers
r08    ddd5048  GDS, ECO,          +13.2 (all clocks, SS,     0 setup    +17.6    0          0         87,825 cells, 6,153 hold
       0de0fbb  sign-off           extracted)                            func     (global)   markers   buffers, 11 ECO cells
r09    e57ff99  detailed route;    +19.3 (all clocks, SS,     0 setup    +23.1    0          0         6,380 hold buffers; ECO
       fb3ce57  ECO stopped        extracted, before ECO)                func     (global)   markers   stopped on DRT-1231
r10    a61ca4e  GDS, ECO,          +19.7 (all clocks, SS,     0 setup    +24.3    0          0         88,132 cells, 6,445 hold
                sign-off, release  extracted)                            func     (global)   markers   buffers, 22 ECO cells
r11    e31dc67  GDS, ECO,          +23.8 (all clocks, SS,     0 setup    +29.3    0          0         88,567 cells, 6,838 hold
       8682f33  sign-off, release  extracted)                            func     (global)   markers   buffers, 24 ECO cells
r12    6cb12b2  GDS, ECO,          +22.4 (all clocks, SS,     0 setup    +22.8    0          0         88,373 cells, 6,642 hold
                sign-off, release  extracted)                            func     (global)   markers   buffers, 23 ECO cells
r13    9974488  GDS, ECO,          +22.4 (all clocks, SS,     0 setup    +22.8    0          0         88,373 cells, 6,642 hold
                sign-off, release  extracted)                            func     (global)   markers   buffers, 23 ECO cells
r14    b12102a  GDS, ECO,          +23.6 (all clocks, SS,     0 setup    +27.2    0          0         88,118 cells, 6,394 hold
                sign-off           extracted)                            func     (global)   markers   buffers, 18 ECO cells
r15    73e5ad2  GDS, ECO,          +11.8 (all clocks, SS,     0 setup    +8.3     0          0         88,723 cells, 7,000 hold
                sign-off           extracted)                            func     (global)   markers   buffers, 27 ECO cells
r16    0b71ae0  GDS, ECO,          +10.5 (all clocks, SS,     0 setup    +5.8     0          0         88,864 cells, 7,121 hold
                sign-off           extracted)                            func     (global)   markers   buffers, 25 ECO cells
r17    63537c3  ECO with slew      +10.5 (all clocks, SS,     0 setup    +6.0     not run    0         25 ECO cells and one slew
                repair on r16's    extracted)                            func                markers   buffer; cells not counted
                route, part of
                sign-off
r18    1315bfe  GDS, ECO,          +16.6 (all clocks, SS,     0 setup    +6.6     0          0         89,743 cells, 7,829 hold
                sign-off           extracted)                            func     (global)   markers   buffers, 25 ECO cells
r19    b3e49a0  GDS, ECO,          +20.2 (all clocks, SS,     0 setup    +10.9    0          0         89,720 cells, 7,801 hold
                sign-off, release  extracted)                            func     (global)   markers   buffers, 28 ECO cells
r20    1a838cd  tree stage trials  trials: not run (judged    trials:    +10.8    0          0         trials: B has 7,469 hold
       b4e2c65  on r19's           on clock arrivals);        not run;   func     (global)   markers   buffers and 656 gate copies;
                placement; r19's   r19's route with the       r19's      (r19's   (r19's     (r19's    r19's route: 89,720 cells,
                route, ECO and     ECO fix: +20.2 (all        route: 0   route)   route)     route)    7,801 hold buffers, 28 ECO
                sign-off           clocks, SS, extracted)     setup                                    cells
r21    0e01d88  GDS, ECO,          +14.4 (all clocks, SS,     0 setup    +17.7    0          0         89,973 cells, 7,732 hold
       cc8c489  sign-off, release  extracted)                            func     (global)   markers   buffers, 17 ECO cells
r22    4363158  GDS, ECO,          +16.3 (all clocks, SS,     0 setup    +5.4     0          0         90,590 instances without
       2df9ade  sign-off, release  extracted)                            func     (global)   markers   taps and fillers, 26 ECO
                                                                                                       cells
r23    76b36f7  trees to GDS on    +15.1 (all clocks, SS,     0 setup    +5.5     0          0         90,203 instances without
                r22's placement,   extracted)                            func     (global)   markers   taps and fillers, 175 ECO
                ECO, sign-off,                                                                         cells
                release
r24    e567c23  trees to GDS on    +18.0 (all clocks, SS,     0 setup    +7.9     0          0         89,964 instances without
       2376352  r22's placement,   extracted)                            func     (global)   markers   taps and fillers, 289 ECO
       eb01ff4  ECO, crossing                                                                          delay cells, one ECO clock
                round, sign-off,                                                                       cell
                release
=====  =======  =================  =========================  =========  =======  =========  ========  ==============================

Records: ``r01_first_synthesis.rst`` (cell count and LANES), ``r02_correlator_multipliers.rst``,
``r03_first_placement.rst``, ``r04_detector_pipeline.rst``, ``r05_clock_trees.rst``,
``r06_first_full_pass.rst`` (first run to GDS and sign-off, with the verdict),
``r07_closure.rst`` (clock generation, SRAM gap and port buffers, with the
burn-down of the r06 misses), ``r08_closure.rst`` (clock clusters, scan
enable tree, shift hold and the chained ECO), ``r09_release.rst`` (release
attempt from an empty build folder: clock leaves, RTL reset, and the ECO
that stopped on a pin without access point), ``r10_release.rst`` (release
run of 1.0 from an empty build folder: BUFx24 leaves, sign-off, own
checks, hand-off views and release verdicts), ``r11_closure.rst`` (closure
run from an empty build folder: split leaves, sized branches, SRAM clock
delay stages, clock slew closed, the crossing target met at SS and missed
by 1.0 ps at FF), ``r12_closure.rst`` (the divided roots balanced at SS and
FF, built on the r11 placement: the crossing target met at both corners),
``r13_release.rst`` (release run of 1.1 from an empty build folder: the
same results as r12, sign-off, own checks, hand-off views and release
verdicts, and the clk_core root buffer found 50 um from its pin),
``r14_closure.rst`` (the clk_core root buffer at its pin, built from the
trees on over run r13's placement: clk_core insertion 390.8 ps, crossing
arrivals 37.5 ps worst), ``r15_release.rst`` (release attempt of 1.2 from
an empty build folder with the port buffers at their pins: SIGNOFF FAIL on
the clock slew of three leaves, 65.2 ps (given as one leaf until run r16), clk_core insertion 386.0 ps, and the
trials of a designed clock distribution at the tree stage, not adopted),
``r16_release.rst`` (second release attempt of 1.2 from an empty build
folder with loose leaves split until within 25 um: the lane 3 leaf
cured, SIGNOFF FAIL on the data slew of two clock gate enables, 331.0 ps,
the clock slew of the two other leaves, 65.5 ps, clk_core insertion
384.3 ps; and run r17, the slew ECO on r16's routed database, with
sign-off's electrical and slack checks passing), ``r18_release.rst``
(third release attempt of 1.2 from an empty build folder with every leaf
of more than 30 sinks split: SIGNOFF OPEN with only the ``tool:`` rows,
clock slew 29.7 ps, data slew 284.4 ps; own checks miss the crossing
target on two pairs, +54.1 ps, and clk_core insertion, 388.5 ps; the
crossing fix tried at the tree stage), ``r19_release.rst`` (release run
of 1.2 from an empty build folder: the crossing fix built, SIGNOFF OPEN
with only the ``tool:`` rows, own checks pass but clk_core insertion,
386.6 ps, hand-off views and release verdicts), ``r20_tree_trials.rst``
(clock gate copies at the leaves, the generation cells side by side and a
branch level, tried at the tree stage on run r19's placement: best
clk_core latest leaf 387.4 ps on estimates, not routed; the window bounds;
the ECO's pin access fix run on run r19's routed database),
``r21_release.rst`` (release run of 1.3 from an empty build folder, the
RTL with the six interface mends and the divider module: SIGNOFF OPEN
with only the ``tool:`` rows, both ECO rounds routed in one try, own
checks pass but the clock check, clk_core insertion 396.6 ps and skew
93.4 ps, hand-off views and release verdicts), ``r22_release.rst``
(release run of 1.4 from an empty build folder, the RTL with the core reset
and ring node mends: SIGNOFF OPEN with only the ``tool:`` rows, own checks
miss clk_core insertion, 388.4 ps, the merged skew in ``shift`` at FF,
80.4 ps, and one crossing pair, 50.6 ps; the causes of run r21's clk_core
skew and a tree-stage trial on run r22's placement), ``r23_release.rst``
(release run of 1.5, the clock trees to GDS on run r22's placement with
the leaf balance, SRAM bound and small-leaf splits in the tree stage:
SIGNOFF OPEN with only the ``tool:`` rows; every skew met, clk_core
insertion 385.5 ps; 25 crossing pairs over 50 ps, up to 52.9 ps; tree
stage trials for the crossing pairs), ``r24_release.rst`` (release run of
1.6, the clock trees to GDS on the same placement with the own leaf and
the half stage at the divided roots in the tree stage and a crossing round
after the hold ECO: SIGNOFF OPEN with only the ``tool:`` rows; every
crossing pair within 50 ps, 47.6 ps at most; every skew met, clk_core
insertion 383.8 ps).
``signoff.csv`` holds the figures that ``signoff run --record`` wrote in run r24.
Run r05 is a development run of the clock-tree and global-route stages on a
copy of the r03 placement (before the detector's new pipeline); its trees
reach a mean insertion delay of 579 to 602 ps at SS.

``placed.png`` is generated by ``scripts/layout_png.py`` (``make layout-png``)
from the DEF of ``build/flow/3_place.odb``, and is from run r04.
``routed.png`` is generated by the same script (``make layout-png-routed``)
from the DEF of ``build/flow/6_final.odb``, and is from run r24.
