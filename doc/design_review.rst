.. ============================================================================
.. design_review.rst -- review findings on the plan of pae
.. ============================================================================

==========================================
Sichuan-PAE design review
==========================================

1. Review
=========

The plan was reviewed twice before design work, from the requirements and the
plan alone. Each finding is a concrete case, worked step by step through the
plan, that fails. Every fix is now part of the design specification or the
interface specification, and each finding is covered by a bench run, the
model's self-checks (``python3 -m pytest model``) or a flow run recorded under
``runs/``. Bench runs are named by their ``+test=`` argument.

Severity is high where the block would give a wrong or missing result, hang
or miss a sign-off target, medium where it would miss a project rule without
a wrong result, and low where the plan was unclear or its figure was wrong.
Later changes to the architecture are reviewed in the same way and added
here.

2. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 256-symbol window of a signal that repeats every 64 symbols is
       circularly periodic, so the summed energy has four equal peaks 64 lags
       apart. The strictly-greater rule keeps whichever noise favours, and
       about three bursts in four report a timing 64, 128 or 192 symbols off
       with status found.
     - High
     - The last repeat of the preamble is sign-inverted. The detector marks
       the plateau end where the correlation turns over, the window is placed
       from that mark to hold the last 256 symbols of the preamble, and the
       templates hold the same symbols, so the correlation has one peak.
     - ``+test=peaks``, model self-checks
   * - R2
     - With a page choice in the context and a swap at the next window, the
       ring can rewrite a page while the product step of an earlier burst
       still reads it. The products then mix old and new templates and the
       2x2 estimate is wrong.
     - High
     - One active-page register (CONTROL bit 0) serves all ONUs. A burst
       takes the page when the correlator accepts it and holds it until its
       result is sent. A ring write to a held page waits, and ring writes
       yield to lane reads of the single-port template SRAM.
     - ``+test=pages``
   * - R3
     - With one grant in the correlator and two queued, a reset of clk_quarter
       alone clears the queue. The first grant gets its result and the other
       two get none, and each later result is paired with the wrong payload.
     - High
     - Each accepted grant is recorded in the grant queue and in the
       outstanding-result queue of the result port, and leaves both only when
       its result is sent. After a reset of either domain alone the surviving
       record closes each outstanding grant as aborted, in grant order.
     - ``+test=reset_quarter``, ``+test=reset_half``
   * - R4
     - With a toggle handshake at request = acknowledge = 1, a reset of
       clk_ring alone returns the request to 0 and the receiver executes a
       stale request. A reset of clk_quarter alone returns the acknowledge to
       0, and the next request is answered at once but never executed. Flits
       dropped during a ring reset also leave the master waiting.
     - High
     - The crossing is a four-phase level handshake, idle on both sides out
       of reset, and each side is held idle while the other side's reset is
       asserted. Requests are idempotent, 64-bit words are written whole from
       a staging register, and the master recovers lost flits by time-out
       and retry.
     - ``+test=reset_ring``, ``+test=reset_quarter``, ``+test=ring``
   * - R5
     - If the divider load waited on resets synchronized by the divided
       clocks, an unknown divider would never clock those synchronizers and
       the four-state simulation would stay unknown. A sync pulse just after
       a reset edge would also be taken or missed by synchronizer latency,
       which shifts the time base by one or two clk_quarter cycles.
     - High
     - The dividers and the time base form a clock-control unit on clk_core,
       reset only while all three core-derived reset pins are asserted, each
       synchronized on clk_core. sync_in keeps four clk_core cycles from
       their edges. A reset of one domain alone leaves the dividers and the
       time base running.
     - Four-state simulation, phase simulation, ``+test=sync``
   * - R6
     - A divided leaf arrives about 130 ps plus its tree after the clock pin,
       so meeting 50 ps at the crossings pads clk_core to 330 to 350 ps while
       the dividers are clocked near the root. The sync register, the phase
       count and the phase check then form clk_core pairs far beyond the
       80 ps skew. In ``shift`` the bypass also removes the divider's 70 ps.
     - High
     - The dividers are clock-generation logic at the root, left out of the
       skew figure with a written reason and fed only from leaf registers
       with over 500 ps of setup slack. A leaf-clocked phase count serves the
       logic. Each divided tree gets at most 270 ps from its mux and is aimed
       0 to 40 ps after clk_core in ``func``, which keeps ``shift`` within
       80 ps.
     - Crossing report at SS and FF, insertion and skew script in both
       modes, clock tree run in ``runs/``
   * - R7
     - The unit estimates were synthesized cells, but the 50,000 target
       counts placed cells, to which hold, tree and repair buffers add 6,000
       to 8,000. Sizing to the cell target alone would pick 3 lanes, whose
       cycle count exceeds the 3,200 bound, and at the minimum burst spacing
       an overrun accumulates.
     - Medium
     - The cell estimate carries a row of buffers. LANES is chosen only
       among values whose burst cycles stay 5% under 3,200, then nearest
       50,000 placed cells. In this schedule 3 lanes need about 4,600 cycles
       and 5 lanes gain nothing. LANES is therefore 4 (design
       specification, section 9). The first placement has 82,662 cells,
       which stays open.
     - ``+test=workload`` (``FIGURE burst_cycles``), first synthesis and
       placement runs in ``runs/``
   * - L1
     - A grant whose window has already closed when it reaches the head of
       the queue would arm the detector for a window that never comes.
     - Low
     - The grant is closed as not found without arming the detector. Window
       times are compared modulo 2^32.
     - ``+test=outcomes``
   * - L2
     - Result and grant budgets taken against clk_core would not match the
       clocks of the equalizer and the MAC.
     - Low
     - The result and grant ports are constrained against clk_half and
       clk_quarter, whose phase the sync pulse shares with the chip's
       dividers.
     - ``func`` constraints, sign-off sdc check
   * - L3
     - The delay line and sums of the detector keep the last plateau while
       its clock is gated, and the next window could confirm on stale sums.
     - Low
     - They are cleared at each window opening.
     - ``+test=workload``, model self-checks
   * - L4
     - A reset of clk_core alone during a window load lets capture writes
       overwrite the window before it is read.
     - Low
     - The burst is closed as aborted.
     - ``+test=reset_core``
   * - L5
     - A timing field counted from window opening overflows, since a 16-bit
       grant_length spans up to 4.2 million symbols.
     - Low
     - The timing is the absolute symbol count modulo 2^20.
     - ``+test=outcomes``
   * - L6
     - The 64-symbol delay resolves the frequency offset only within two
       bins (125 MHz), and the plan did not say what happens beyond.
     - Low
     - The interface specification states the usable range of 100 MHz each
       way and the behaviour outside it.
     - ``+test=sweep``, model self-checks
   * - L7
     - The capture read budget was given as 700 ps, but the clk_half
       uncertainty, crossing arrivals, OCV and setup leave about 585 ps.
     - Low
     - The budget is restated in the design specification, section 8, and
       the capture read registers are placed at the capture SRAM pins.
     - Sign-off timing of the routed layout, recorded in ``runs/``
   * - L8
     - Sign-off holds the 385 rx port registers within 50 ps of their mean
       arrival, which is tighter than the 80 ps skew.
     - Low
     - The rx registers are placed in one strip beside their pins and
       balanced as a group.
     - Sign-off clocks check
   * - L9
     - Hold at the SRAM inputs needs about 90 ps at FF (about three HB4
       cells), and a macro placed against others has no room for them.
     - Low
     - Each pin edge keeps room for three hold cells on each input and has
       no placement halo.
     - Hold at FF after the clock tree, recorded in ``runs/``

