.. ============================================================================
.. plan.rst -- specification, floorplan and clocking of pae
.. ============================================================================

==========================================
Sichuan-PAE design specification
==========================================

1. Design
=========

Sichuan-PAE is the burst-mode preamble acquisition engine of one upstream port
of a coherent PON OLT receiver. It watches a symbol-spaced copy of the upstream
samples (16 GBd, 16 symbols of each polarization per clk_core cycle), finds
the preamble of each granted burst, and returns its timing, coarse frequency
offset and 2x2 polarization estimate to the equalizer. The block is one flat
level, ``pae``, built in ASAP7 and signed off at 1.0 GHz at the SS corner
(0.63 V, 100 C). Ports, registers, formats and arithmetic are specified in
the interface specification.

2. Units
========

2.1 Unit list
-------------

The units are listed below with their clocks and files.

=======================  ===========  =============================================
Unit                     Clock        Files
=======================  ===========  =============================================
Top                      all          pae.sv
Clock control            clk_core     pae_clock_control.sv, pae_clock_divider.sv,
                                      pae_clock_mux.sv
Reset synchronizers      each         pae_reset_sync.sv, pae_sync_cell.sv
Ingress                  clk_core     pae_ingress.sv
Capture buffer           clk_core     pae_capture.sv, pae_sram_128x64.sv
Plateau detector         clk_core     pae_detector.sv, pae_cordic.sv
FFT correlator           clk_half     pae_correlator.sv and its lane, table,
                                      sequencer and peak search files,
                                      pae_sram_256x64.sv
Result port              clk_half     pae_result_port.sv
Grant port and context   clk_quarter  pae_grant_port.sv, pae_context.sv
Configuration            clk_quarter  pae_config.sv
Ring node                clk_ring     pae_ring_node.sv
Clock gate               any          pae_clock_gate.sv
=======================  ===========  =============================================

2.2 Clock phase
---------------

The clock-control unit keeps a two-bit phase count on leaf-clocked flops. The
phase is 0 in the clk_core cycle that begins at a common rising edge of
clk_half and clk_quarter, then 1, 2 and 3. clk_half rises at the start of
phases 0 and 2.

Paths among clk_core, clk_half and clk_quarter are timed as synchronous, so
static timing gives each such path the shortest distance between edges of its
two clocks. That is one clk_core period where clk_core is one of them, and one
clk_half period between clk_half and clk_quarter. Two rules keep the logic
correct across them:

* A clk_core register read by a slower domain changes only on the clk_core
  edge that is also an edge of that slower clock, or carries a level that is
  held until acknowledged.
* A clk_core register that acts on an event from a slower domain acts once,
  in the phase that the phase count marks (phase 0 for both).

Transfers between units in different core-derived domains use four-phase
level handshakes (request held until acknowledge, acknowledge held until the
request falls). Each side returns to idle when either side's domain is in
reset, so no handshake hangs across a reset.

2.3 Unit interfaces
-------------------

The signals between the units are listed below. ``_req`` and ``_ack`` pairs
are four-phase handshakes, and the payload of a request is stable while the
request is high. The grant records travel as one-cycle clk_quarter levels
instead, because a handshake would leave a newly accepted grant unrecorded
at the result port for about two clk_quarter cycles, and a clk_quarter reset
in that gap would lose its result.

=============================  ==================  ============================================================
Signal                         From, to            Meaning
=============================  ==================  ============================================================
core_reset                     reset sync, all     clk_core domain synchronous reset, active high
half_reset, quarter_reset      reset sync, all     clk_half and clk_quarter domain synchronous resets, active high
ring_reset                     reset sync, all     clk_ring domain synchronous reset, active high
phase[1:0]                     clock control       phase count (section 2.2)
time_base[31:0]                clock control       time base, stable through each clk_quarter cycle
beat_symbol[19:0]              clock control       symbol count of the beat in the ingress register
beat_valid, beat_data          ingress             registered rx beat
arm_req, arm_ack               grant port,         start of a window, with payload arm_tag[2:0],
                               detector            arm_end[31:0], arm_scale[7:0], arm_disp[15:0],
                                                   arm_t1[7:0], arm_t2[7:0], arm_verify[3:0],
                                                   arm_post[6:0], arm_timeout[15:0]. The grant port
                                                   raises arm_req at the clk_quarter edge before the
                                                   window or later, and the detector acknowledges at
                                                   the first clk_quarter edge after it takes the
                                                   request, when the window opens.
done_req, done_ack             detector,           a window that ended without a burst, with payload
                               result port         done_tag[2:0], done_status[3:0] (not found or rejected)
burst_req, burst_ack           detector,           a confirmed burst, with payload burst_tag[2:0],
                               correlator,         burst_disp[15:0], burst_freq[15:0], burst_addr[6:0]
                               result port         (capture address of window beat 0), burst_symbol[19:0]
                                                   (symbol count of window symbol 0). The correlator
                                                   acknowledges once it has read the whole window.
cap_rd_en, cap_rd_addr[6:0]    correlator,         capture read, address held for two clk_half cycles
                               capture
