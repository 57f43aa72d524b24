.. ============================================================================
.. r21_release.rst -- release run of 1.3 from an empty build folder
.. ============================================================================

=======================================================================
Run r21: release run of 1.3 from an empty build folder
=======================================================================

1. Run
======

Run r21 is ``make final THREADS=10 ECO_THREADS=10`` in a fresh clone of
commit 0e01d88 whose build folder began empty. The clone was then moved to
commit cc8c489, which changes only the testbench and documents against
0e01d88 (``git diff 0e01d88 cc8c489`` touches no file under ``rtl/``,
``flow/``, ``constraints/``, ``scripts/``, ``mk/``, ``signoff/``,
``model/`` or ``tests/``, nor ``design.json`` or the Makefile), and ``make
signoff THREADS=12 ECO_THREADS=12`` ran there. The content stamps held
every stage, so nothing was built again. ``make release RUN=r21``
followed in the same clone. The specification's locked files stood beside
the clone for the lock check.

The run started at about 04:22 (UTC) on 2026-12-24 and reached the final
database at 07:01. Bench, coverage and mutant runs of the RTL work and a
clean-clone run of the test command shared the machine for most of that
time, so the stage times below are longer than those of run r19 on an
idle machine.

2. Changes against run r19
==========================

The flow, constraints and sign-off configuration are those of run r19
except for the names of the three divider flops, which now sit in
``u_clock_control.u_divider`` (the patterns of ``flow/scan_swap.tcl``,
``flow/cts.tcl`` and ``flow/cts_designed.tcl`` and of
``scripts/netlist_sim.py`` follow them), and the ECO's reroute of nets
split on a global routing grid line (commit b4e2c65), which is built from
an empty folder here for the first time. The RTL changes are those of
release 1.3 (``doc/release-1.3.rst``): grant and result port resets, the
window arming path of the grant port and detector, the ring node's
waiting registers (122 flip-flops on clk_ring) and the divider module.

Synthesis gave 18,965 um2 of cell area (``synth_stat.txt``), and
placement therefore differs from run r19's (``3_place.odb`` SHA-256
beginning d9340d39, against 9ebacfd2).

3. Stages
=========

The stages are listed below with their wall time and peak memory
(``build/flow/stage_times.txt``; run r19 in brackets, on an idle machine
at 12 threads).

=====================  ===============  =========  =====================================
Stage                  Time (s)         Peak (GB)  Result
=====================  ===============  =========  =====================================
Synthesis              239 (226)        0.7
Floorplan to grid      119 (72)         1.4
Global placement       880 (644)        1.6        741 port buffers fixed at their
                                                   pins, farthest 1.61 um of wire
Stitch and placement   79 (47)          1.3        16 chains; 16 scan port buffers
                                                   fixed, farthest 1.67 um
Trees (SS)             441 (284)        1.7        258 leaf splits; no launch register
                                                   delay stage; 1,280 hold buffers
Shift hold (SS)        64 (39)          1.4        27 hold buffers
Shift hold (FF)        72 (41)          1.4        2,484 hold buffers
Hold (FF)              109 (68)         1.6        3,941 hold buffers
Global route           166 (96)         2.3        no overflow; setup -2.8 ps on
                                                   estimates (clk_core)
Detailed route         3,279 (1,806)    32.5       0 violations after 7 passes
ECO analysis 1         42 + 4 x         1.7        func FF hold -0.6 ps, shift -35.1 /
                       103 to 115                  -31.6 ps at SS / FF; 51 and 18 pins
                                                   over the slew target on 2 nets
ECO round 1            1,794 (2,108     34.3       12 delay cells on 9 endpoints, 2
                       in two tries)               slew buffers; 75 split nets
                                                   rerouted; one try, 0 markers
ECO analysis 2         45 + 4 x         1.7        shift hold -4.6 / -4.2 ps at SS / FF
                       101 to 108
ECO round 2            1,872            34.3       5 delay cells on 5 endpoints; 34
                                                   split nets rerouted; one try,
                                                   0 markers
ECO analysis 3         34 + 4 x         1.7        clean
                       81 to 87
Final database, GDS    22 (18)          1.0
=====================  ===============  =========  =====================================