3. Second review
================

The findings of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A frequency residual of half a bin makes a second, equal correlation
       peak 64 symbols away. For the window (S, S, S, -S) with a residual of
       r bins the amplitude ratio of the two peaks is tan(pi r / 2), which
       is 1 at r = 1/2, and the strongest-path rule can pick either. A whole-bin
       template offset leaves residuals up to half a bin.
     - High
     - The samples are rotated by the full coarse frequency estimate during
       the window load, and the templates are not offset, so no residual of
       half a bin remains.
     - ``+test=sweep`` (offsets around every half bin), model self-checks
   * - S2
     - A confirm with no plateau end (a steady 64-periodic signal, or
       rx_valid stopping after the confirm) leaves the engine waiting for
       ever, with the capture buffer frozen and all later grants stalled.
     - High
     - END_TIMEOUT counts clk_core cycles from the confirm. When it expires
       the burst ends as rejected, and the detector and the capture buffer
       are released. The correlator holds no page yet.
     - ``+test=outcomes``
   * - S3
     - A symbol count cleared or stopped by a clk_core reset offsets all
       later timing fields from the equalizer's count by the beats missed.
     - High
     - The symbol count is kept in the clock-control unit, cleared only with
       the time base, and counts every rx_valid beat, including those dropped
       while rst_core_n is asserted.
     - ``+test=sync``
   * - S4
     - A clk_half reset right after a result is sent can clear the
       result-sent handshake before clk_quarter sees it. The grant queue then
       still holds the grant and closes it with a second, aborted result.
     - High
     - The clk_half reset takes effect only at clk_half edges shared with
       clk_quarter, so the result-sent signal is always captured.
     - ``+test=reset_half``, with the reset at both clk_half phases
   * - S5
     - Retrying the second flit of a context word after a clk_quarter reset
       would join it to a cleared first half and store a corrupt word.
     - High
     - The staging register holds its word address and a valid bit that the
       reset clears. A lone second flit writes nothing and returns an error,
       and the master then sends both flits again.
     - ``+test=reset_quarter``

