.. ============================================================================
.. r20_tree_trials.rst -- leaf-level clock gates at the tree stage, and the
.. ECO's pin access
.. ============================================================================

===========================================================================
Run r20: leaf-level clock gates at the tree stage, and the ECO's pin access
===========================================================================

1. Run
======

Run r20 is the third approach to the clk_core insertion target of 350 ps
(specification section 4.4), tried at the tree stage on run r19's
placement, and a fix of the stop on a pin without access point in the
ECO's first detailed route, tried on run r19's routed database. Nothing of
the trials was routed, and no release was made from this run.

* ``make place THREADS=12`` in a fresh clone of commit 2ece0ff with an
  empty build folder, on 2026-12-23 from 15:11 (UTC). ``3_place.odb`` has
  the SHA-256 of runs r18 and r19 (beginning 9ebacfd2), so this is run
  r19's placement.
* ``make route THREADS=12`` in the same clone (the committed tree stage of
  run r19), beside the trials. Its hold stages and routing came out as
  run r19's: the ECO's analysis 1 of the routed database gives run r19's
  figures to 0.1 ps (section 6).
* Three tree-stage trials, ``make tree-trial THREADS=1`` on that
  placement, each in a folder of its own, with the trial switches of
  ``flow/cts.tcl`` (section 3): "off" (no switch), A and B. The "off"
  trial ran the scripts of commit 1a838cd; trials A and B ran earlier
  texts of them that differ only in how a switch that is off or empty is
  read. Each ran the
  tree stage, the three hold stages, ``make clock-levels``,
  ``clock-check``, ``crossing-report`` and ``clock-window`` on the tree
  stage's database, and ``make hold-buffers`` on the hold stage's
  database, all on placement estimates. ``make clock-generation`` and
  ``make clock-gate-pins`` ran on each tree stage's database afterwards.
* ``make eco THREADS=12 ECO_THREADS=12`` on the clone's routed database,
  with ``flow/eco.tcl``, ``flow/eco_seams.tcl`` and ``mk/eco.mk`` of
  commit b4e2c65 (the ECO's pin access fix, section 6) copied into the
  clone, then ``make signoff THREADS=12 ECO_THREADS=12`` on that build.

All figures below are late arrivals with the 5% derate of the constraints,
in picoseconds, on placement estimates at the tree stage unless a row says
otherwise. The tree stage's estimate runs later than the routed tree: in
run r19 the clk_core latest leaf was 397.6 ps at the tree stage and 386.6
ps on the final database with sign-off's extraction (clk_half 422.6 and
407.1 ps).

With no switch set, the tree stage's database and the shift hold stage's
database have the SHA-256 of the clone's own (committed) stages,
2d449b0d and 8cb5d6fa, at one thread against twelve: the switches change
nothing while they are off. The first run of the "off" trial placed each
clock mux's select buffer once instead of twice (it is named in two of the
generation's cell lists, and the committed flow leaves it at its second
place), so its figures differed by about 1 ps; that trial was stopped, the
row restored for the switch off, and the trial run again.

2. The windows
==============

The arithmetic of the issue that opened this approach holds on run r19's
final figures (``make clock-levels`` and the clock check, record r19,
sections 5 and 9): the latest divided leaf in ``shift`` is 387.6 ps, so
with the 80 ps skew of ``shift`` the earliest clk_core leaf must lie at
307.6 ps or later (312.6 ps with 5 ps of margin), and with 350 ps as its
latest the clk_core leaves must lie within 42.4 ps (37.4 ps) of one
another, against 64.5 ps of skew now. A clk_core register whose partner in
another clock arrives at 395 ps must lie at 345 ps or later (350 ps with
the margin). Specification section 4.4 now gives these windows.

``make clock-window`` turns the windows into the lowest clk_core latest
leaf that one common move of the clk_core tree and a delay on single
clk_core sinks can reach, the divided trees kept as built (specification
section 4.4). Its figures for run r19 and the trials are in section 5.

3. The trial design
===================

The switches of ``flow/cts.tcl`` are off unless set in the environment:

``CLOCK_GENERATION_ROW``
  Each mux's bypass legs, select buffer and inverter, the mux, its divider
  flop and the divider's load buffer stand side by side in the row under
  the clk_core pin, each one cell width from the last, instead of half a
  micron apart in list order.

