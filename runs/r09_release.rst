.. ============================================================================
.. r09_release.rst -- release attempt for 1.0
.. ============================================================================

=====================================================
Run r09: release attempt from an empty build folder
=====================================================

1. Run
======

Run r09 was to be the release run of 1.0: ``make signoff THREADS=12
ECO_THREADS=12`` in a fresh clone with an empty build folder, then
``signoff run signoff/pae.toml --release`` on the same build. It built
every stage from synthesis to detailed routing with zero markers, and then
stopped twice in the hold ECO, so no final database of r09 has been signed
off, no release was made and no tag was set. The machine ran nothing else
heavy beside it.

The changes since run r08 answer its open items:

* RTL (commit 6e4f46e): the configuration response opcode is reset to 0.
  In runs r07 and r08 it had no reset, every opcode written sets bit 3, and
  synthesis tied that bit to 1, so signoff's rtl check could not prove
  u_ring_node.ring_out_data[63]. Bench, coverage and mutants pass on the
  change (27 of 30 and 18 of 20 mutants caught, as before).
* Trees (commit d26df05): a leaf whose sinks span more than 40 um is split
  across its longer side onto a second buffer of its size, fed from the
  same parent, and a BUFx12 leaf driver whose sinks still see more than
  55 ps at SS on estimates becomes a BUFx16f. In run r08 one lane 3 leaf
  spread 45 sinks over 8 by 74 um; its pins saw 68.2 ps at SS on estimates
  and 61.53 ps at TT at sign-off (limit 60).
* Trees (commit e57ff99): a register that the builder leaves on a branch
  net moves to the nearest leaf fed from that net.

The run history is as follows.

* A first release attempt at commit 96e8022 was stopped by hand at the
  start of detailed routing. Its tree stage had split eight loose leaves, but
  the builder had left u_correlator.corr_h[19] on a clk_half branch net
  spanning about 90 um, with 83.0 ps of slew at its clock pin at SS on
  estimates (and its report named that net as a 105.1 ps leaf). Commit
  e57ff99 moves such registers.