4. Review of the clock generation
=================================

The clock generation was redesigned after run r06 (divider flip-flops out of
scan with QN as the clock, matched bypass legs, strong root buffers, a
latency budget per clock). The new design was reviewed once, from the
requirements and the two specifications alone, before it was built. The
findings are listed below. A figure named after a run is measured in that
run's record.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Leaves 30 ps either side of their clock's mean, with divided means
       allowed 10 ps before to 20 ps after clk_core, put a clk_core launch
       leaf and a clk_half capture leaf 80 ps apart, and two leaves of
       equal means 60 ps apart. The 50 ps crossing target does not follow
       from the budget.
     - High
     - The divided means are aimed at the clk_core mean within 10 ps. The
       specification no longer claims that the budget alone meets the
       crossing target. It rests on the sink clustering and is measured
       pair by pair.
     - Crossing report at SS and FF (runs r07 and r12 to r14)
   * - C2
     - With the 5% late derate that the clock check applies, a clk_core
       latest leaf of 350 ps before derating reads 367.5 ps, over the
       350 ps limit.
     - High
     - The budget states that insertion is measured with the derate and
       aims the clk_core mean at 300 ps at SS (347 ps latest, derated).
     - Clock check at SS and FF in both modes (runs r07 and r12 to r14)
   * - C3
     - In ``shift`` the three trees form one clock, so the 80 ps skew covers
       the leaves of all three, and the mux arcs from A1 and B1 differ by
       about 3 ps. Means that drift apart in ``func`` break ``shift``.
     - Medium
     - The means are held within 10 ps, and the budget of ``shift`` is
       stated (60 ps of leaves, 10 ps of means, about 10 ps of leg
       mismatch).
     - Clock check in ``shift`` at SS and FF over all core-derived leaves
       (runs r07 and r12 to r14)
   * - C4
     - rst_quarter_n asserted at cycle 0 and a loading sync pulse at cycle
       5, which the four-cycle keep-out allows, reload a running divider
       while the clk_quarter logic has not yet entered reset (9 to 16
       cycles). The short clk_quarter cycle is untimed and can corrupt a
       context SRAM write.
     - Medium
     - The chip keeps the loading pulse at least 16 clk_core cycles after
       the last reset assertion (specification section 4.3). The RTL is
       unchanged.
     - Divider load simulation, ``make sync-load-sim`` (loading pulse 16
       to 19 cycles after the last reset assertion), and its failing
       case ``make sync-load-sim-fails`` (5 cycles after rst_quarter_n),
       both in CI
   * - C5
     - Section 6 made the dividers scan flip-flops while section 4.2 keeps
       them out of the chains. After a scan test the phase count and the
       dividers can disagree, and a test_mode change under a running clock
       passes a runt pulse through the bypass mux.
     - Medium
     - Section 6 now leaves the dividers out. test_mode changes only with
       clk_core stopped, followed by a full reset and a sync pulse
       (specification section 4.3).
     - Four-state simulation (a full reset and a pulse bring every control
       output from an unknown state to a known one). No bench run moves
       test_mode.