``CLOCK_GATE_COPIES``
  Before the trees are built, the five clock gates (the detector's and the
  four lane gates) are taken out: their registers are moved onto the
  gate's clock net, so each clock is one tree over all its registers.
  After the leaf splits, the gated registers of each leaf are halved
  across their longer side until a part holds at most 20, and each part
  gets a copy of its gate (ICGx5_ASAP7_75t_SL) at its centre, clocked
  from the leaf buffer's input net, with the original gate's enable and
  test enable. A leaf buffer left with no register is removed, the
  original gates are removed, and ``repair_design`` then buffers the
  enable and test-enable nets of the copies as data nets.

``CLOCK_BRANCH_LEVEL``
  After the leaf level is built, every buffered clock net that drives no
  register directly, has eight loads or more and spans more than 60 um has
  its loads halved until each part spans at most 40 um and holds at most
  eight, and each part of two or more gets a BUFx24_ASAP7_75t_SL at its
  centre.

Trial A sets the first two switches and trial B all three. The balance is
the flow's mean balance in both. Not built in either trial: the window
balance (section 5 shows why no balance could reach the target), and
upper clock levels on the wide rule on M6 and M7 (the estimate that would
price the gain was not written). The enable nets of the copies were not
timed as trees in both modes at SS and FF; only their slew was measured
(section 4.4).

4. Trial results
================

4.1 Arrivals by level
---------------------

``make clock-levels`` (``func``, mean / latest at the input pins of each
level; "taps" are the clock gates, one in the flow's clk_core tree and
four in its clk_half tree, 402 and 254 copies in the trials):

=========================  ==============  ==============  ==============  ==============  ==============  ==============
Level                      Off, SS         Off, FF         A, SS           A, FF           B, SS           B, FF
=========================  ==============  ==============  ==============  ==============  ==============  ==============
clk_core root buffer       11.9            6.8             11.9            6.8             11.9            6.8
clk_core taps              198.5           128.0           350.3 / 415.0   235.5 / 311.9   323.2 / 358.0   217.4 / 246.3
clk_core SRAM buffers      349.8 / 354.5   241.8 / 257.6   353.1 / 414.2   240.3 / 311.0   321.8 / 354.0   216.6 / 243.2
clk_core registers         375.5 / 397.6   251.1 / 281.6   384.5 / 460.1   256.4 / 339.1   356.1 / 387.4   237.7 / 264.4
clk_core SRAM clock pins   385.6 / 397.6   264.2 / 284.4   390.3 / 460.5   263.8 / 338.8   356.1 / 383.1   238.6 / 262.0
clk_half root buffer       113.4           65.3            104.8           61.5            104.8           61.5
clk_half taps              258.4 / 268.3   171.5 / 177.4   346.2 / 381.9   242.8 / 277.0   343.5 / 371.9   234.8 / 260.8
clk_half registers         385.2 / 422.6   256.6 / 296.5   376.6 / 423.8   260.0 / 304.1   369.4 / 402.8   250.8 / 279.0
clk_half SRAM clock pins   388.2 / 410.6   262.1 / 284.5   398.7 / 423.7   272.7 / 301.7   375.8 / 402.3   256.9 / 280.3
clk_quarter root buffer    113.8           65.6            105.2           61.9            105.2           61.9
clk_quarter registers      393.2 / 399.5   242.8 / 249.7   393.6 / 399.9   242.7 / 249.6   362.6 / 371.5   226.3 / 232.4
=========================  ==============  ==============  ==============  ==============  ==============  ==============

The balance (``4_cts_balance.rpt``, unpadded means at SS, and the stages
it added at the roots):

=====  ===================  ==================  ===================  ===============================
Trial  clk_core             clk_half            clk_quarter          Root stages added
=====  ===================  ==================  ===================  ===============================
Off    297.7                383.2               244.8                clk_core 3, clk_quarter 5 + 1
A      282.2                378.5               237.4                clk_core 3 + 1, clk_quarter
                                                                     5 + 1
B      279.2                369.7               240.2                clk_core 3, clk_quarter 4
=====  ===================  ==================  ===================  ===============================

4.2 Insertion and skew
----------------------

``make clock-check`` (latest leaf / skew; in ``shift`` the three trees are
one clock and the skew covers all their leaves):

