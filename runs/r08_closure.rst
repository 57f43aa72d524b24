.. ============================================================================
.. r08_closure.rst -- second closure run: trees, scan enable, shift hold
.. ============================================================================

=====================================================
Run r08: clock clusters, scan enable tree, hold ECO
=====================================================

1. Run
======

Run r08 rebuilt the design in the checkout of run r07 from placement on.
Synthesis, floorplan, global placement and scan stitching were taken from
run r07, because their content stamps had not changed. The flow is that of
commit ddd5048, with the ECO fix of commit 0de0fbb, on 10 threads (8 for
the ECO's routing). It answers the misses that run r07 left open. The
changes are listed below.

* Scan enable (``flow/place.tcl``): scan_en is built as a tree by bisecting
  the SE pins' positions, with a BUFx4f for every 24 pins and a BUFx8 for
  every 12 buffers (512, 64 and 8 buffers), before repair_design.
* Trees (``flow/cts.tcl``): sink clusters of at most 45 registers within
  30 um (30 within 60 um in run r07), a BUFx16f in SLVT at each SRAM clock
  pin (a BUFx4 in LVT before), and a balance stage start of 29 ps.
* Shift hold: the shift stage repairs the scan_in paths with 50 ps of
  margin that only its session sees, and runs a second time at FF
  (``4_3_shift_hold_fast``).
* The hold ECO (``mk/eco.mk``) is chained between detailed routing and the
  final stage.

2. Trees, tried before the run
==============================

The tree stage was tried on the r08 placement in scratch sessions (one
each, 4 threads) before the run. The balanced mean leaf of each clock and
the clock check's figures are on placement estimates at SS, which read
about 35 ps above the extraction.

=====  =====================================  ===============  =====================  ===========
Trial  Tree settings                          Balanced mean    Latest leaf, core /    clk_core
                                                               half / quarter         skew
=====  =====================================  ===============  =====================  ===========
A      30 sinks, 30 um, BUFx16f SRAM buffers  410.5            428.5 / 433.9 / 422.0  51.1
B      45 sinks, 30 um, BUFx16f SRAM buffers  385.5            407.8 / 409.2 / 401.1  36.9
C      as A without repair_clock_nets         balance did not  not measured           -
                                              settle (509)
D      60 sinks, 35 um                        425.6            443.5 / 473.2 / 423.2  42.3
E      as B, 100 um between buffers           401.1            448.8 / 418.5 / 422.0  87.5
=====  =====================================  ===============  =====================  ===========

B was taken. Clusters of 45 take one H-tree level off the detector's
gated tree (153 clusters in four levels in run r07, about 100 in three).
Clusters of 60 left the clk_half register tree as deep and widened the gap
that balancing has to close. In every trial the SRAMs no longer set the
latest leaf. In run r07 their BUFx4 took 72 to 108 ps at SS on sign-off's
parasitics to drive the 25 fF SRAM clock pin.

3. Stages
=========

The stage times and peaks are listed below (``stage_times.txt``).

=====================  ==========  =========  =====================================
Stage                  Time (s)    Peak (GB)  Result
=====================  ==========  =========  =====================================
Placement              98          1.2        584 scan enable tree buffers
Trees (SS)             206         1.5        1,376 hold buffers, 573 endpoints
Shift hold (SS)        73          1.3        24 hold buffers, 6 endpoints
Shift hold (FF)        88          1.3        1,972 hold buffers, 1,331 endpoints
Hold (FF)              132         1.5        2,781 hold buffers, 2,408 endpoints
Global route           208         2.3        no overflow, WNS 0
Detailed route         4,222       32.7       0 markers after 5 iterations
ECO analysis 1         187         1.7        9 endpoints below 4 ps of hold
ECO round 1            3,268       33.2       11 delay cells, 0 markers
ECO analysis 2         255         1.7        clean
Final and GDS          48          1.0        18 port nets renamed
=====================  ==========  =========  =====================================

Detailed routing ran alone on the machine. Its violation counts by
iteration were 19,652, 2,383, 1,325, 17 and 0, on 499,276 um of wire.
Global routing used 26.4% of M2 and 38.0% of M3. The design holds 87,825
placed cells besides taps, fill and SRAMs (run r07: 89,408), 6,153 of them
hold buffers (run r07: 8,070) and 11 of them ECO delay cells.

4. ECO
======

The ECO's first analysis, on the same extraction as sign-off, found the
misses below (ps).

======  ======  ==========  ===========  ==========
Mode    Corner  Worst hold  Below 0 ps   Below 4 ps
======  ======  ==========  ===========  ==========
func    SS      +17.2       0            0
func    FF      -1.2        1            3
shift   SS      -15.6       4            4
shift   FF      -16.7       5            8
======  ======  ==========  ===========  ==========

None of the shift misses is a scan_in path any more. They are chain links
into the detector's sums and the correlator. Round 1 put 11 BUFx2 delay
cells on the 8 endpoints and rerouted 120 nets, with 0 markers after four
iterations. The router still sweeps the whole die for them (54 minutes on
8 threads, 33.2 GB). The second analysis stopped on a fault of
``flow/eco_timing.tcl``: a delay cell on a scan input is untimed in
``func``, and the difference of its infinite arrivals was not a number.
The script was corrected (commit 0de0fbb), its two ``func`` sessions were
run again by hand with the same database and SPEF, and the stage was
completed by hand with the commands of ``mk/eco.mk`` (the round-1 database
copied as the stage output, the content stamp written first). The first
analysis had no delay cells to time, so the fault did not touch it. The
second analysis reads +17.6 / +4.3 ps of hold in ``func`` and +12.5 / +4.3
ps in ``shift`` at SS / FF, with setup at +13.2 ps at SS.

5. Sign-off
===========

``signoff run --record`` (in ``make signoff``) took 29 minutes and ended
SIGNOFF FAIL only on the pending rows of slack and electrical, whose misses
were gone. A second run with those rows removed (``signoff run --record``
into a folder of its own, on the same database, 52 minutes beside the own
checks) ended::

  SIGNOFF OPEN pae (not signed off): 23 passed; open: gatesim, rtl, power,
  ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The timing figures are listed below (ps, extracted parasitics).

======================  ======  ======  ======
Figure                  SS      TT      FF
======================  ======  ======  ======
Setup, func             +13.2   +303.0  +377.3
Setup, shift            +923.6  +947.2  +960.5
Hold, func              +17.6   +13.8   +4.3
Hold, shift             +12.5   +13.8   +4.3
======================  ======  ======  ======

The slew of every data pin is within 320 ps (worst 307.7 ps at SS, at
the input of a buffer that repair_design added at placement), and the port registers of clk_core sit within
25.9 ps of their mean arrival at SS. One clock pin exceeds the 60 ps slew
limit at TT: u_correlator.g_lane[3].u_lane.u_cmul.k1[11] with 61.53 ps,
on the leaf of the lane 3 multiplier, which the tree trial had already
shown at 68.2 ps at SS on estimates. Routing, LVS, DRC and the tree and
port items pass. The rtl check keeps its one register
(u_ring_node.ring_out_data[63]). gatesim, power and IR stay open for the
reason in ``signoff/pending``, tried again on this run's netlists.

6. Burn-down
============

The classes of miss are counted below over the three runs.

=====================  ======================  =====================  ======================  ==================================
Class                  r06                     r07                    r08                     Cause found and fix made (r08)
=====================  ======================  =====================  ======================  ==================================
Hold, shift            18 / 33 / 51,           9 / 10 / 10,           0                       scan_in margin in the shift stage,
                       -111.6 ps               -47.5 ps                                       shift hold at FF, chained ECO
Hold, func             4 (SS), 1 (FF)          0                      0                       unchanged
Data slew (SE pins)    0                       373 pins, 378.6 ps     0 (307.7 ps worst)      scan_en built as a bounded tree
Clock slew at TT       0 (56.0 ps)             14 pins, 75.0 ps       1 pin, 61.53 ps         30 um clusters; one strong leaf
                                                                                              still needed
RTL comparison         82 registers            1 register             1 register              unchanged (no RTL change)
Insertion, SS func     398.4 / 423.3 /         419.6 / 444.0 /        375.3 / 384.1 /         clusters of 45, fast SRAM
(own)                  447.5 ps                431.9 ps               382.7 ps                buffers; clk_core open
Skew, SS (own)         shift 115.4 ps          clk_half 84.5,         all within 80           as above
                                               shift 84.5 ps          (shift 62.0 ps)
Crossing arrivals      5 pairs, 58.8 ps        48 pairs, 63.0 ps      0 (39.9 ps worst)       as above
(own)
Hold buffers           7,322                   8,070                  6,153                   SRAMs clocked with their leaves
gatesim, power, ir     tool                    tool                   tool                    zero-delay race (tool:)
=====================  ======================  =====================  ======================  ==================================

7. Own checks
=============

The own checks ran on the final database and on sign-off's extracted SPEF.

=====================  =========================================================
Check                  Result
=====================  =========================================================
scan-shift             16 chains (629 to 941 flops, the clk_ring chain 192),
                       0 errors
netlist-sim            48 of 48 runs pass on the final netlist
fourstate-sim          passes on the RTL and the final netlist
phase-sim              passes on the RTL and the final netlist, every run in
                       the same phase
slvt-share             9.00% of logic cells (limit 28%)
crossing-report        passes at SS and FF: 2,764 sync pairs, largest arrival
                       difference 39.9 ps at SS and 33.2 ps at FF
clock-check            SS func: insertion 375.3 / 384.1 / 382.7 ps (clk_core
                       fails 350), skew 42.7 / 53.6 / 21.2 ps; SS shift:
                       merged skew 62.0 ps; FF passes in both modes
                       (insertion 262.3 / 256.9 / 237.8 ps)
power-estimate         43.012 mW at TT (logic 8.512 mW, SRAM estimates
                       34.5 mW), 100% of 309,038 pins active in the workload
ir-drop                VDD 5.04 mV (0.72%), VSS 4.93 mV (0.70%) at TT
                       (0.70 V), fed at the 8 M9 pins of each rail
=====================  =========================================================

The divided clocks now meet their 420 ps and every skew and crossing target
holds. clk_core misses 350 ps by 25.3 ps. Its own tree reaches its mean
leaf at about 355 ps on estimates before balancing, and the divided trees,
whose roots sit about 130 ps after the pin, reach theirs at about 386 ps,
so one balance stage pads clk_core to them. This is the third tree design
of the specification's section 4.4 that misses the clk_core target, so the
item stays open with this figure.

8. Hold buffers
===============

Hold buffers were counted as in run r07 (``scripts/hold_buffers.tcl`` at
FF on sign-off's parasitics), by the clocks of the worst hold path through
the pins they feed.

=========================================  ============  ============
Launch, capture and end                    r07 buffers   r08 buffers
=========================================  ============  ============
clk_core ports to clk_core registers       2,485         2,183
clk_core registers to clk_core registers   1,153         946
clk_half registers to clk_half registers   976           837
SRAM inputs (all clocks)                   2,871         1,573
Registers of two core-derived clocks       313           301
clk_quarter, grant ports and ring          261           263
Untimed in func (scan inputs)              11            50
Total                                      8,070         6,153
=========================================  ============  ============

The SRAM inputs took 1,298 buffers fewer. In run r07 the SRAMs were
clocked up to 108 ps after their leaves by their BUFx4 clock buffers, so
every path into them needed that much more delay for its 50 ps hold time.
The rx port paths fell by 302 buffers. The shift stage at FF added 1,972
buffers. Run r07 had no such stage and missed shift hold at only 10
endpoints, so most of them answer the stage's 15 ps margin. The FF stage
after it added 2,781 (6,068 in run r07).

9. Not done and noticed
=======================

No tree stage was run again for the one clock pin over its slew limit.
``make handoff`` wrote every view from this run's database after sign-off
(models 144 to 207 s a corner on 2 threads), and its checks pass: the LEF
against the DEF, and the Liberty models against flat timing on 2,454 arcs
at SS, TT and FF. No view is committed, because the block is not signed
off. The hand-off model had been corrected on the r07 views (commit
542e0a5), and that investigation
found the result_data output buffers about 3.6 kOhm of wire away from
their pins, which costs about 30 ps per 10 fF of chip load. That was not
changed. The ECO's routing sweeps the whole die even for 120 nets, which
took 54 minutes, and the stage cannot yet route a region alone.