Run r07 first measured C1 to C3 and missed all three at SS. The crossing
report found 48 of 2,764 pairs over 50 ps (worst 63.0 ps), the clock check
read 419.6 ps of clk_core insertion, and the merged trees of ``shift``
spread over 84.5 ps, with the bypass legs about 18 ps ahead of the dividers
once wired. At FF all three passed. Since run r12 the crossing target is
met at SS and FF in both modes, and the ``shift`` skew at SS and FF. The
figures of runs r12 to r14 are listed below (extracted parasitics, 5% late
derate, ps).

==============================================  =========  =============  =============  =============
Figure                                          Target     r12            r13            r14
==============================================  =========  =============  =============  =============
Worst crossing arrival, SS / FF (C1)            50         44.2 / 38.5    44.2 / 38.5    37.5 / 33.4
Crossing pairs over 50 ps, both modes           none       0              0              0
Merged skew in ``shift``, SS / FF (C3)          80         68.0 / 61.3    68.0 / 61.3    69.9 / 57.0
clk_half / clk_quarter mean after clk_core, SS  within 10  +8.2 / +30.3   +8.2 / +30.3   +4.9 / +23.4
clk_core mean / latest leaf, SS (C2)            300 / 350  361.6 / 396.9  361.6 / 396.9  359.8 / 390.8
==============================================  =========  =============  =============  =============

C1 is closed as its fix intended, by measurement pair by pair. The
clk_quarter mean is still 23.4 ps after clk_core at SS in run r14 (30.3 ps
in runs r12 and r13), outside the 10 ps aim, and the crossing target holds
regardless. C3 is closed on the same runs, since the merged trees stay
within 80 ps with that gap between the means.

C2 was a fault of accounting, and its fix is in place. The specification's
budget counts insertion with the 5% late derate, as the clock check
measures it, and every figure above carries that derate. The clk_core limit
itself is still missed at SS in both modes: the latest leaf reads 390.8 ps
in run r14 and 396.9 ps in run r13, against 350 ps, and the mean stands near
360 ps instead of the 300 ps that the budget aims at. The derate does not
cause the miss, because run r14's latest leaf would still read about 372 ps
without it (390.8 / 1.05). The cause is the balance, which pads the clk_core
root with delay stages so that its leaves arrive with those of the divided
trees, whose roots sit about 120 ps after the pin. This is a separate open
item, kept with its figures under clock-tree in ``signoff/pending``. At FF
the clock check passes (270.5 ps in run r14).