=====  ======================  ======================  ======================  ==============  ==============
Trial  clk_core SS / FF        clk_half SS / FF        clk_quarter SS / FF     shift skew SS   shift skew FF
=====  ======================  ======================  ======================  ==============  ==============
Off    397.6 / 59.4,           422.6 / 61.6,           399.5 / 17.3,           62.4            66.0
       284.4 / 59.8            296.5 / 60.0            249.7 / 14.9
A      460.5 / 102.1,          423.8 / 89.7,           399.9 / 17.3,           137.1           119.7
       339.1 / 108.1           304.1 / 78.5            249.6 / 14.9
B      387.4 / 54.6,           402.8 / 68.7,           371.5 / 16.2,           68.7            60.9
       264.4 / 48.3            280.3 / 55.1            232.4 / 12.7
=====  ======================  ======================  ======================  ==============  ==============

The latest divided leaf in ``shift`` at SS is 404.2 ps (off), 413.1 ps
(A) and 392.1 ps (B).

4.3 Latest leaves and why
-------------------------

From ``make clock-sinks`` (``func``, SS):

* Off: clk_core ends at capture bank 0's SRAM (397.6 ps), whose SRAM
  buffer ``clock_sram_1`` takes the clock at 354.5 ps from a branch buffer
  110 um away, Manhattan (263.3 ps), and at ``u_detector.burst_req`` (397.6 ps), the
  launch register behind the delay stage of record r19, section 2
  (368.5 ps at the stage). clk_half ends at the beat registers
  ``u_correlator.high_beat`` and ``low_beat`` at the south edge (422.6 ps),
  on leaf ``clkbuf_leaf_43_clk_half_regs`` (375.9 ps), whose parent
  (291.4 ps) stands 82 um away, Manhattan.
* A: with the gates lowered, each leaf parent drives its copies' 2.2 fF
  clock pins as well as its leaves, and the parents of the largest leaves
  are overloaded. clk_core ends at capture bank 5's SRAM (460.5 ps;
  SRAM buffer ``clock_sram_6`` at 414.2 ps, 125 ps after its parent
  ``clkbuf_4_9_0_clk_core`` at 288.9 ps, 74 um away, Manhattan), with the ingress
  and detector registers on the same parent at 457 to 460 ps. The clock
  slew at the copies' clock pins reaches 296.3 ps (section 4.4).
* B: the branch level cures the overload. clk_core ends at the detector's
  sums registers (387.4 ps) behind gate copy ``clock_gate_copy_221``
  (357.9 ps), 40.3 ps after its branch buffer ``clock_branch_40``
  (317.6 ps), one of the new level (at most eight loads over at most
  40 um); the copy and its
  leaf wire take another 29.5 ps. clk_half ends at lane 3's multiplier
  registers (402.8 ps) behind copy ``clock_gate_copy_176`` (368.9 ps) on
  branch ``clock_branch_16`` (329.8 ps). clk_quarter ends at the context
  unit's stage registers (371.5 ps).

In every trial the gate copies add one cell with a 2.2 fF clock input at
each gated leaf, 402 on clk_core and 254 on clk_half, where the flow's tree
has five gates high in the trees; the levels above the copies take the
time that the gates' subtrees took before.

4.4 Clock and enable slew at the gates
--------------------------------------

``make clock-gate-pins`` (largest slew, rise or fall, at each gate pin;
mean / largest; the five gates of the flow's tree, the 656 copies in the
trials):

=====  ============  ======================  ======================  ======================
Trial  Mode, corner  CLK                     ENA                     SE
=====  ============  ======================  ======================  ======================
Off    func, SS      21.5 / 33.5             298.2 / 303.9           138.1 / 155.5
Off    func, FF      16.8 / 27.6             141.4 / 150.8           84.0 / 103.8
A      func, SS      115.9 / 296.3           47.1 / 128.7            136.1 / 244.0
A      func, FF      106.8 / 327.5           34.5 / 93.6             122.3 / 241.8
B      func, SS      55.2 / 136.3            47.1 / 128.7            135.1 / 243.9
B      func, FF      48.5 / 142.2            34.5 / 93.6             121.2 / 241.8
=====  ============  ======================  ======================  ======================