cap_rd_data[383:0]             capture,            capture SRAM outputs (six 64-bit slices)
                               correlator
drop_core, drop_half           result port         drop the burst in flight without a result
                                                   (clk_core and clk_half levels)
corr_valid, corr_ready         correlator,         one result, with payload corr_tag[2:0], corr_status[3:0],
                               result port         corr_timing[19:0], corr_freq[15:0], corr_h[95:0]
cfg_page, cfg_peak_thr         configuration,      active template page and peak threshold
                               correlator
tpl_req, tpl_ack               configuration,      whole template word write, with payload tpl_sel, tpl_page,
                               correlator          tpl_addr[6:0], tpl_data[63:0]
push_valid                     grant port,         an accepted grant, one clk_quarter cycle, with payload
                               result port         push_tag[2:0], push_onu[7:0], push_aborted
close_valid                    grant port,         a window already closed when its grant came up, with
                               result port         payload close_tag[2:0] (status not found)
sent_valid                     result port,        a result was sent, one clk_quarter cycle, with payload
                               grant port          sent_tag[2:0]
orphans_pending                result port,        aborted results still owed after a clk_quarter reset
                               grant port          (grant_ready stays low meanwhile)
=============================  ==================  ============================================================

If burst_req falls before burst_ack rises (a clk_core reset during the window
load), the correlator stops the load and reports the burst as aborted, unless
drop_half is high. A falling burst_req is seen only after the correlator's
last capture read, so the capture buffer is never read while it writes.
The result port keeps the tag of the window that the detector armed until
the correlator acknowledges its burst or the detector reports the window's
end, and closes the grant as aborted if a clk_core reset comes first.

3. Correlator schedule
======================

Each lane transforms one 256-point sequence at a time in its own two work
banks, reading one word and writing one word each clk_half cycle, with one
complex multiplier. Lane k computes product k (window k mod 2, template
k div 2) when LANES is 4 or 5, and products 0 to 2 and then 3 on lane 0 when
LANES is 3. While lanes 0 and 1 run the forward transforms, lanes 2 and 3
shape the two templates of the held page by the dispersion phase into
spectra banks 2 and 3. Correlation c_pq is written to spectra bank 2p + q.

The steps of one burst are listed below.

===========================  ========================================  ==================
Step                         Lanes                                     Half-rate cycles
===========================  ========================================  ==================
Window load and rotation     0 (window X) and 1 (window Y)             274
Forward transforms           0 and 1                                   8 x 135
Template shaping             2 and 3, during the forward transforms    0 (hidden)
Products                     0 to 3                                    262
Inverse transforms           0 to 3                                    8 x 135
Energy and peak search       0 to 3, one lag a cycle                   262
===========================  ========================================  ==================

A stage reads words i and i+64 in turn and writes words 2i and 2i+1, so a
word always holds the two points of one butterfly. The last stage writes each
output word at the address of its first bin in natural order.

4. Clocking
===========

4.1 Clocks
----------

The four clocks are listed below under their SDC names.

===========  ======================  =======  ===========  ==============  ==========================================
Clock        Source                  func     shift        Uncertainty,    Logic
                                                           setup / hold
===========  ======================  =======  ===========  ==============  ==========================================
clk_core     pin clk_core            1.0 ns   10 ns        30 / 8 ps       ingress, capture, detector, clock control
clk_half     clk_core divided by 2   2.0 ns   clk_core     60 / 8 ps       correlator, peak search, result port
clk_quarter  clk_core divided by 4   4.0 ns   clk_core     120 / 8 ps      grant port, context, configuration
clk_ring     pin clk_ring            10 ns    10 ns        300 / 8 ps      ring node
===========  ======================  =======  ===========  ==============  ==========================================

clk_ring is asynchronous to the other three. clk_half and clk_quarter are
synchronous to clk_core at 2:1 and 4:1. Every path among the three
core-derived clocks is timed between the nearest edges of its two clocks
(section 2.2), with no synchronizer, false path or multicycle path. The only
synchronizers are those of the ring crossing and of the reset pins.

4.2 Dividers and bypass
-----------------------

Each divided clock comes from a divider flip-flop on clk_core followed by a
bypass mux (``pae_clock_mux``) that selects clk_core when test_mode is high.
The generated clock is defined at the mux output. The mux drives one strong
clock buffer beside it, and that buffer roots the divided tree.

The clock generation is a short row of cells under the clk_core pin, listed
below in clock order.

===========================  ===========================  ==================================================
Cell                         Kit cell                     Role
===========================  ===========================  ==================================================
Generation buffer            BUFx12f, SLVT                Takes clk_core from the pin to the dividers and
                                                          the bypass legs. The clk_core tree has a root
                                                          buffer of its own on the pin.
Divider flip-flops (3)       DFFHQNx1, SLVT, no scan      half_divider, quarter_divider[1:0] in
                                                          u_clock_control.u_divider. Each holds
                                                          its clock inverted, so QN is the clock and no
                                                          inverter lies in the clock path.
Bypass leg (2 per mux)       BUFx2, LVT                   clk_core to the mux in ``shift``, matched to the
                                                          divider's clock-to-QN