Detailed routing passed through 19,512, 2,166, 1,287, 28, 4, 4 and 0
violations. The ECO's two rounds passed through 986, 111, 83, 1, 1 and 0,
and 370, 73, 61, 1, 1 and 0. Neither stopped on a pin without access
point (DRT-1231), which stopped the first try of the ECO in runs r16, r18
and r19: the nets split on a global routing grid line (75 in round 1, 34
in round 2) were rerouted whole before the ECO's detailed route.

The ECO's analyses on sign-off's extraction (worst slack of each mode and
corner, ps, ``build/flow/reports/7_eco.rpt``):

======  ======  =================  =================  =================
Mode    Corner  Analysis 1         Analysis 2         Analysis 3
                hold / setup       hold / setup       hold / setup
======  ======  =================  =================  =================
func    SS      +17.6 / +14.4      +17.6 / +14.4      +17.7 / +14.3
func    FF      -0.6 / +375.6      0.0 / +376.4       +4.6 / +376.0
shift   SS      -35.1 / +928.4     -4.6 / +928.3      +22.6 / +928.3
shift   FF      -31.6 / +963.4     -4.2 / +963.3      +4.6 / +963.3
======  ======  =================  =================  =================

4. Trees
========

The tree stage split 258 loose leaves (run r19: 249) and put no delay
stage on a launch register's clock pin (run r19: two), since no SRAM's
launch registers met the 20 ps condition on this placement. The balance
(``4_cts_balance.rpt``, placement estimates, SS, ps; run r19 in
brackets):

===========  ===============  ==============  ===============
Clock        Unpadded mean    Stages added    Balanced mean
===========  ===============  ==============  ===============
clk_core     316.5 (297.7)    2 (3)           371.0 (377.5)
clk_half     374.1 (383.2)    0 (0)           383.0 (386.1)
clk_quarter  245.0 (244.8)    4 + 1 (5 + 1)   374.7 (392.5)
===========  ===============  ==============  ===============

5. Sign-off and own checks
==========================

The pending list of commit cc8c489 holds the three ``tool:`` rows and the
project's own clock-tree row with run r19's figures; the row was rewritten
with this run's figures after the run. The sign-off run inside ``make
signoff`` (``-j 12 --record``) ended **SIGNOFF OPEN**: 25 checks pass,
and only gatesim, power and ir are open, on their ``tool:`` rows (frozen,
antenna, rebuilt, levels, faults and record are not applicable). The lock
check passed.

* slack: 36 of 36. Setup +14.4 / +291.4 / +376.0 ps in ``func`` and
  +928.3 / +951.7 / +963.3 ps in ``shift`` at SS / TT / FF; hold +17.7 /
  +13.8 / +4.6 ps in ``func`` and +22.6 / +13.8 / +4.6 ps in ``shift``.
  The worst setup path at SS runs inside the detector's threshold unit
  (``u_detector.u_threshold.smaller[1]`` to ``magnitude[16]``).
* clocks: 22 of 22. Clock slew at TT 35.263 ps worst, 0 of 10,513
  register clock pins over 60 ps. Port skew at most 35.6 ps (limit 50).
* electrical: 13 of 13. Data slew at SS 293.4 ps worst (limit 320 ps).
* routing, drc, lvs, equiv, rtl, crossings, structure, constrained,
  exceptions, sdc, placement, grid, macros, size, parasitics, corners,
  design, bench, coverage (98.17% of lines, 97.12% of branches) and
  mutants (27 of 30 caught, 1 proved equivalent; 17 of 20 in control, 1
  proved equivalent) pass.
* gatesim: every run fails from every start on both netlists (0 of 24
  items pass, for the reason of the ``tool:`` row), so power and ir
  cannot run the workload. The three ``tool:`` rows were tried again on
  this build with the same cause, and their stand-ins below pass.
* goals: bench_burst_cycles 2,997 (at most 3,200), die 40,956 um2; 89,973
  cells placed, 82,749 after synthesis, 10,513 registers.

``make signoff`` took 3,200 s and exited non-zero, as it does when an own
check fails:

