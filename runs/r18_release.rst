.. ============================================================================
.. r18_release.rst -- release run of 1.2 from an empty build folder
.. ============================================================================

=======================================================================
Run r18: release run of 1.2 from an empty build folder
=======================================================================

1. Run
======

Run r18 is ``make final THREADS=12 ECO_THREADS=12`` in a fresh clone of
commit 1315bfe whose build folder began empty, then ``make signoff
THREADS=12 ECO_THREADS=12`` in the same clone at commit 2d6acb4, followed
by ``signoff run signoff/pae.toml --release -j 6 --out
build/signoff-release`` beside ``make handoff THREADS=3``, its two checks,
``make crossing-doc CROSSING_RUN=r18``, ``make phase-doc PHASE_RUN=r18``,
``make layout-png-routed``, ``make clock-levels`` and ``make
hold-buffers``, one make at a time in the clone. The specification's
locked files stood beside the clone for the lock check.

Commit 2d6acb4 changes only ``signoff/pending`` against 1315bfe; no stage
of the flow reads it, and ``make signoff`` redid no stage (it wrote only
the final netlist, which ``make final`` does not). The pending list was
changed after ``make final`` and before ``make signoff`` (section 5),
because sign-off fails a check whose pending row has nothing failing under
it: the clock slew and data slew rows of run r16 were removed once the
routed build showed neither miss, and the clk_core insertion row took run
r18's figures.

The run started at 04:37 (UTC) on 2026-12-23 and reached the final
database at 06:14 (5,823 s, on an otherwise idle machine but for the
short OpenSTA sessions of section 5). ``make signoff`` started at 06:24.

2. Changes against run r16
==========================

Commit 1315bfe changes one thing in the flow against 0b71ae0, the commit
of run r16: the tree stage (``flow/cts.tcl``, and the trial tree stage
``flow/cts_designed.tcl`` with it) also splits every leaf of more than 30
sinks in two, each part on a BUFx12, and moves the kept part's buffer to
the centroid of its sinks. In run r16 both clock slew misses (65.5 and
61.6 ps at TT, limit 60) were leaves of 45 sinks within the 25 um span
bound, on BUFx24 buffers, with 1,657 to 1,825 Ohm of routed path from
the buffer to their far pins; no leaf of 15 to 23 sinks read over 43.3 ps,
while 4 of the 173 leaves of 40 to 45 sinks read over 50 ps.