Mux                          AO22x2, SLVT                 test_mode selects the leg, through a BUFx4f and
                                                          an INVx2 on the select side only
Root buffer                  BUFx16f, SLVT                The only load of the mux, drives the tree
===========================  ===========================  ==================================================

The divider flip-flops are clock-generation logic. They are not scan
flip-flops and stay out of the chains, because a scan mux would sit in the
divided clock path. Their test is the phase simulation and the bypass. QN of
each divider drives its mux and one buffer, which carries the feedback and
every other load. DFFHQNx1 is chosen over the stronger x2 and x3 drives,
because its clock-to-QN into that light load is the shortest (45 ps at SS,
against 58 ps for DFFHQNx3). Two LVT BUFx2 in series give 44.4 ps at SS and
25.1 ps at FF into the mux, against 42.2 ps and 24.7 ps for the divider, so
``shift`` keeps the latency of the ``func`` trees.

The only data paths into the dividers come from leaf-clocked registers of
the clock-control unit (the sync register and the reset synchronizers),
which launch about 300 ps after the dividers' capture edge. Those paths keep
over 500 ps of setup slack. The dividers are left out of the skew figure,
with the reason written where the figure is measured.

The phase count of section 2.2 is loaded from the same sync register as the
dividers. It marks the phases for the logic and is compared with each later
sync pulse.

4.3 Sync pulse
--------------

sync_in is a one-cycle pulse on clk_core. Its timing against the divided
clocks, the time base and the symbol count is given in section 3 of the
interface specification. The chip must keep to these rules:

* At least one pulse is sent while rst_core_n, rst_half_n and rst_quarter_n
  are all asserted.
* Later pulses follow at intervals that are a multiple of four clk_core
  cycles.
* No pulse falls within four clk_core cycles of an edge of rst_core_n,
  rst_half_n or rst_quarter_n, the fourth cycle included.
* The pulse that loads the dividers comes at least 16 clk_core cycles after
  the last of the three resets was asserted. A load moves a running divider
  and can cut one divided cycle short, and each divided domain takes up to
  16 clk_core cycles (two cycles of its own synchronizer and one more
  clk_quarter edge) to enter reset. Its logic and the context SRAM must not
  see that short cycle while they still run.
* test_mode changes only while clk_core is stopped. After it falls, all
  three core-derived resets are asserted and a sync pulse is sent before
  they are released, because the shifted phase count and the running
  dividers can disagree, and the bypass mux can pass a runt pulse when its
  select moves under a running clock.

The clock-control unit is reset only while all three core-derived reset pins
are asserted, each taken through a two-flop synchronizer on clk_core. It
does not wait on a divided clock. In that condition a pulse loads the
divider phase and clears the time base and the symbol count. Outside it a
pulse only checks the phase and sets STATUS bit 0 on a mismatch, because
moving a running divider would cut a divided cycle short. The keep-out of
four cycles covers the two or three cycles of synchronizer latency. Without
it a pulse near a reset edge could be taken by one synchronizer and missed by
another.

4.4 Clock trees
---------------

The clock tree targets are listed below. Each applies at the SS and FF
corners with the sign-off derates.

============================================================  ===================================
Figure                                                        Target
============================================================  ===================================
clk_core insertion delay, pin to leaf                         at most 350 ps
clk_half and clk_quarter insertion delay, pin to leaf         at most 420 ps
Skew within each clock                                        at most 80 ps
Clock arrivals at a register pair of two core-derived clocks  within 50 ps
Port registers from their mean arrival                        within 5% of the period (50 ps on
                                                              clk_core)
============================================================  ===================================

Insertion delay is counted from the clk_core pin to the latest leaf, on
extracted parasitics and with the sign-off derates of the constraints (5%
late), as the clock check measures it. Every figure below carries that
derate.

The clk_half tree sets the pace, because its root sits behind the divider
flop and the bypass mux and its registers span the die from the north edge
to the south edge. The clk_core leaves must arrive with the divided ones,
since the three trees form one clock in ``shift`` (80 ps of skew over all
their leaves) and every crossing pair must lie within 50 ps, so the
clk_core root is padded to the divided trees' mean. The latency budget per
level of clk_half that meets 350 ps on clk_core is listed below, in
picoseconds at SS, against the tree builder's tree as built (run r15,
extracted parasitics, where the tap level is the input of the four lane
clock gates) and the designed distribution of section 4.5 (trial t5,
placement estimates) at SS and FF. FF is far inside every limit. The
levels follow the designed distribution: generation up to the root
buffer's input, the top level up to the tap driver's input, and the tap
and its leaf down to the registers.

=================================  ==========  ==============  ==============
Level of clk_half                  Budget, SS  Built, r15,     Trial t5,
                                               SS / FF         SS / FF
=================================  ==========  ==============  ==============
Generation, pin to root buffer     102         112.0 / 64.8    113.7 / 65.4
Top level, root buffer to tap      150         138.5 / 102.1   197.6 / 144.6
Tap and leaf, to mean register     80          120.6 / 82.5    53.5 / 33.5
Mean register                      332         371.1 / 249.4   364.8 / 243.5
Latest leaf                        350         401.5 / 285.8   394.3 / 272.8
=================================  ==========  ==============  ==============