C4 is covered by the divider load simulation on the RTL. After the domains
have run, the three core-derived resets are asserted again and one loading
pulse follows the last of them, off the running grid by one to three
cycles so that the load moves the running dividers. The design check of the
testbench requires every divided cycle shorter than nominal to begin and
end with its domain's logic held in reset and the context SRAM disabled. In
all 16 runs (rst_quarter_n last with the pulse 16 to 19 cycles after it, and
rst_core_n or rst_half_n last with the pulse 16 cycles after it) the check
passes, and every run that moves the dividers by two or three cycles cuts
one clk_quarter cycle to 2 or 3 clk_core cycles while the logic is held.
With the pulse 5 cycles after rst_quarter_n the clk_quarter logic has not
yet entered reset, and the check fires ('clk_quarter cycle of 2 clk_core
cycles began with its logic out of reset'). The testbench also asserts the
16-cycle rule on its own pins, which checks the stimulus only. The runs send
no traffic, so the context SRAM is idle in all of them, and no netlist is
simulated.

The lesser points were taken into the specification: one figure for the
divider delay (45 ps at SS), the 36 ps of OCV kept as the larger of the two
estimates, and the divider clock pins left out of the clk_core balance. A
missing sync pulse is still not detected (the time base then keeps its old
offset), and no scan pattern reaches the dividers or the ``func`` input of
each mux. Both stay open.

5. Review of the designed clock distribution
============================================

A designed top level for the three core clocks (root buffer, trunk,
fanout-4 tree by median bisection of each clock's sinks, region buffers,
tap drivers with copies of the clock gates, leaves driven from the taps)
was built as a trial of the tree stage (``flow/cts_designed.tcl``, ``make
clock-trial``) and reviewed once against the clock requirements of the
specification before any route. The review read the code of the trial and
the reports of trial t5 on the placement of runs r13 and r14 (estimates at
SS and FF, run record r15, section 6). It stopped at five serious faults,
which are listed below. The flow kept the tree stage of the tree builder,
so none of these reaches the built design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The balance pads each tap only up to a floor 70 ps below the latest
       leaf of the three clocks, so clk_half, the latest clock, gets no
       stage and sits 29.2 ps after clk_core at SS and 18.5 ps at FF.
       410 of 2,925 crossing pairs are over 50 ps at SS (worst 71.0 ps)
       and 87 at FF. The two-corner step only pads the divided roots.
     - High
     - Aim every tap of the three clocks at one common mean, within 10 ps,
       as section 4.4 asks, and judge the pair window rather than the
       skew window.
     - Crossing report of ``make clock-trial`` at SS and FF. Not closed:
       the trial is not adopted.
   * - D2
     - The SRAM clock buffers hang one level above the taps and lie
       outside the balance. The context SRAM arrives at 231.3 ps against
       319.8 to 347.2 ps for its clk_quarter registers (skew 115.9 ps, and
       162.1 ps merged in ``shift``), and the capture SRAMs 42.9 to 61.4
       ps before their readers, which gives 408 of the 410 crossing
       misses.
     - High
     - Count each SRAM buffer as a tap of its clock in the balance.
     - Clock check of ``make clock-trial``. Trial t6 counts the SRAM
       buffers as taps: clk_quarter skew 22.4 ps and merged ``shift`` skew
       71.1 ps at SS (77.2 ps at FF), with 8 crossing pairs still over at
       SS. Closed for the trial only.
   * - D3
     - clk_half gets the construction of clk_core (trunk, two node levels,
       region, tap, leaf) behind a root that sits 102 ps later. Its root
       to mean leaf is 251 ps at SS against the 180 ps of the budget, so
       aligned means put the clk_core latest leaf over 350 ps (354.4 ps at
       SS on estimates with the 70 ps floor, which already breaks D1).
     - High
     - Make the clk_half top level about 70 ps shorter (fewer levels,
       larger taps) before padding clk_core to its mean.
     - ``make clock-levels`` on the trial at SS and FF. Not closed.
   * - D4
     - The 70 ps window and the rounding of the stages, which lets a tap
       stay about 7 ps below the floor, leave no margin for the 80 ps skew
       on extracted parasitics. clk_half reads 75.8 ps at SS on estimates,
       and the floor takes ``func`` arrivals only, while the bypass legs
       move the divided trees by 18 ps in ``shift``.
     - Medium
     - Window of at most 55 ps with rounding to the nearest stage, taken
       from the worse of the ``func`` and ``shift`` arrivals.
     - Clock check in both modes at SS and FF. Not closed.
   * - D5
     - The copies of the clock gates share the enable and test enable nets
       of the original gates, which now reach 16 to 32 ENA pins over up to
       84 by 183 um. The detector enable reads 1,136 ps of slew, the lane
       enables 873 and 1,255 ps, and one scan enable leaf drives 51 pins
       at 687 ps (the scan enable tree's bound is 24 pins). The tree stage
       runs no slew repair after the top level.
     - Medium
     - An enable buffer per region at its centroid, or repair_design on
       the enable nets right after the top level.
     - Sign-off's electrical check and the scan shift simulation. Not
       closed.

The review also found that the copies of the clock gates keep the clock,
enable and test enable of the original and the same kind of clock gate in
Liberty, so sign-off's ``equiv`` and ``rtl`` checks should prove them as
before, but no trial netlist was put through them. The paths into the
dividers keep 252 to 332 ps of setup in trial t5, not the 500 ps that
section 4.2 of the specification states for the built trees.

6. Review of the ring node's waiting registers and the window arming
=====================================================================

The two architecture changes of release 1.3 were reviewed after run r21
from the requirements, the plan, the specifications and the RTL of commit
cc8c489, with scratch simulations of the ring node and crossing and of
the grant port and detector. The review found the four faults below.
W1 and W3 are mended in the RTL of release 1.4, W4 by a change of section
5.3, and W2 stands.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Read A is in the crossing and read B waits at the node. rst_quarter_n
       falls 0 to 22 ns after A's response leaves. clk_quarter enters reset
       before the ring side sees it, the node launches B into the crossing
       in that gap, and the reset drops it: B is never executed or
       answered, against section 8 (waiting requests are executed after
       the reset).
     - Medium
     - The node keeps its request up across a clk_quarter reset, and the
       crossing takes it after the release (section 8 states it).
     - Closed. reset_quarter run: 42 rounds with the fall 0 to 1.5 ns after
       the clk_ring edge at which A's response leaves; on the old node
       21 of them lose B (every round of one clk_ring parity).
   * - W2
     - A request waits at the node behind another master's held-page
       template write for a whole burst and then for the crossing, about
       0.1 us beyond the 6.4 us that section 8 gives. A master whose
       time-out lies just above 6.4 us repeats it while it still waits,
       holds two requests at the node, and a third waiting request
       overwrites another master's.
     - Low
     - State a time-out with that margin (or of at least 7 us plus the
       ring's round trip, as the integration notes give) in section 8.
     - Not closed (arithmetic only).
   * - W3
     - rst_core_n takes hold in the clk_core cycle before a window's
       opening edge. The detector, still ARMED, acknowledges at the
       opening edge, so the result port closes the window as aborted
       instead of arming it after the release (section 8, rst_core_n
       row). One cycle earlier the window is armed after the release.
     - Medium
     - No window opens, and no acknowledge is given, while the core domain
       is in reset.
     - Closed. reset_core run: six rounds with rst_core_n falling 3 to 5
       cycles before the opening; the four with a lead of 3 fail on the old
       detector.
   * - W4
     - Two grants with the same grant_start. The grant port sees the
       first window's acknowledge one clk_quarter cycle after its opening
       and then waits for it to fall, so the second window takes its
       settings in the third clk_quarter cycle after that opening, not the
       second that section 5.3 states. A DET_THR write executed in the
       second cycle is taken by that window.
     - Medium
     - Section 5.3 states the third cycle. The section 9 rows that cite it
       need no change.
     - Closed in the specification. No bench case times the settings
       cycle.