The ``shift`` figures equal the ``func`` ones at each corner. The gate
copies' clock pins reach 136.3 ps in trial B against the sign-off clock
slew limit of 60 ps (at TT), so trial B misses the clock slew at the gate
pins by far, although its register clock pins stay at 44.7 ps at SS. That
the FF slew at the copies' clock pins exceeds the SS slew was read and not
explained. The enable nets, buffered by ``repair_design`` (76 buffers on
eight nets in trial B), stay within 128.7 ps, below the flow's 303.9 ps.

4.5 Generation
--------------

``make clock-generation`` (SS, arrival and step at each pin; FF in
brackets):

=============================  ======================  ======================  ===========================
Pin (clk_half)                 Off                     A and B                 Section 4.2 element
=============================  ======================  ======================  ===========================
Generation buffer output       30.2 (17.8)             30.3 (17.8)             BUFx12f, 18.3 ps step
Divider flop QN                87.5, step 57.1         80.1, step 49.6         DFFHQNx1, Liberty 43.5 ps
                               (50.3, 32.4)            (46.9, 28.8)            at 0.72 fF
Mux output                     113.0, step 25.5        104.5, step 24.3        AO22x2
Root buffer input              113.4 (65.3)            104.8 (61.5)            budget 102 ps
=============================  ======================  ======================  ===========================

The divider's pin load is 1.07 fF at SS in all three (the mux leg and its
load buffer); the row takes 7.5 ps off the divider and 8.6 ps off the
clk_half root buffer's input, which is still 2.8 ps over the budget.
clk_quarter's generation moves alike (113.8 to 105.2 ps).

4.6 Crossing pairs
------------------

``make crossing-report`` (``func``, pairs of registers whose arrivals
differ by more than 45 ps, and the worst pair):

=====  ==========  ===============================================  ==========  ========================================
Trial  Over 45 SS  Worst at SS                                      Over 45 FF  Worst at FF
=====  ==========  ===============================================  ==========  ========================================
Off    0           -32.9, ``u_detector.burst_req`` to lane 1        0           +34.8, ``u_correlator.cap_rd_addr[0]``
                   bank b                                                       to capture bank 0
A      405         +120.4, ``u_correlator.cap_rd_addr[0]`` to       305         +110.9, the same pair
                   capture bank 5
B      4           +47.8, ``u_detector.burst_req`` to spectra       0           +44.8, ``u_reset_sync.u_core_sync
                   bank 0                                                       .u_stage2`` to spectra bank 1
=====  ==========  ===============================================  ==========  ========================================

In trial B the tree stage put no SRAM delay stage and no launch register
delay stage, and the four pairs over 45 ps at SS are the two launch
registers that run r19 delays (record r19, section 2), undelayed here,
against the spectra banks 0 and 1; all lie within the 50 ps target.

4.7 Hold buffers
----------------