The generation budget is the Liberty delay of the cells of section 4.2 at
their loads (97 ps at SS before the derate). The top level is the part that
neither design meets. Its wires run from the clk_core pin on the north edge
to registers 230 um away, and the placement estimate prices clock wire at
the M5 figure of 19.3 Ohm/um, so each buffer level that fans out over the
clock's area takes 35 to 48 ps at SS.

The tree stage builds the trees with the tree builder. It clusters sinks
into leaves of at most 45 registers within 30 um, splits each leaf whose
sinks span more than 25 um, part by part, until every part of four sinks
or more spans 25 um or less, splits every leaf of more than 30 sinks in
two on BUFx12 buffers at the centroids of their parts, and each SRAM clock
pin (25 fF) has a BUFx16f of its own beside it, fed from the trunk net
above the nearest register leaf. An SRAM that its clock reaches more than
20 ps after the registers of other clocks that launch into it, and whose
read data reaches no other clock, gets up to two delay stages on the clock
pins of those launch registers, as many as bring lowest their largest
arrival difference to all their partners in other clocks. The branches of each clock are brought within
15 ps of its latest branch, and the divided means are aimed at the clk_core
mean within 15 ps, with delay stages at the root of whichever clock is
early. The bypass legs match the dividers within a few picoseconds before
wiring (section 4.2), so the trees keep close to their ``func`` latency in
``shift``. The crossing target is carried by the sink clustering, which
keeps the registers of one unit on nearby leaves, and is measured pair by
pair by the crossing report. The measured insertion delays of the tree
designs at SS in ``func`` are listed below (extracted parasitics).

=====  ===============================================  ========  =========  ===========
Run    Tree design                                      clk_core  clk_half   clk_quarter
=====  ===============================================  ========  =========  ===========
r06    dividers as scan flops, roots padded             398.4     423.3      447.5
r07    short clock generation, clusters of 30 (60 um)   419.6     444.0      431.9
r08    clusters of 45 (30 um), BUFx16f SRAM buffers     375.3     384.1      382.7
r14    as r13, clk_core root buffer at the pin          390.8     393.7      398.1
r15    as r14, port buffers at their pins               386.0     401.5      395.3
r16    as r15, loose leaves split until within 25 um    384.3     401.9      392.8
r18    as r16, leaves of more than 30 sinks split       388.5     407.1      392.9
r19    as r18, delay on late SRAMs' launch registers    386.6     407.1      396.2
=====  ===============================================  ========  =========  ===========

The divided clocks meet 420 ps, and the clk_core target of 350 ps is
missed. On placement estimates in the tree stage of run r14 the unpadded
means were 300.6 ps (clk_core) and 378.8 ps (clk_half), and the balance
padded the clk_core root by three delay stages.

The limits bind the tails of the trees, not their means, so each clock's
leaves must occupy a window:

* In ``shift`` the three core-derived trees are one clock with 80 ps of
  skew, so no clk_core leaf may come more than 80 ps before the latest
  divided leaf in ``shift``. With 5 ps of margin the earliest clk_core leaf
  lies at that leaf minus 75 ps or later.
* Every crossing pair lies within 50 ps at SS and at FF, so a clk_core
  register lies within 45 ps (5 ps of margin) of each partner in another
  clock. A clk_core register whose partner arrives at 395 ps must itself
  arrive at 350 ps or later.
* The latest clk_core leaf lies at 350 ps or earlier.