Commit 63537c3 (the hold ECO repairs data slew on sign-off's extraction),
which run r17 tried on run r16's routed database, is built from an empty
build folder here for the first time.

No file that a stage up to placement reads changed against run r16's
commit (``git diff 0b71ae0 2d6acb4`` touches only the tree stage and the
ECO), so placement repeats run r16's stages; its checksum was not
compared, since run r16's build folder was not kept.

3. Stages
=========

The stages are listed below with their wall time and peak memory
(``build/flow/stage_times.txt``; run r16 in brackets, on a machine that
was shared with trials during its first stages).

=====================  ===============  =========  =====================================
Stage                  Time (s)         Peak (GB)  Result
=====================  ===============  =========  =====================================
Synthesis              220 (409)        0.7
Floorplan to grid      70 (136)         1.4
Global placement       558 (1,331)      1.7        741 port buffers fixed at their
                                                   pins, farthest 1.61 um of wire
Stitch and placement   49 (113)         1.3        16 chains; 16 scan port buffers
                                                   fixed, farthest 1.67 um
Trees (SS)             262 (558)        1.7        249 leaf splits; 1,312 hold buffers
Shift hold (SS)        33 (64)          1.3        24 hold buffers
Shift hold (FF)        36 (84)          1.3        2,337 hold buffers
Hold (FF)              73 (132)         1.5        4,156 hold buffers
Global route           106 (173)        2.4        no overflow; setup WNS 0 at SS on
                                                   estimates
Detailed route         1,855 (3,441)    33.9       0 violations after 5 passes
ECO analysis 1         31 + 4 x         1.7        13 endpoints below 4 ps of hold;
                       82 to 88                    no data pin within 10 ps of 320 ps
ECO round 1, try 1     1,119            35.2       25 delay cells on 13 endpoints;
                                                   stopped on a pin without access
                                                   point
ECO round 1, try 2     1,171            34.6       that pin's nets rerouted as well,
                                                   0 markers
ECO analysis 2         40 + 4 x         1.7        clean
                       83 to 89
Final database, GDS    21 (49)          1.0
=====================  ===============  =========  =====================================

``make final`` took 5,823 s of wall time and 12.6 hours of processor time
(``/usr/bin/time``; peak 35.2 GB). Detailed routing passed through 19,335,
2,304, 1,360, 41 and 0 violations in 28.4 minutes and 4.9 hours of
processor time on 12 threads (run r16: 19,331, 2,327, 1,399, 42, 8, 3, 3
and 0 in 52.4 minutes and 8.9 hours). The first four passes match run r16
within 3%; run r16's three further passes, and about half of its
processor time, are gone. Why the new leaf splits (section 4) cut the
router's work was not analysed. The ECO's first try passed through 674
and 87 violations and stopped in its third pass with DRT-1231 on the SE
pin of ``u_correlator.g_lane[2].u_lane.lo_1[16]``, the pin that also
stopped run r16's first try; the second try rerouted that flop's nets as
well and routed clean through 691, 95, 92 and 0 violations. The ECO took
2,290 s of routing in all. Its route sweeps the whole die (record r15,
section 8).

Analysis 1 on the routed database and sign-off's extraction (ps, worst
slack of each mode and corner) and analysis 2 after the ECO
(``build/flow/reports/7_eco.rpt``; no pin within 10 ps of the 320 ps data
slew limit in either):

======  ======  =================  =================
Mode    Corner  Analysis 1         Analysis 2
                hold / setup       hold / setup
======  ======  =================  =================
func    SS      +1.8 / +16.6       +6.6 / +16.6
func    FF      +2.2 / +345.9      +3.8 / +345.9
shift   SS      -50.4 / +932.2     +18.2 / +932.2
shift   FF      -46.9 / +965.5     +3.8 / +965.5
======  ======  =================  =================

4. Trees
========

The tree stage made 249 leaf splits (run r16: 72), of which the new rule
of more than 30 sinks made most, and upsized 24 branch drivers (run r16:
23). Its worst register clock slew at SS on placement estimates is 33.7
ps (run r16: 39.6 ps). The balance (``4_cts_balance.rpt`` and
``4_cts_corners.rpt``, placement estimates, SS, ps; run r16 in brackets)
is that of the tree-stage trial of commit 1315bfe on run r16's placement:

===========  ===============  ==============  ===============
Clock        Unpadded mean    Stages added    Balanced mean
===========  ===============  ==============  ===============
clk_core     297.7 (296.9)    3 (3)           377.4 (376.9)
clk_half     383.2 (383.3)    0 (0)           386.1 (385.5)
clk_quarter  244.8 (243.3)    5 + 1 (5 + 1)   392.5 (390.9)
===========  ===============  ==============  ===============

On the final database with the ECO's extraction (an OpenSTA session at TT,
``*/CLK`` pins), the register clock pins hang on 513 leaf nets: 69 of 1
to 14 sinks (worst 27.1 ps), 441 of 15 to 23 sinks (worst 29.7 ps) and 3
of 24 to 26 sinks (worst 28.0 ps). No leaf holds more than 26 sinks, and
every leaf buffer but five is a BUFx12.

5. Pending list before sign-off
===============================