``make hold-buffers`` on each trial's hold stage database, by the stage
that added them and the clocks of the worst ``func`` hold path at FF
(placement estimates; run r19's final database in record r19, section 8):

================================  =====================  =====================  =====================  =====================
Worst func hold path at FF        Trees, func SS         Shift SS               Shift FF               Hold, func FF
                                  Off / A / B            Off / A / B            Off / A / B            Off / A / B
================================  =====================  =====================  =====================  =====================
clk_core port to clk_core         1,137 / 937 / 938      - / 165 / -            604 / 840 / 727        970 / - / 284
clk_core to clk_core              75 / 200 / 72          - / - / -              119 / 174 / 130        1,210 / 2,712 / 1,730
clk_core to clk_core SRAM         3 / 152 / 22           - / 2 / 6              811 / 1,090 / 906      6 / 12 / 6
clk_core to clk_half              - / - / -              - / - / -              - / - / -              37 / - / 14
clk_half to clk_core              - / - / -              - / - / -              - / 1 / -              - / 1 / -
clk_half to clk_core SRAM         - / 16 / 1             - / - / 1              6 / 59 / 27            - / - / -
clk_half to clk_half              70 / 125 / 52          - / - / -              341 / 454 / 210        778 / 1,635 / 802
clk_half to clk_half SRAM         11 / 27 / 5            - / - / -              - / 79 / 45            654 / 542 / 543
clk_quarter port to clk_quarter   12 / 11 / 2            - / 49 / 11            - / 35 / 32            79 / 3 / 51
clk_quarter to clk_core           - / - / -              - / - / -              6 / 6 / 6              129 / 103 / 101
clk_quarter to clk_half           - / - / -              - / - / -              50 / 1 / 35            2 / - / -
clk_quarter to clk_half SRAM      5 / 28 / 5             - / 1 / -              303 / 369 / 373        1 / - / -
clk_quarter to clk_quarter        - / 7 / -              - / - / -              212 / 215 / 171        7 / 6 / 5
clk_quarter to clk_quarter SRAM   - / - / -              - / - / -              50 / 50 / 50           - / - / -
clk_ring port to clk_ring         - / - / -              - / - / -              50 / 50 / 50           - / - / -
clk_ring to clk_ring              - / - / -              - / - / -              11 / 11 / 11           - / - / -
untimed in func                   - / - / -              22 / 20 / 20           30 / 25 / 25           - / - / -
Total                             1,313 / 1,503 / 1,097  22 / 237 / 38          2,593 / 3,459 / 2,798  3,873 / 5,014 / 3,536
================================  =====================  =====================  =====================  =====================

The "off" trial counts 7,801 buffers, by stage and pair as in run r19's
final database (record r19, section 8). Trial B needs 7,469 (332 fewer),
and 1,949 of them on the clk_core input ports against 2,711: its clk_core
tree is earlier at FF (264.4 against 284.4 ps latest), which the port
inputs' hold paths see. Trial A needs 10,213, most of them on clk_core
and clk_half register pairs in the hold stage, where its skew is largest.

5. Window bounds
================

``make clock-window`` on each trial (SS, placement estimates; the shift
window is 75 ps, the crossing window 45 ps at SS and FF):

=====  ===============  ===============  ============  ===============  ===============================================
Trial  clk_core latest  Divided shift    Window bound  Tree move only   Binding sinks
                        leaves
=====  ===============  ===============  ============  ===============  ===============================================
Off    397.6            342.5 to 404.2   377.7         388.6            capture bank 0's SRAM (crossing), the detector
                                                                        launch register and ingress leaves (tree);
                                                                        tree moved -19.9 ps, 74 sinks delayed
A      460.5            323.4 to 413.1   none          none             no move and delays meet the windows
B      387.4            323.4 to 392.1   357.3         none             the two launch registers that run r19 delays
                                                                        (crossing) and the detector's sums leaf
                                                                        (tree); tree moved -30.1 ps, 1,437 sinks
                                                                        delayed
=====  ===============  ===============  ============  ===============  ===============================================

The bound is what delay stages on single sinks could reach at best, with
every delay taken as continuous. For trial B it is 357.3 ps on the
estimate. The estimate ran 11.0 ps later than the routed clk_core tree in
run r19, which would put a routed trial B near 346 ps if the offset held;
that was not measured, and it would need delays on 1,437 sinks, cures for
the gate copies' clock slew (136.3 ps) and the shift window at the margin.

6. The ECO's pin access
=======================

In runs r16, r18 and r19 the ECO's first detailed route stopped with
DRT-1231 on ``u_correlator.g_lane[2].u_lane.lo_1[16]/SE``, and the retry
that reroutes that flop's nets cost about 18 minutes a build. The flop
(SDFHx1 at 112.644, 135.810 um) is not touched by the ECO. In the routed
database its scan enable net ``scan_enable_tree_1_246_net`` reaches the
pin on M2 in two straight pieces that meet exactly on the line x = 112,860
dbu of the global routing grid (198 x 570 dbu): 112,509 to 112,860 and
112,860 to 112,869 dbu at y = 136,035. The ECO's repair passes cut the die
into tiles on that grid, and a tile that begins on the line takes in the
pin with only the 9 dbu piece and no access point of its own, which is
where the router stops. This reading comes from the wires of the database
and the router's log; the router's source was not read.

The fix (``flow/eco_seams.tcl``, called by ``flow/eco.tcl``): before the
ECO's detailed route, every signal net whose wire holds two collinear
pieces on one layer meeting on a grid line across their direction is
rerouted whole with the ECO's nets. On run r19's routed database (this
run's, SHA-256 beginning 663be341) the scan finds 92 such nets in 20 s,
the scan enable net above among them with the two pieces named; the list
is ``7_eco_round1_seams.txt`` in the ECO's reports. The retry on DRT-1231
stays in ``mk/eco.mk`` as before.

``make eco`` with the fix on that database: analysis 1 found the 16
endpoints of run r19 below 4 ps of hold (func SS -1.5 / +20.2, shift SS
-52.2 / +932.0 ps hold / setup, as in run r19), round 1 put the same 28
delay cells on them, and rerouted 353 nets (the 92 split nets among
them). Its detailed route ran once, with no DRT-1231, through 1,134, 152,
95 and 0 violations, and left 0 markers. Analysis 2 is clean: hold +10.8 /
+4.1 ps in ``func`` and +15.0 / +4.1 ps in ``shift`` at SS / FF (run r19:
+10.9 / +4.1 and +14.9 / +4.1), setup unchanged.

That attempt took 2,215 s of wall time (peak 34.8 GB) against 2,108 s for
run r19's two attempts (1,077 s stopped, 1,031 s clean). It ran at twelve
threads while the three trials' reports used up to four more threads on
the 15 cores, so the two times are not comparable, and a saving in build
time is not shown by this run. What the run shows is that the stop is
gone on the database where it occurred in run r19. The route is the same
database as run r19's (analysis 1 gives its figures).

``make signoff THREADS=12 ECO_THREADS=12`` on that build (final database,
GDS, sign-off run and own checks) ended **SIGNOFF OPEN**: 25 checks pass,
and only gatesim, power and ir are open, on their ``tool:`` rows, as in
run r19. Setup is +20.2 / +276.6 / +349.5 ps in ``func`` at SS / TT / FF,
hold +10.8 / +9.4 / +4.1 ps in ``func`` and +15.0 / +11.7 / +4.1 ps in
``shift``; the clock slew reads 30.164 ps at TT, 89,720 cells are placed,
and the wire length is 502,133 um (run r19: 502,151 um). Of the own checks
scan-shift, netlist-sim, fourstate-sim, phase-sim, slvt-share,
check-port-buffers and crossing-report pass, and clock-check fails on the
clk_core insertion alone (386.6 ps at SS, as in run r19). The power
stand-in gives 43.725 mW at TT (logic 9.225 mW) and the IR drop stand-in
6.77 mV on VDD and 5.74 mV on VSS, as in run r19. ``make signoff`` exited
non-zero, as it does when an own check fails.

7. The release target
=====================

``make release RUN=NAME`` runs the release steps of record r19,
section 7, after ``make signoff``, the phase simulation on the final
netlist included, and judges each step in ``build/release/steps.txt``
(README, "Making a release"). It ran once, in an earlier session, on a
copy of run r19's build folder, where only the release sign-off run failed
(on the ``tool:`` rows); it has not run on a build of its own since.

8. Verdict
==========

No trial reached the 335 ps of estimated clk_core insertion at which a
route was to be tried: the best, trial B, gives 387.4 ps latest (10.2 ps
under the flow's tree on the same placement) and a window bound of
357.3 ps, and misses the clock slew at its gate copies. Nothing was
routed, so the design was not put to a reviewer, and no release 1.3 was
made. The flow's default tree is unchanged (section 1), and the best
figure stays run r19's 386.6 ps routed.

What limits the target, from these trials: the latest divided leaf in
``shift`` sets the earliest clk_core leaf, and the clk_half tree spreads
over 61.6, 89.7 and 68.7 ps in the three trials (62.1 ps routed in run
r19), while the window left for clk_core is 37.4 ps wide. Lowering the gates
takes the gate level out but puts 656 loads of 2.2 fF at the leaves,
whose parents then need a level of their own (trial B) that costs what
the gate level cost.

9. Not done and noticed
=======================

* The window balance and the wide rule on M6 and M7 were not built
  (section 3).
* The gate copies' enable and test-enable nets were buffered but not
  timed as trees; the scan shift, four-state and netlist simulations,
  LVS and ``signoff rtl`` were not run on a netlist with gate copies,
  and the simulation model of ICGx5_ASAP7_75t_SL that they would need is
  not in the testbench.
* The FF clock slew above the SS slew at the gate copies' clock pins
  (section 4.4) was not explained.
* The trials ran at one thread beside a routing run at twelve; their
  stage times are not comparable with other runs and are not given.