===================  ======  =====================================================
Check                Result  Figures
===================  ======  =====================================================
scan-shift           pass    16 chains, 0 errors
netlist-sim          pass    48 of 48 runs on the final netlist
fourstate-sim        pass    netlist start-up from X
phase-sim            pass    every run in the same phase, RTL and netlist
slvt-share           pass    8.68% of logic cells (limit 28%)
check-port-buffers   pass    757 buffers; worst wire west 1.31, north 1.49,
                             east 1.33, south 1.67 um (limit 5 um)
crossing-report      pass    0 pairs over 50 ps at SS and FF in both modes
                             (worst clk_core to clk_half +49.4 ps at SS)
clock-check          fail    clk_core insertion 396.6 ps at SS (limit 350) and
                             clk_core skew 93.4 ps at SS (limit 80), in both
                             modes; every other item passes
power-estimate       pass    43.693 mW at TT (SRAM estimates 34.5 mW)
ir-drop              pass    VDD 5.78 mV (0.83%), VSS 5.94 mV (0.85%)
===================  ======  =====================================================

The clock check (ps, late arrivals with the 5% derate, extracted
parasitics, ``func``; run r19 in brackets):

===========  ==============================  ==============================
Clock        SS latest / skew                FF latest / skew
===========  ==============================  ==============================
clk_core     396.6 / 93.4 (386.6 / 64.5)     259.5 / 58.2 (278.9 / 63.8)
clk_half     398.6 / 64.1 (407.1 / 62.1)     278.5 / 59.3 (290.0 / 62.2)
clk_quarter  374.7 / 20.5 (396.2 / 19.0)     236.1 / 21.3 (249.5 / 18.4)
===========  ==============================  ==============================

The clk_core skew at SS is new against run r19: its leaves run from
303.2 to 396.6 ps. Which leaf is late and why was not analysed in this
run. The crossing pairs hold because the divided clocks' leaves lie
between those bounds (clk_half mean +21.4 ps and clk_quarter mean +23.0 ps
against clk_core's).

6. Crossing arrivals
====================

The crossing report on sign-off's extraction (``make crossing-report``,
``doc/crossing_report.rst`` as ``make crossing-doc CROSSING_RUN=r21``
wrote it) holds 2,979 rows. No sync pair is over 50 ps at SS or FF in either
mode. The largest difference is +49.4 ps at SS (+47.3 ps at FF), from
``u_detector.burst_req`` to the lane 1 work bank B in the clk_half tree,
the kind of launch register that the tree stage's delay stages treat; on
this placement the stage found no SRAM whose launch registers met its
20 ps condition, so none was added, and the margin is 0.6 ps.

7. Release and hand-off steps
=============================

``make release RUN=r21`` ran in the clone after ``make signoff`` and took
2,291 s. Its summary (``build/release/steps.txt``, commands shortened):

=====================  ====  ========  ==========================================================
Step                   Exit  Time (s)  Result
=====================  ====  ========  ==========================================================
release-signoff        1     1,982     SIGNOFF FAIL: 26 passed; failed: gatesim, power, ir
handoff                0     420       13 views in the manifest
handoff-check-lef      0     1         LEF PASS
handoff-check-liberty  0     774       LIBERTY PASS, 2,454 arcs at SS, TT and FF
crossing-doc           0     323       CROSSING PASS, 2,979 pairs listed
phase-doc              0     176       PHASE PASS on the RTL and the netlist
layout-png-routed      0     21        wrote ``runs/routed.png``
clock-levels           0     131       latest register at SS: clk_core 365.0, clk_half 395.5,
                                       clk_quarter 374.7 ps; at FF: 252.7, 278.5, 236.1 ps
hold-buffers           0     444       7,732 hold buffers feeding 5,280 pins
=====================  ====  ========  ==========================================================

The target exited non-zero on the release sign-off run alone, as for
release 1.2. The crossing report, phase result, hand-off views (LEF
unchanged, Liberty models, manifest), the picture and ``runs/signoff.csv``
were committed from this run. The clock levels read registers only; the
clock check's 396.6 ps latest clk_core leaf is an SRAM clock pin with the
5% derate.

8. Not checked
==============

The skew miss of clk_core (93.4 ps at SS) was not traced to its leaves in
this run. The gate-level, power and IR checks of the sign-off command
could not run for the reason of their ``tool:`` rows. No timing margin
study was made of the 0.6 ps left on the worst crossing pair.