Sign-off fails a check whose pending row has nothing failing under it, so
the rows of run r16 had to match this build before ``make signoff`` read
them. After ``make final``, and before any sign-off run, three OpenSTA
sessions on the ECO's last database (``7_eco.odb``, the same database as
``final.odb`` but for 18 port nets that the final stage renames) and the
ECO's last extraction, which repeats sign-off's own, gave:

* clock slew at TT: 29.716 ps worst at ``u_correlator.step_lo[19]``, no
  register clock pin over 60 ps (a scratch script, not in the
  repository, that reads the TT views and reports the slew at every
  ``*/CLK`` pin);
* data slew: no pin within 10 ps of 320 ps in either mode at SS or FF
  (the ECO's analysis 2);
* ``make clock-check`` and ``make clock-levels`` with that extraction in
  place of sign-off's: clk_core insertion 388.5 ps at SS.

Commit 2d6acb4 then removed the clock slew and data slew rows and gave the
clk_core insertion row these figures. Sign-off's own figures, below, agree
with all three: its clock slew reads 29.716 ps at the same pin, and the
clock check inside ``make signoff`` printed the same table to 0.1 ps.

6. Sign-off and own checks
==========================

The sign-off run inside ``make signoff`` (``-j 12 --record``) ended
**SIGNOFF OPEN**: 25 checks pass, and only gatesim, power and ir are open,
on their ``tool:`` rows (frozen, antenna, rebuilt, levels, faults and
record are not applicable). The lock check passed. It is the first build
from an empty build folder since run r13 whose sign-off is open only on
the ``tool:`` rows.

* electrical: 13 of 13. Data slew at SS 284.4 ps worst (``_149031_/B``,
  limit 320 ps; run r16: 331.0 ps).
* clocks: 22 of 22. Clock slew at TT 29.716 ps worst, 0 of 10,391
  register clock pins over 60 ps (run r16: 65.481 ps, 17 pins). Port
  skew at most 36.8 ps (limit 50).
* slack: 36 of 36. Setup +16.6 / +270.3 / +345.9 ps in ``func`` and
  +932.2 / +954.3 / +965.5 ps in ``shift`` at SS / TT / FF; hold +6.6 /
  +12.0 / +3.8 ps in ``func`` and +18.2 / +14.7 / +3.8 ps in ``shift``.
* routing, drc, lvs, equiv, rtl, crossings, structure, constrained,
  exceptions, sdc, placement, grid, macros, size, parasitics, corners,
  design, bench, coverage (97.96% of lines, 96.71% of branches) and
  mutants (90% and 90% in control, the same five survivors) pass.
* gatesim: every run fails from every start on both netlists (24 of 24
  items; "grant 0 could not be offered before its start time minus 8"),
  so power and ir cannot run the workload. The three ``tool:`` rows were
  tried again on this build with the same cause, and their stand-ins
  below pass.
* goals: bench_burst_cycles 2,997 (at most 3,200); 89,743 cells placed
  (7,829 hold buffers and 25 ECO delay cells).

``make signoff`` ran from 06:24 to 07:08 (2,623 s; peak 13.4 GB) with ten
own checks (``build/own_checks.txt``):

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
crossing-report      fail    2 pairs over 50 ps at SS in ``func``: the
                             clk_core reset synchronizer to the lane 3 work
                             banks, +54.1 and +51.0 ps (section 7); FF and
                             ``shift`` pass
clock-check          fail    clk_core insertion 388.5 ps at SS (limit 350) in
                             both modes; every other item passes
power-estimate       pass    43.7 mW at TT (logic 9.2, SRAM estimates 34.5)
ir-drop              pass    VDD 6.92 mV (0.99%), VSS 5.72 mV (0.82%)
===================  ======  =====================================================

The clock check (ps, late arrivals with the 5% derate, extracted
parasitics, ``func``; run r16 in brackets):

===========  ==============================  ==============================
Clock        SS latest / skew                FF latest / skew
===========  ==============================  ==============================
clk_core     388.5 / 66.6 (384.3 / 67.6)     281.2 / 66.5 (277.4 / 66.8)
clk_half     407.1 / 62.6 (401.9 / 61.8)     289.5 / 62.4 (286.0 / 62.2)
clk_quarter  392.9 / 16.6 (392.8 / 22.7)     246.6 / 15.9 (249.1 / 21.5)
===========  ==============================  ==============================

In ``shift`` the merged core trees spread over 66.6 ps at SS and 66.5 ps
at FF. The split leaves made clk_core's and clk_half's latest leaves 4 to
5 ps later than in run r16.

7. The crossing miss: reset synchronizer to the lane 3 work banks
=================================================================

The crossing report (``make crossing-report``, sign-off's extraction)
lists two pairs over the 50 ps target, both in ``func`` at SS:

===========================================  ===========================================  =====  =====
Launch (clk_core)                            Capture (clk_half)                           SS     FF
===========================================  ===========================================  =====  =====
``u_reset_sync.u_core_sync.u_stage2``        ``u_correlator.g_lane[3].u_lane.u_bank_a``   +54.1  +43.9
``u_reset_sync.u_core_sync.u_stage2``        ``u_correlator.g_lane[3].u_lane.u_bank_b``   +51.0  +40.9
===========================================  ===========================================  =====  =====

(capture minus launch clock pin, ps). The other clk_core to clk_half pairs
stay within 43.1 ps, the clk_core to clk_quarter pairs within 41.4 ps.
The synchronizer's flop stands near the reset pins at (83.7, 191.4) um,
on a clk_core leaf that arrives at 342.3 ps at SS, among the earliest
clk_core leaves (321.9 ps); the lane 3 banks' SRAM clocks arrive after
their leaf registers, at about 396 ps. In release 1.1 (run r13) the same
pairs read +7.6 and +5.1 ps; the synchronizer's pairs to the clk_half
registers moved by about 49 ps between the two builds (from -27.8 to
+21.4 ps to ``u_correlator.armed``, for example), with the port buffers at their
pins (run r15) and the leaf splits of runs r16 and r18. The tree stage's
SRAM report showed the pair on placement estimates (the lane 3 banks at
+44.0 and +45.5 ps against the mean of their two launch registers, and
``make crossing-report`` on run r18's tree-stage database gives +50.5 ps),
but the stage can only add delay ahead of an SRAM, which makes such a pair
worse, and the figures of the tree-stage trial of commit 1315bfe on run
r16's placement (in its commit message) give no crossing pair.

The fix is commit b3e49a0 (tree stage): each launch register of an SRAM
that its own clock reaches more than 20 ps later, and whose read data
reaches no other clock, gets up to two delay stages on its own clock pin,
as many as bring lowest the largest arrival difference to all its
partners in other clocks. A first attempt, feeding those SRAMs from one
level up their tree, was tried on run r18's placement and discarded: the
long SRAM wire on the upper net made every register under it later (the
clk_half mean rose from 386.1 to 391.5 ps on estimates). The kept fix,
tried on run r18's placement (tree and hold stages, then ``make
clock-check`` and ``make crossing-report`` on placement estimates), gives
one stage each to the synchronizer (largest difference 48.9 to 27.0 ps
over 309 partners) and to ``u_detector.burst_req`` (42.0 to 34.0 ps over
312 partners). The worst clk_core to clk_half pair goes from +50.5 to
-32.9 ps at SS and from +41.0 to +26.3 ps at FF, with no pair over, and
the clock check in ``func`` at SS is unchanged to 0.1 ps. On run r18's
routed database the synchronizer has 94.8 ps of setup slack at SS and
85.8 ps of hold slack into it, against a stage of about 29 ps. Run r19
builds it from an empty build folder.

8. Hold buffers
===============

The design holds 7,829 hold buffers and 25 ECO delay cells (run r16:
7,121 and 25). ``make hold-buffers`` on the final database (FF, ``func``,
sign-off's extraction) counts them below by the stage that added them and
by the clocks of the worst ``func`` hold path at FF through the pins they
feed. Buffers that ``shift`` alone needed count as untimed in ``func`` or
under the ``func`` pair of their pins.

===============================  ==============  ==============  ==============  ==============
Worst func hold path at FF       Trees, func SS  Shift SS        Shift FF        Hold, func FF
===============================  ==============  ==============  ==============  ==============
clk_core port to clk_core        1,135           -               353             1,253
clk_core to clk_core             76              -               114             1,212
clk_core to clk_core SRAM        3               -               815             8
clk_core to clk_half             -               -               -               37
clk_half to clk_core SRAM        -               -               6               -
clk_half to clk_half             70              -               341             778
clk_half to clk_half SRAM        11              -               6               654
clk_quarter port to clk_quarter  12              2               -               75
clk_quarter to clk_core          -               -               6               129
clk_quarter to clk_half          -               -               50              2
clk_quarter to clk_half SRAM     5               -               297             1
clk_quarter to clk_quarter       -               -               212             7
clk_quarter to clk_quarter SRAM  -               -               50              -
clk_ring port to clk_ring        -               -               50              -
clk_ring to clk_ring             -               -               11              -
untimed in func                  -               22              26              -
Total                            1,312           24              2,337           4,156
===============================  ==============  ==============  ==============  ==============

Against run r16, the hold stage at FF added 520 more buffers (4,156
against 3,636), most on clk_core register pairs (1,212 against 994), the
clk_core port inputs (1,253 against 1,012) and the clk_half SRAM inputs
(654 against 573), and the shift stage at FF 242 more (2,337 against
2,095). The only change ahead of these stages is the leaf split, which
moved the local arrivals; which pairs it made shorter was not analysed.

9. Release steps
================

No release was made from this run: the crossing check fails on two pairs
(section 7), and the release needs every own check but the clk_core
insertion to pass. The release run (``signoff run --release``), the
hand-off, the crossing and phase documents, the layout picture and
``make clock-levels`` on sign-off's extraction were therefore stopped
unrun once ``make signoff`` had ended; ``make hold-buffers`` ran
afterwards in the same clone (section 8), and the per-level figures of the
pending row come from ``make clock-levels`` on the ECO's extraction
(section 5). The committed deliverables stay those of run r13.

10. Burn-down
=============

The misses by class are listed below for the last three builds from an
empty build folder.

=====================  ============  ============  ============  ==========================================
Class                  r15           r16           r18           Cause found and fix made (r18)
=====================  ============  ============  ============  ==========================================
Setup and hold         0             0             0             unchanged
(sign-off)
Data slew at SS        0 (311.8 ps)  3 pins        0 (284.4 ps)  slew ECO of commit 63537c3 built; it had
                                     (331.0 ps)                  no pin to repair in this build
Clock slew at TT       20 pins       17 pins       0 (29.7 ps)   leaves of more than 30 sinks split
                       (65.2 ps)     (65.5 ps)                   (commit 1315bfe)
Port buffer wire       0 (1.67 um)   0 (1.67 um)   0 (1.67 um)   unchanged
(own, 5 um)
Insertion, SS (own)    386.0 ps      384.3 ps      388.5 ps      no change to the tree's structure; the
                                                                 split leaves added about 4 ps
Crossing arrival       0 (43.2 ps)   0 (47.1 ps)   2 pairs       reset synchronizer to the lane 3 banks;
(own), SS                                          (+54.1 ps)    delay on launch registers (commit
                                                                 b3e49a0), tried at the tree stage
Crossing arrival       0 (36.0 ps)   0 (36.5 ps)   0 (43.9 ps)   the same pair; same fix
(own), FF
Routing markers        0             0             0             unchanged
gatesim, power, ir     tool          tool          tool          zero-delay race (tool:), tried again
=====================  ============  ============  ============  ==========================================