* The release run then started from an empty build folder in a fresh
  clone of e57ff99 and built every stage from synthesis to detailed
  routing. Its hold ECO stopped after 39 minutes of detailed routing with
  DRT-1231 (no access point) on u_correlator.high_beat[380]/SI, a flop far
  from every new delay cell, whose net the round had not touched (the trap
  that the sign-off command's closing notes describe). ``make signoff``
  ended there with exit 2, before sign-off.
* Commit fb3ce57 makes the ECO destroy the wires of every net on such a
  pin's cell and route again (at most three attempts). It changes only
  ``flow/eco.tcl``, so in the same build folder, after ``git pull``, the
  content stamps of synthesis to detailed routing were unchanged and
  ``make signoff THREADS=12 ECO_THREADS=12`` at fb3ce57 redid the hold ECO
  and every later step. The stages before the ECO therefore come from the
  clean build of e57ff99, whose inputs to those stages are the same bytes
  at fb3ce57. No build of fb3ce57 from an empty folder has been run.
* The ECO at fb3ce57 stopped again on the same pin after 39 minutes. The
  retry in the same session then routed the whole die again (19,464
  violations at its first pass, against the handful of an ECO) and ended
  its six iterations with 512 markers, so the stage failed its marker
  check and ``make signoff`` ended with exit 2 at 08:45 (UTC), before
  sign-off. A failed detailed_route leaves the session without usable
  wires.
* Commit f71e6d3 replaces the in-session retry: ``mk/eco.mk`` runs the
  round again in a new session with the stuck pin listed, and
  ``flow/eco.tcl`` reroutes the nets of that pin's cell with the ECO nets.
  Section 5 gives its trial.

2. Trees, tried before the run
==============================

The tree stage was tried in scratch sessions before each commit, on
placement estimates at SS.

==========================  ==============================  =====================  ============================
Trial                       Placement                       Worst leaf slew (SS)   Balanced means, core / half
                                                                                   / quarter (ps)
==========================  ==============================  =====================  ============================
r08 stage (run r08)         r08                             68.2 ps                388.2 / 386.5 / 385.1
Split leaves (d26df05)      r08                             54.6 ps, 10 split      388.4 / 387.0 / 385.1
Split leaves (d26df05)      release attempt at 96e8022      105.1 ps on a branch   395.7 / 393.1 / 383.6
                                                            net, 8 split
Branch registers (e57ff99)  release attempt at 96e8022      50.9 ps, 8 split,      395.7 / 392.4 / 383.6
                                                            1 register moved
==========================  ==============================  =====================  ============================

Before balancing, the clk_core tree reaches its mean leaf at 337.3 ps on
the new placement (355.2 ps in run r08) and clk_half at 392.4 ps (386.5
ps), so balancing pads clk_core by two stages where run r08 took one.

3. Stages
=========

The stage times and peaks of the clean build are listed below
(``stage_times.txt``, 12 threads).

=====================  ==========  =========  =====================================
Stage                  Time (s)    Peak (GB)  Result
=====================  ==========  =========  =====================================
Synthesis              374         0.7        response opcode bit 3 kept as a flop
Power grid             129         1.4
Global placement       1,063       1.6
Placement              90          1.3
Trees (SS)             262         1.6        8 leaves split, 1 register moved,
                                              1,346 hold buffers
Shift hold (SS)        56          1.4        19 hold buffers
Shift hold (FF)        75          1.4        1,455 hold buffers
Hold (FF)              175         1.6        3,560 hold buffers
Global route           226         2.3        no overflow
Detailed route         4,543       33.5       0 markers after 8 iterations
ECO analysis 1         about 250   1.7        15 endpoints below 4 ps of hold
ECO round 1 (e57ff99)  2,327       35.1       stopped: DRT-1231
ECO round 1 (fb3ce57)  6,368       37.1       stopped on DRT-1231, retried in the
                                              session: 512 markers
=====================  ==========  =========  =====================================

The violation counts of detailed routing by iteration were 19,031, 2,160,
1,405, 38, 3, 2, 2 and 0. The design holds 6,380 hold buffers from the
tree and hold stages (run r08: 6,153).

4. Timing of the routed database
================================

The ECO's first analysis times the routed database on the same extraction
as sign-off, one session for each mode and corner (ps):

======  ======  ==========  ===========  ==========  ==========
Mode    Corner  Worst hold  Worst setup  Below 0 ps  Below 4 ps
======  ======  ==========  ===========  ==========  ==========
func    SS      +23.1       +19.3        0           0
func    FF      -2.0        +371.1       2           11
shift   SS      -35.4       +929.5       4           4
shift   FF      -32.2       +964.8       6           15
======  ======  ==========  ===========  ==========  ==========

Setup at SS is 6.1 ps better than in run r08 (+13.2 ps). The hold misses
are what the ECO is for: 15 endpoints below the 4 ps target, which its plan
gave 25 delay cells.

5. Checks on the routed database
================================

With the ECO failed, the routed database was judged without it, to see
whether the two changes for run r08's open items work. In the clone, the
routed database was copied as the ECO's output by hand (a diagnostic step,
not the flow), ``make final`` wrote the final database, GDS and netlist
from it, and ``signoff run signoff/pae.toml --only
rtl,clocks,slack,electrical -j 8`` ran on them (21 minutes, peak 3.0 GB,
verdict SIGNOFF FAIL, as expected without the ECO):

* rtl: 7 of 7 items pass. Every register is proved equal to the RTL, so
  the reset of the response opcode closes the last comparison point of
  runs r07 and r08. The row is removed from ``signoff/pending``.
* electrical: 13 of 13 items pass.
* slack: setup passes at SS, TT and FF in both modes (+19.3 ps at SS in
  ``func``). Hold misses where the ECO's analysis said: 2 endpoints at FF
  in ``func`` (-2.0 ps) and 4 to 6 in ``shift`` (-35.4 ps at SS, from
  scan_in[2] to u_detector.u_sums.g_sample[2].im_high[2]/SI).
* clocks: 20 of 22 items pass; the clock slew at TT fails in both modes on
  35 of 10,391 pins, worst 66.30 ps (limit 60). The pins lie on four full
  leaves of 45 sinks, each on a BUFx12 in SLVT, which were read on the
  final database with the TT SPEF of that run:

  ================================================  ========  ==========  ==========
  Leaf                                              Pins      Worst (ps)  Estimate
                                                    over 60   at TT       at SS (ps)
  ================================================  ========  ==========  ==========
  clknet_leaf_62_u_detector.clk                     12 of 45  66.30       under 45.7
  clknet_leaf_8_clk_core_regs                       7 of 45   64.15       50.4
  clknet_leaf_9_clk_quarter                         10 of 45  63.14       45.8
  clknet_leaf_12 of the lane 0 correlator clock     6 of 45   61.30       46.8
  ================================================  ========  ==========  ==========

  The estimates are those of a scratch session on the 4_cts database with
  the stage's settings (M5 clock wire). On this layout the routed leaves
  read 1.27 to over 1.45 times the SS estimate at TT, where the loose leaf of run
  r08 read 0.9 times (68.2 estimated, 61.53 ps routed). The leaf of
  clknet_leaf_62 lies within 13 by 21 um, and its routed wire carries 9.86
  fF, 1.4 to 1.7 times the wire of the leaves numbered 60, 61 and 63 of
  the same tree. The leaf split did remove the loose leaf of run r08, but
  the guard of 55 ps on estimates is not a bound on routed slew. The row
  in ``signoff/pending`` now carries these figures. The same estimate
  with M3 or M2 clock wire (scratch sessions on the same database) reads
  within 2.1 ps of the M5 one on every full leaf above 45 ps, so the
  routed leaves carry more wire than the estimate rather than wire of
  another layer. (One branch net with two registers, clknet_1_1__leaf_clk_half,
  reads 61.9 ps with M2 wire; it is not among the routed misses.) Not yet tried: a stronger driver or fewer sinks on every full
  leaf.