In run r19 (final database, sign-off's extraction, SS, the clock check)
the latest divided leaf in ``shift`` arrives at 387.6 ps, so the clk_core
leaves must lie between 312.6 and 350 ps, a window 37.4 ps wide (42.4 ps
without the margin) against a clk_core skew of 64.5 ps. A picosecond taken
off the latest divided leaf in ``shift``, or off clk_core's own spread,
comes off the lowest clk_core insertion that the windows allow; moving the
means does not.

``make clock-window`` (``scripts/clock_window.py``) gives that lowest
insertion for a built tree: the latest clk_core leaf after the whole
clk_core tree is moved by one amount and single clk_core sinks are delayed
(by any amount of zero or more, none made earlier) until every leaf lies in
the ``shift`` window and every crossing pair in its window at SS and FF,
the divided trees kept as built and a delay at FF taken as 0.65 of its
delay at SS. It is a bound on what delay stages can reach, not a design.
The bounds are listed below (ps at SS, with the 5% derate).

========================================  ===============  ============  ==================================
Tree                                      clk_core latest  Window bound  Binding leaves
========================================  ===============  ============  ==================================
Run r19, final, extracted                 386.6            362.1         capture bank SRAMs 0 to 2 against
                                                                         the clk_half beat registers that
                                                                         they launch into (407 ps)
Run r19, tree stage, placement estimates  397.6            377.7         capture bank 0 SRAM against the
                                                                         same beat registers
Trial B, tree stage, placement estimates  387.4            357.3         the two launch registers that run
(record r20)                                                             r19 delays, undelayed here, and the
                                                                         detector's sums leaf
========================================  ===============  ============  ==================================

Moving the clk_core tree alone, with no single sink delayed, reaches
387.9 ps on run r19's final database and 388.6 ps at its tree stage, and
meets the windows by no amount in trial B. The single delays that the
bound assumes fall on 74 clk_core sinks at run r19's tree stage and on
1,437 in trial B. No tree built so far has a bound within 350 ps.

Every crossing path among the core-derived clocks is listed with its slack
at SS and FF in the crossing report, which also checks the 50 ps target.

4.5 Designed distribution (trial)
---------------------------------

A designed top level for the three core clocks was built as a trial of the
tree stage (``make clock-trial``) and is not used by the flow. Each clock
has a BUFx16f root buffer at the clk_core pin or beside its mux and a
trunk with a repeater every 75 um to the root of a tree built by median
bisection of its sinks. A BUFx16f stands at every second level of the
bisection (fanout 4) and a region buffer at the centroid of each region,
so every path from the root to a tap has the same number of buffers with
the same fanout. The nets from the roots to the region buffers take a rule
of double width and double spacing on M4 to M7. Within a region the sinks
are grouped by clock gate, and each group is halved until a part spans at
most 40 um and holds at most 160 sinks. Each part has a tap driver at its
centroid, a BUFx16f for free registers or a copy of its clock gate
(ICGx8DC, SLVT) on the gate's enable and test enable. The tree builder
clusters the registers of each tap into leaves, and its levels above the
leaves are removed, so each tap drives its leaves. Each SRAM clock pin has
a BUFx16f beside it, fed from the net that drives its nearest free tap.

The regions of each clock are listed below (trial t5, placement of runs r13
and r14).

===========  =====  =======  ===========  ===================  ===============
Clock        Sinks  Regions  Tap drivers  Sinks per driver     Mean region box
===========  =====  =======  ===========  ===================  ===============
clk_core     5,034  16       40           126                  31.0 x 33.8 um
clk_half     4,218  16       63           67                   34.8 x 46.2 um
clk_quarter  943    2        10           94                   53.2 x 41.5 um
===========  =====  =======  ===========  ===================  ===============

Sixteen regions give about 300 registers a region, which one tap level
and one leaf level reach (four full leaves of 45 a driver), and a tree of
two fanout-4 levels. The detector's clock gate holds about 4,570 of the
5,034 clk_core sinks and the four lane gates about 2,500 of the 4,218
clk_half sinks, so most regions hold copies of a gate.

The trial misses the budget in the top level (table above), and its
balance could not also hold the crossing target and the skew (review of
the designed clock distribution, rows D1 to D5). Run record r15, section
6, gives its figures.


5. Resets
=========

Each reset pin is asynchronous and active low. It passes a two-flop
synchronizer (``pae_sync_cell``) in its own domain, and the logic of that
domain uses the synchronized level as a synchronous reset. The further
synchronizers of each pin are listed below.

=============  ============  ===============================  ==================================
Pin            Domain        Also synchronized on             For
=============  ============  ===============================  ==================================
rst_core_n     clk_core      none                             clock control (with the other two)
rst_half_n     clk_half      clk_core                         clock control
rst_quarter_n  clk_quarter   clk_core, clk_ring               clock control, ring crossing
rst_ring_n     clk_ring      clk_quarter                      ring crossing
=============  ============  ===============================  ==================================

Both sides of the ring crossing are held idle while either rst_quarter_n or
rst_ring_n is asserted. No port accepts a transfer while the logic behind it
is in reset. Each accepted grant is recorded in the grant queue (clk_quarter)
and in the outstanding-result queue of the result port (clk_half), and leaves
both only when its result is sent. After a reset of either domain alone, the
surviving record closes every outstanding grant with an aborted result, in
grant order. What each reset does alone is specified in section 8 of the
interface specification, and the rules for driving the pins are in the
integration notes.

6. Modes and scan
=================

The block has two modes, which the SDC files and the sign-off limits name
``func`` and ``shift``. They are set as below.

=======  =========  =======  ========  ========  ==============================
Mode     test_mode  scan_en  clk_core  clk_ring  clk_half, clk_quarter
=======  =========  =======  ========  ========  ==============================
func     0          0        1.0 ns    10 ns     divided from clk_core
shift    1          1        10 ns     10 ns     clk_core through the bypass
=======  =========  =======  ========  ========  ==============================

The design is full scan. Every flip-flop is a scan flip-flop, the
synchronizers included, except the three divider flip-flops of section 4.2.
There are 16 chains. Chains 0 to 14 are on
clk_core, which in ``shift`` clocks every core-derived register, and chain 15
is on clk_ring. They start at scan_in and end at scan_out of the same index.
No chain ends on the first stage of a synchronizer, to avoid a scan output
that can go metastable in ``func``. With about 10,000 flip-flops (estimate),
the clk_core chains hold about 650 each.

Clock gates are ICG cells behind ``pae_clock_gate``. They stop the idle
lanes, the correlator between bursts and the detector outside a window, and
scan_en opens all of them.

scan_en is constant in both modes, so only its slew limit (320 ps) binds
it. It reaches about 10,400 SE pins through a tree that the placement
stage builds from the pins' positions: a BUFx4f for every group of at most
24 pins, a BUFx8 for every group of at most 12 buffers above them, and the
port buffer at the top (three levels, 584 buffers). Left to the repair
step, which puts no fanout bound on it, the net became chains of long-wire
buffers with up to 115 pins each (run r07).

7. Floorplan
============

7.1 Area and outline
--------------------

The core area is derived below from the macro sizes and an estimate of the
standard cells. The cell figures are estimates until the first placement.

====================================  ======  ================  ==============
Item                                  Count   Area each (um2)   Area (um2)
====================================  ======  ================  ==============
fakeram7_128x64 (16.72 x 21.6 um)     18      361.15            6,500.7
fakeram_256x64 (16.72 x 42.0 um)      3       702.24            2,106.7
Macros                                21                        8,607.5
Scan flip-flops (estimate)            10,000  0.365 (SDFHx1)    3,650
Other cells and buffers (estimate)    40,000  about 0.10        4,000
Standard cells (estimate)             50,000                    7,650
Core area at 50% utilization                                    32,515
====================================  ======  ================  ==============

The standard-cell area is taken as 7,000 to 8,500 um2. A core two units wide
and three tall with 32,515 um2 measures 147.2 um by 220.8 um. The die is set
at 150.0 um by 225.0 um, with a core margin of 1.08 um (four rows) on each
side, which gives a core of 147.84 um by 222.84 um (32,945 um2). Utilization
is then 49.3% at the estimate and 47.4% to 51.9% over its range.

The first synthesis gave 82,885 cells and 10,395 um2 of standard cells
(runs r01 and r02), 1.3 times the upper estimate, so the flow sizes the
outline from the synthesized area: 164.16 um by 246.24 um at 49.6% (run
r03). The outline froze with the RTL at 165.24 um by 247.86 um (run r06)
and stands in the sign-off limits as a die-area goal. The floorplan keeps it
whatever area a later netlist has (section 12).

7.2 Bands and macro columns
---------------------------

The floorplan follows the data flow from west to east in six bands. The widths
are planned figures and follow the cell areas of the first synthesis.

=====  ============  =============================================================
Band   Width (um)    Contents
=====  ============  =============================================================
1      about 37      rx pins, the ingress registers in a strip at least 14 um
                     wide, and the capture column (6 capture SRAMs, the context
                     SRAM at its north end), with the capture read registers at
                     its pin edge
2      about 15      plateau detector
3      about 21      west correlator column (7 SRAMs)
4      about 40      butterfly lanes, crossbar and address generators, with the
                     dispersion phase generator at the north end
5      about 21      east correlator column (7 SRAMs)
6      about 14      peak search, result registers and result pins
=====  ============  =============================================================

The three macro columns are listed below for LANES 4.

=================  ===========  ===========================================  =========  ==========
Column             Band         Macros, south to north                       Pins face  Height (um)
=================  ===========  ===========================================  =========  ==========
Capture            1            6 capture (128x64), context (256x64)         east (MY)  184.56
West correlator    3            work banks of lanes 0 and 1, 2 spectra       east (MY)  184.56
                                banks (128x64), template 0 (256x64)
East correlator    5            work banks of lanes 2 and 3, 2 spectra       west (R0)  184.56
                                banks (128x64), template 1 (256x64)
=================  ===========  ===========================================  =========  ==========

Each column stands on the south core edge and ends at 185.6 um. Its macros
stand 2.16 um apart. Each SRAM's lowest pin (rd_out[0]) lies 0.048 um above
its bottom edge on M4, while the M4 blockage of the SRAM below reaches that
macro's top edge, and the M4 spacing table asks 0.072 um from wide metal.
The gap must therefore be at least 0.024 um. Run r06 abutted the macros and
left an M4 spacing marker at each of the 18 stacked pairs. The gap is
rounded up to the least common multiple of the M4 pitch (0.048 um) and the
row height (0.27 um), so pins stay on tracks and edges on rows, and the
floorplan check holds it. The strip above the columns, about 61 um deep, holds the grant
port, the time base, the clock-control unit, the configuration registers and
the ring node under their pins, and the dispersion phase generator above
band 4. The dividers are placed next to the clock pins.

Macros are placed by script with R0 or MY orientation only. Each is flush
with a core edge or at least 14 um from it, since a narrower row segment gets
no tap cell. Every SRAM input needs about 90 ps of hold delay at FF, which is
about three HB4 cells. With 73 or 74 inputs for each macro this takes a strip
about 2 um wide along each pin edge (estimate), and the capture read registers
take about 2 um more along the capture column.

7.3 Pins
--------

All 759 signal pins lie on the four edges, on M4 (east and west) and M5
(north and south), both at a pitch of 0.048 um. The pins are listed below
against the tracks of each edge.

======  =====  =====  ===========  ======  ==========================================
Edge    Pins   Layer  Length (um)  Tracks  Placement
======  =====  =====  ===========  ======  ==========================================
West    385    M4     247.86       5,163   rx_valid and rx_data, spread over the
                                           110 um beside the capture column
                                           (0.288 um apart, 6 tracks)
North   195    M5     165.24       3,442   58 grant pins in the west half, 7 clock,
                                           sync and reset pins in the middle, 130
                                           ring pins in the east half
East    145    M4     247.86       5,163   result_valid and result_data
South   34     M5     165.24       3,442   test_mode, scan_en, scan_in, scan_out
======  =====  =====  ===========  ======  ==========================================

The busiest edge is the west, where the rx pins use 7% of the tracks. At a
spacing of two tracks they would need 37 um of the 247.86 um edge. Every rx
register is placed within about 20 um of its pin, in the ingress strip.

Every signal pin except clk_core and clk_ring meets a port buffer, which is
fixed in the core row beside the pin, at the pin's position along the edge.
Hold delay cells go behind the buffer, never between the buffer and its pin.
The wire from the pin to the buffer's pin must be at most 5 um, measured
Manhattan, and the floorplan check gives the longest on each edge. The core
margin of 1.08 um and two cell widths or rows fit well inside it. On M4 and
M5, at about 20 Ohm per um, 5 um is 0.1 kOhm and adds about 1 ps at the
10 fF load of the port budgets, while a buffer left to the placer stood
3.6 kOhm from its pin and added about 30 ps. The clock pins are left out
because the clock tree places their root buffers (section 4.4). No pin lies
within 2.5 um of a macro that stands on a core edge, since the tap cells
keep 2 um clear of each macro and the buffer could not stand beside such a
pin. In the south, this keeps the test pins off the west correlator column.

7.4 Routing layers and kept tracks
----------------------------------

Signals and clocks use M1 to M7. Every third M7 track is kept free over the
whole block for the chip's sample buses. M7 tracks are vertical, at
x = 0.016 + 0.064 k um from the die origin, and the kept tracks are those
with k a multiple of 3 (x = 0.016 + 0.192 n um), 861 tracks over the
165.24 um width. Nothing of the block lies on a kept track, neither signal, clock nor
supply. The floorplan places a routing blockage on each, and the LEF abstract
shows them free. M8 and M9 carry power only.

With a third of M7 gone, the 384-bit sample path and the bank-to-lane
crossbar are expected to congest M5 to M7. The ingress outputs cross the
capture column mainly on M6 above the SRAMs, whose obstructions stop at M4.

7.5 Power grid
--------------

The grid runs from the M1 rails through straps on M5, M6, M8 and M9. The M6
to M8 via stacks land on M7 between the kept tracks. Straps on M5 run over
each macro to reach its M4 supply pins. The block's VDD and VSS pins are its
M9 straps.

7.6 Keep-outs
-------------

The floorplan carries these keep-outs:

* A placement blockage over any channel narrower than 14 um between a macro
  and a core edge or another macro.
* A placement halo of 1.08 um on the three sides of each macro without pins,
  and none at the pin edge, where the hold cells and capture read registers
  are placed.
* A routing blockage on each kept M7 track, over the whole die.

8. Timing budgets
=================

The main port and crossing budgets are derived below from the sign-off
limits. Port budgets count from the mean clock arrival at the port registers.
All derates are 5%, and 10% on the SRAMs, which have only a typical view.

.. list-table::
   :header-rows: 1
   :widths: 34 50 12

   * - Path
     - Derivation (ps)
     - Budget
   * - rx_data, rx_valid and sync_in to the first register
     - 1,000 - 450 input - 30 uncertainty
     - 520 ps
   * - Capture address register (clk_half) to capture SRAM (clk_core)
     - 1,000 - 30 uncertainty - 50 arrivals - 36 OCV - 50 SRAM setup
     - 834 ps
   * - Capture SRAM (clk_core) to lane register (clk_half)
     - 1,000 - 60 uncertainty - 50 arrivals - 36 OCV - 30 setup - 240 SRAM
       access
     - 584 ps
   * - result_data and result_valid from their register
     - 2,000 - 800 output - 60 uncertainty
     - 1,140 ps
   * - Grant port, each way
     - 4,000 - 2,000 - 120 uncertainty
     - 1,880 ps
   * - Ring port, each way
     - 10,000 - 5,000 - 300 uncertainty
     - 4,700 ps

The capture read is fixed at two clk_half cycles from the address register to
the lane register. The address register holds each row address for two
clk_half cycles while the SRAMs stay enabled, and the lane register captures
on the second clk_half edge. Static timing then sees two single-period paths
and neither needs an exception. The 36 ps of OCV is 5% of the unshared
branches of the two trees (about 300 ps each in the budget of section 4.4,
330 and 390 ps in run r06), kept as the larger figure. The SRAM access is
218 ps in the typical view, 240 ps with its derate. The 584 ps that remain
must hold the wire and a bank mux of up to six gate levels. The capture read
registers are therefore placed at the capture SRAM pins.

Hold at the SRAM inputs is set by their 50 ps hold time in the typical view,
with the 10% derate, the 8 ps uncertainty and up to 50 ps between the
arrivals of the two clocks, less the clock-to-output of the launching
flip-flop. This comes to about 90 ps of added delay at FF, the figure used
for the room at the pin edges.

9. Cycle budget
===============

Plateau confirm to result valid is bounded at 3,200 half-rate cycles, which is
the depth of the equalizer's payload buffer and also the 6.4 us minimum burst
spacing. With the 5% margin that the design keeps, the count must stay within
3,040. It is derived below from the steps of section 3 for each legal value
of LANES.

========================================  =======  =======  =======
Step (half-rate cycles)                   LANES 3  LANES 4  LANES 5
========================================  =======  =======  =======
Confirm to window load                    60       60       60
Window load and rotation                  273      273      273
Forward transforms (8 x 135)              1,080    1,080    1,080
Products                                  524      262      262
Inverse transforms (8 x 135 each)         2,160    1,080    1,080
Energy and peak search                    518      262      262
Last step and result port                 4        4        4
Total                                     4,619    3,021    3,021
Against 3,040                             fails    passes   passes
========================================  =======  =======  =======

The count runs from the clk_core edge at which the confirm beat is sampled
to the clk_half edge at which ``result_valid`` rises, for the latest end mark
that the reset value of END_TIMEOUT allows and the correlator idle. The first
row is that wait for the end mark (96 clk_core cycles, 48 half-rate cycles),
the 19 stages of the end test, the capture buffer's freeze and the
handshake. The four post beats of the reset value of POST_BEATS are written
while the end test decides, so they add nothing. The last row is the
correlator's two-cycle final step and the result port's wait for an edge
shared with clk_quarter. The count assumes a valid beat in every clk_core
cycle after the end mark; the result waits for beats b+1, b+2 and the post
beats however late they come. At LANES 3, lane 0 computes two
products and transforms both. The count then exceeds even the 3,200 bound by
44%, and the workload run at LANES 3 loses bursts (run r01). At LANES 5 the fifth lane has no product in this
schedule and the count is that of LANES 4. The block is therefore built with
LANES 4 and 21 SRAMs. Its count of 3,021 in the worst case is 6% under
the bound, and the workload run measures 2,997 (run r04). The workload run measures the count
(``FIGURE burst_cycles``) from the cycle in which the bench drives the
confirm beat, so it can read one cycle more than the count above. The
sign-off goal ``bench_burst_cycles`` holds it to 3,200.

10. Power and static IR drop
============================

The power used for the static IR drop is the workload's power of the logic
plus the specification's estimates for the SRAMs. The figures below are
estimates at the typical corner (0.7 V), where sign-off takes power.

======================================================  ============
Part                                                    Power (mW)
======================================================  ============
18 x 128x64 SRAMs at 1.5 mW                             27.0
3 x 256x64 SRAMs at 2.5 mW                              7.5
Clock network and flip-flop clock pins (estimate)       4.0
Data switching (estimate)                               3.5
Leakage (estimate)                                      0.3
Total                                                   42.3
======================================================  ============

The logic estimate takes about 10,000 flip-flops with 1 fF of clock load each
(pin and tree), split 3,500 on clk_core, 5,500 on clk_half and the rest on
the slower clocks, and 40,000 other cells with about 1.2 fF of switched load
at an activity of 0.2. It is replaced by the measured power of the workload
run. At 42 mW the block draws about 60 mA, and the limit of 3% per rail is
21 mV on VDD and 21 mV on VSS, measured from the M9 pins. Each macro column
carries 11.5 mW of SRAM power, and the drop is expected to be largest over
the columns.

11. Estimates and measured figures
==================================

The figures in this document that rest on estimates are listed below with
the check that will measure them. Every measured figure is kept in the run
table and run records under ``runs/``. Figures that rest on the SRAMs'
typical-only view stay estimates after measurement.

==============================  ==================  ================================================
Figure                          Estimate            Measured by
==============================  ==================  ================================================
Placed cells                    about 50,000        82,662 at the first placement (run r03)
Standard-cell area              7,000 to 8,500 um2  10,395 um2 at synthesis (run r02)
Utilization                     49.3%               49.6% at the floorplan (run r03)
Burst cycles                    3,021               2,997 in the bench workload run (run r04)
Logic power                     7.8 mW              sign-off power check on the workload activity
Static IR drop                  within 3%           sign-off IR check
Pin to divided tree root        about 122 ps        242.5 ps at SS after the clock tree (run r06, before
                                                    the redesign of section 4.2)
Crossing arrivals               within 50 ps        crossing report at SS and FF
Hold delay at SRAM inputs       about 90 ps at FF   hold at FF after the clock tree
Flip-flops and chain length     10,000 and 650      scan insertion
==============================  ==================  ================================================

12. RTL freeze
==============

The RTL is frozen at commit 7916898. The divider flops sit in a module of
their own (``pae_clock_divider``), which the mutant check leaves alone, so
that mutants are drawn in the rest of the clock-control unit. From the
freeze on, continuous integration holds the benches to 90% of the RTL's
lines and branches (signoff's coverage check, with no exclusion). Every
later RTL change needs a reason from a report, a review or a failing test,
given in its commit message, and a bench case that fails without it. The
release notes list these changes.