The other groups (function, equivalence, crossings, layout, decks, power)
were not run on r09.

6. ECO trial of commit f71e6d3
==============================

The rerun of commit f71e6d3 was tried on the routed database of r09 in a
scratch folder, one session, 12 threads: ``flow/eco.tcl`` of that commit
with the analysis tables of the ECO's first analysis and
u_correlator.high_beat[380]/SI listed in the clear file, as the second
attempt of ``mk/eco.mk`` would run it. The make loop itself (the pin read
from the failed log, the new session) was not run; its pattern was run on
the log of the first failure and yields that pin.

The trial placed the same 25 delay cells on the 15 endpoints, rerouted
302 nets (the 297 of the failed rounds and the five nets of the listed
flop) and passed the first optimization pass where both earlier attempts
had stopped. Its violations by pass ended 91, 80, 3, 3 and 0: 0 router
markers, 3,081 s on 12 threads, 35.0 GB. The ECO's analysis of that
database (``make eco-check``, sign-off's extraction, one session for each
mode and corner) reads (ps):

======  ======  ==========  ===========  ==========  ==========
Mode    Corner  Worst hold  Worst setup  Below 0 ps  Below 4 ps
======  ======  ==========  ===========  ==========  ==========
func    SS      +28.3       +19.3        0           0
func    FF      +2.8        +371.5       0           2
shift   SS      +9.2        +929.2       0           0
shift   FF      +2.8        +964.7       0           2
======  ======  ==========  ===========  ==========  ==========

Its status is clean, so the flow would end the stage there. The database
is a trial in a scratch folder: no final database, GDS or sign-off run was
made from it.

7. Burn-down
============

The classes of miss are counted below over the four runs. r09 counts the
routed database before the ECO.

=====================  ==================  ==================  ==================  ==================  ==================================
Class                  r06                 r07                 r08                 r09                 Cause found and fix made (r09)
=====================  ==================  ==================  ==================  ==================  ==================================
Hold after the ECO     func 4 / 1,         func 0, shift       0                   0 in the trial of   ECO stopped on DRT-1231; rerun in
                       shift 51            10                                      f71e6d3 (sect. 6)   a new session (f71e6d3)
Clock slew at TT       0 (56.0 ps)         14 pins, 75.0 ps    1 pin, 61.53 ps     35 pins on 4        leaf split removed the loose leaf;
                                                                                   leaves, 66.30 ps    full leaves route slower than
                                                                                                       estimated (open)
RTL comparison         82 registers        1 register          1 register          0                   response opcode reset (6e4f46e)
Insertion, SS (own)    398.4 ps            419.6 ps            375.3 ps            not measured        balance padded clk_core by two
                                                                                                       stages (395.7 ps estimated mean)
Routing markers        21                  0                   0                   0 before the ECO    unchanged
gatesim, power, ir     tool                tool                tool                not run             zero-delay race (tool:)
=====================  ==================  ==================  ==================  ==================  ==================================

8. Not done and noticed
=======================

* No final database of r09 passed the ECO, so sign-off as a whole, the own
  checks, the hand-off views, the crossing report and the phase result
  were not run on r09. The committed crossing report and phase result stay
  those of run r08, and no hand-off view is committed.
* The clone's build folder (``/var/cache``, not part of the repository)
  keeps the r09 databases for the next attempt; the repository rebuilds
  them with ``make``.
* Every ECO round reroutes the whole die's first passes (39 minutes here
  for 302 nets on 12 threads), so each DRT-1231 stop costs a full round.
* The balance stage pads clk_core in steps of about 29 ps; with clk_half
  reaching its mean at 392.4 ps on estimates, clk_core took two steps
  (395.7 ps), so its insertion is likely above run r08's 375.3 ps. Not
  measured.


