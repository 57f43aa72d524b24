.. ============================================================================
.. integration.rst -- chip integration notes for pae
.. ============================================================================

==========================================
Sichuan-PAE integration notes
==========================================

1. Block
========

``pae`` is one flat ASAP7 block, placed once for each upstream port of the
OLT receiver. It takes clk_core (1.0 GHz) and clk_ring (100 MHz) from the
chip and divides clk_core by 2 and 4 into clk_half and clk_quarter. The
chip's sync pulse aligns these dividers with the chip's own, so the result
port shares its clock phase with the equalizer and the grant port with the
burst MAC. The die is 165.24 um wide and 247.86 um tall (40,956 um2, frozen
with the RTL) and holds 21 SRAM macros. Signals are routed on M2 to M7, and
M8 and M9 carry power only. Ports, registers and behaviour are given in the
interface specification, and sizes, clocking and floorplan in the design
specification.

The block is not signed off: release 1.6 is tagged with the open items of
section 11. Its views in ``handoff`` and the figures below come from run
r24, the release run of 1.6 (commit eb01ff4: clock trees to GDS on the
placement of runs r22 and r23, with the crossing round after the hold
ECO; sign-off at the same flow).

2. Pins
=======

2.1 Pins by side
----------------

The 759 signal pins lie on the four die edges, on M4 at the east and west
and on M5 at the north and south. They are listed below with their
positions in run r24 (the same as in runs r15 to r23; its LEF equals runs r21's to r23's byte for byte), measured from the die origin at the lower left. Each
pin but clk_core and clk_ring has a port buffer in the row beside it,
within 5 um of wire (design specification, section 7.3), and no pin faces
a macro that stands on a core edge.

=====  =====  ===========================================  =====  =====================
Side   Layer  Pins                                         Count  Position (r24, um)
=====  =====  ===========================================  =====  =====================
West   M4     rx_data[383:0], rx_valid                     385    y 16.0 to 126.6
North  M5     grant_valid, grant_onu, grant_start,         58     x 57.8 to 74.2
              grant_length, grant_ready
North  M5     clk_core, clk_ring, sync_in, rst_core_n,     7      x 81.7 to 83.4
              rst_half_n, rst_quarter_n, rst_ring_n
North  M5     ring_in_valid, ring_in_data[63:0],           130    x 91.2 to 128.3
              ring_out_valid, ring_out_data[63:0]
East   M4     result_valid, result_data[143:0]             145    y 115.9 to 157.4
South  M5     scan_in[15:0]                                16     x 0.7 to 5.1
South  M5     test_mode, scan_en, scan_out[15:0]           18     x 85.1 to 90.0
=====  =====  ===========================================  =====  =====================

The block's supply pins are described in section 7.

2.2 Port budgets
----------------

Every budget is counted from the clock edge as it arrives at the mean of
the block's port registers for that interface, so the chip must launch and
capture these ports on registers balanced to that arrival (section 3.2).
Each input is timed as if driven by a BUFx4_ASAP7_75t_L and each output as
if it drives 10 fF. All minimum delays are 0 ps, so the chip must hold
every input until the block's port registers have taken it and must need no
hold time after the block's output changes. The budgets are listed below.

=================================================  ===========  ================  =============================================
Ports                                              Clock        Budget outside    The chip must
=================================================  ===========  ================  =============================================
rx_valid, rx_data, sync_in                         clk_core     input 450 ps      deliver each input within 450 ps of the edge
result_valid, result_data                          clk_half     output 800 ps     use at most 800 ps for wire and setup
grant_valid, grant_onu, grant_start, grant_length  clk_quarter  input 2.0 ns      deliver each input within 2.0 ns
grant_ready                                        clk_quarter  output 2.0 ns     use at most 2.0 ns for wire and setup
ring_in_valid, ring_in_data                        clk_ring     input 5.0 ns      deliver each input within 5.0 ns
ring_out_valid, ring_out_data                      clk_ring     output 5.0 ns     use at most 5.0 ns for wire and setup
rst_core_n, rst_half_n, rst_quarter_n, rst_ring_n  none         asynchronous      keep the pulse and sync rules of section 4
scan_in, scan_out                                  clk_core,    5.0 ns each way   drive and strobe at the shift rate
                                                   clk_ring     in ``shift``      (section 5)
test_mode, scan_en                                 none         static            hold both low in ``func``
=================================================  ===========  ================  =============================================

In ``shift`` the sample, grant and result ports are also timed on clk_core
with 5.0 ns each way. The result port is timed against clk_half and the
grant port against clk_quarter, so the equalizer and the MAC must capture
and launch on divided clocks made by dividers that the same sync pulse
aligns.

3. Clocks
=========

3.1 Clocks and modes
--------------------

The block's clocks are listed below under the names of its constraints.

===========  =====================  =======  ========  ==================================
Clock        Source                 func     shift     Logic
===========  =====================  =======  ========  ==================================
clk_core     pin clk_core           1.0 ns   10 ns     ingress, capture, detector
clk_half     clk_core divided by 2  2.0 ns   clk_core  correlator, result port
clk_quarter  clk_core divided by 4  4.0 ns   clk_core  grant port, context, configuration
clk_ring     pin clk_ring           10 ns    10 ns     ring node
===========  =====================  =======  ========  ==================================

clk_ring is asynchronous to clk_core. In ``shift`` (test_mode and scan_en
high) the bypass muxes pass clk_core, so every core-derived register is
clocked by clk_core.

3.2 Insertion delay
-------------------

The chip balances its own registers on these ports against the block's
clock latency. The figures below were measured by the clock check on the
final database of run r24 with sign-off's extracted parasitics, as late
arrivals with the 5% derate, from the clock pin to the register and SRAM
clock pins (ps).

===========  ============  ============  ============  ============
Clock        SS mean       SS latest     FF mean       FF latest
===========  ============  ============  ============  ============
clk_core     351.4         383.8         234.2         281.5
clk_half     368.6         403.9         245.4         278.1
clk_quarter  381.3         395.9         235.0         248.2
clk_ring     85.3          89.6          55.3          59.1
===========  ============  ============  ============  ============

In ``shift`` the three core-derived trees form one clock whose leaves
spread from 326.1 to 387.2 ps at SS and from 216.6 to 281.5 ps at FF (run
r24), 61.2 and 64.9 ps against the skew limit of 80 ps. The divided clocks
meet the specification's 420 ps at SS, and clk_core misses its 350 ps by
33.8 ps. The Liberty models in ``handoff`` carry the
latency that the chip must use.

3.3 Clock distribution as built
-------------------------------

The clock distribution of run r24 is built by the flow's tree stage
(``flow/cts.tcl``) and the crossing round after the hold ECO
(``flow/eco_crossing.tcl``) in the order below; the arrivals per level
are those of ``make clock-levels`` on run r24's final database and
sign-off's extraction (SS, late, with the derate, ps).

* Generation. clk_core enters on M5 at the north edge and drives, at the
  pin, the clk_core root buffer (BUFx16f) and a generation buffer
  (BUFx12f) that clocks the three divider flops and the bypass legs. Each
  divided clock leaves its bypass mux (AO22x2) into a root buffer beside
  it (BUFx24 for clk_half, BUFx16f for clk_quarter).
  The clock edge reaches the input of the clk_half root buffer at 111.6
  ps and that of the clk_quarter root buffer at 112.0 ps (the clk_core
  root buffer's at 11.0 ps).
* Trees. The tree builder builds one tree per clock root and per clock
  gate, with leaves of at most 45 registers within 30 um. The tree stage
  then splits every leaf of two sinks or more whose sinks span more than
  25 um until each part spans 25 um or less, and every leaf of more than
  30 sinks in two; leaf buffers are BUFx12, and branch drivers whose slew
  is high are upsized to BUFx24. The four lane clock gates of the
  correlator and the detector's gate stand inside their trees as taps
  (the clk_half taps, the four lane gates, at 243.8 ps mean; the
  detector's gate on clk_core at 162.4 ps).
* SRAMs. Each SRAM clock pin has a BUFx16f of its own beside it, fed from
  the net above its nearest register leaf. Capture banks 3 to 5 take one,
  two and one delay stages, so that they arrive with the clk_half
  registers that their read data reaches, and no SRAM is delayed past the
  latest register of its own clock; the clk_core reset synchronizer's
  output register, which launches into the correlator's SRAMs, takes one
  delay stage on its own clock pin. The clk_half reset synchronizer's
  output register (``u_reset_sync.half_reset``), which launches into
  clk_core and clk_quarter registers, has a leaf buffer (BUFx4f) of its
  own, fed from the net above its former leaf, so that it arrives about
  15 ps earlier than that late leaf (placement estimates).
* Balance. The branches of each clock are brought within 15 ps of its
  latest branch, the clk_core root is padded by two delay stages and
  the clk_quarter root by five, so
  that the three core-derived means meet within 15 ps at SS and FF
  (placement estimates); the clk_quarter root then takes one half stage
  (BUFx4f) more, which brings its mean from 18 ps before clk_core's at FF
  to 10 ps before it, and from level to 14 ps after it at SS. Each
  clk_core leaf whose registers arrive more than 9 ps before the clock's
  mean then takes the full (BUFx4) and half (BUFx4f) delay stages that
  bring it nearest the mean: 7 full and 34 half stages in run r24.
* Crossing round. After routing and the hold ECO, a register whose sync
  pair with another core-derived clock exceeds 48 ps on sign-off's
  extraction gets a BUFx4f ahead of its clock pin. In run r24 one
  register took one: ``u_result_port.abort_tag[1]`` (clk_core), about 18
  ps later at SS than its leaf.

Arrivals at the input pins of each level (SS, late, with the derate,
mean / latest, ps):

=============================  ===============  ===============  ===============
Level                          clk_core         clk_half         clk_quarter
=============================  ===============  ===============  ===============
Root buffer                    11.0             111.6            112.0
Clock gate taps                162.4 (1 gate)   243.8 / 252.8    none
Delay stages                   288.9 / 344.1    none             191.0 / 253.6
SRAM clock buffers             330.0 / 339.3    330.4 / 345.2    350.9
Registers                      351.3 / 383.8    368.6 / 403.9    381.3 / 395.9
SRAM clock pins                365.7 / 381.4    367.6 / 385.4    385.9
=============================  ===============  ===============  ===============

The 48 delay stages of clk_core are the two at its root, the 41 of the
leaf balance, the one on the launch register's clock pin and the four of
the capture banks; the six of clk_quarter are the five full stages and
the half stage at its root. The crossing round's cell ahead of
``u_result_port.abort_tag[1]`` is not one of the 48.

The clk_core registers must arrive with the clk_half ones: in ``shift`` the
three trees form one clock with an 80 ps skew limit, and every crossing
pair of two core-derived clocks must lie within 50 ps (the crossing report
beside these notes; 47.6 ps at SS at most in run r24). This padding is
what puts the latest clk_core leaf over the specification's 350 ps.

4. Sync pulse and resets
========================

4.1 Sync pulse
--------------

sync_in is a one-cycle pulse on clk_core. The clk_core edge at which it is
sampled is edge 0, and while the three core-derived resets are asserted,
edge 2 becomes a common rising edge of clk_half and clk_quarter and the time
base and symbol count restart from zero. The chip must guarantee the
following:

* At least one pulse falls while rst_core_n, rst_half_n and rst_quarter_n
  are all asserted, and the pulse that loads the dividers comes at least 16
  clk_core cycles after the last of the three was asserted.
* Later pulses follow at intervals that are a multiple of four clk_core
  cycles.
* No pulse falls within four clk_core cycles of an edge of rst_core_n,
  rst_half_n or rst_quarter_n. A pulse exactly four cycles after an edge is
  inside this keep-out, and the clock-control unit's own assertion flags it.
* The MAC starts its time base from the same pulse, because grant_start is a
  time on the block's time base.

A later pulse whose phase does not match the dividers sets STATUS bit 0 and
moves nothing. The phase simulation releases the resets at all 16 phases of
a 16-cycle sync interval and shows the divided clocks rising in the same
phase every time. Its result is kept with these notes as the divider phase
simulation.

4.2 Resets
----------

Every reset pin is asynchronous and active low, and each domain can be reset
alone, in any order. The effect of each reset alone is given in section 8
of the interface specification. A pin is sampled by two-flop synchronizers,
so each pulse must last at least four cycles of the slowest clock that
samples it. The shortest pulses are listed below.

=============  ===============================  ===============
Pin            Sampled on                       Shortest pulse
=============  ===============================  ===============
rst_core_n     clk_core                         4 ns
rst_half_n     clk_half, clk_core               8 ns
rst_quarter_n  clk_quarter, clk_core, clk_ring  40 ns
rst_ring_n     clk_ring, clk_quarter            40 ns
=============  ===============================  ===============

At power-up the clocks must run while all four resets are asserted, the sync
pulse must fall inside that interval under the rules of section 4.1, and
the resets may then be released in any order. A transfer offered in the
first cycle after a domain leaves reset is handled normally.

test_mode may change only while clk_core is stopped. After it falls, all
three core-derived resets must be asserted and a sync pulse sent before they
are released, because the bypass mux can pass a runt pulse when its select
moves under a running clock, and the dividers and the phase count can
disagree after a shift.

5. Scan
=======

The design is full scan, with 16 chains that start at scan_in[i] and end at
scan_out[i]. ``shift`` holds test_mode and scan_en high and runs clk_core
and clk_ring at 100 MHz. Chains 0 to 14 shift on clk_core and chain 15 on
clk_ring. scan_en also opens every clock gate. The chains of run r24 are
listed below, as its scan shift check read them from the final database.

=======  ======================  =====================  ===========
Chains   Logic (clock in func)   Flip-flops per chain   Flip-flops
=======  ======================  =====================  ===========
0 to 7   clk_core                629 or 630             5,034
8 to 13  clk_half                703                    4,218
14       clk_quarter             943                    943
15       clk_ring                315                    315
=======  ======================  =====================  ===========

A full load takes 943 shift cycles, 9.43 us at 100 MHz. The three divider
flip-flops stay out of the chains, because a scan mux would sit in the
divided clock path. The dividers are covered by the phase simulation and
the bypass.
The scan ports have 5.0 ns each way in ``shift``, which leaves the other
half of the 10 ns period to the chip's scan routing and pads.

6. Routing layers and kept M7 tracks
====================================

Signals use M2 to M7. Every third M7 track is kept free over the whole
block for the chip's sample buses. M7 tracks are vertical at
x = 0.016 + 0.064 k um from the die origin, and the kept tracks are those
with k a multiple of 3, at x = 0.016 + 0.192 n um. The r06 die holds 2,582
M7 tracks, of which 861 are kept (n from 0 to 860). Nothing of the block
lies on a kept track, neither signal, clock nor supply. The floorplan
places a routing blockage on each, and the power grid's M7 straps sit on
the tracks just east of a kept track.

The chip must place the block in R0 with its origin a whole number of M7
pitches (0.064 um) from the chip's M7 track origin, which puts the block's
M7 tracks on the chip's. Other orientations have not been checked against
the kept tracks. The LEF abstract obstructs M1 to M6 over the whole block
and M7 everywhere except the kept tracks. The block's parasitics do not
include the chip's wires on the kept tracks, and their coupling to the
block's M7 wires must be checked at chip level.

7. Power
========

7.1 Supply pins and grid
------------------------

The block's supply pins are VDD and VSS, which are its vertical M9 straps
(8 of each in run r06). The chip's grid must connect to every strap. The
grid layers are listed below.

=====  ======================================  ==========  ==========
Layer  Shapes                                  Width (um)  Pitch (um)
=====  ======================================  ==========  ==========
M1     rails along the cell rows               0.018       row
M2     rails along the cell rows               0.018       row
M5     straps, also over every SRAM to reach   0.120       5.4
       its M4 supply pins
M6     straps                                  0.288       5.4
M7     one-track straps beside the kept        track       5.376
       tracks
M8     straps                                  1.6         10.8
M9     straps, the block's supply pins         1.6         21.6
=====  ======================================  ==========  ==========

7.2 IR drop
-----------

The specification allows a static drop of 3% on each rail, measured from
the block's M9 pins to its cells at the power of the workload run at TT
(0.7 V), which is 21 mV on VDD and 21 mV on VSS. The block is one level,
so all of it is the block's share. The chip's drop from its supply to the
block's pins adds to it and must be budgeted at chip level within the
chip's own limit.

The SRAMs have no power view that the workload can drive, so each is taken
at the specification's estimate, 1.5 mW for each of the 18 fakeram7_128x64
and 2.5 mW for each of the 3 fakeram_256x64, 34.5 mW in all. The design
specification (section 10) estimates about 42 mW for the whole block, about
60 mA. Sign-off's power and IR checks cannot run, because they simulate
the final netlist without delays and the workload then fails at start-up.
The project's own estimates take their place. On run r24 the workload
draws 44.0 mW at TT (9.5 mW of logic with its own activity, 34.5 mW of
SRAM estimates), and the static drop from the 8 M9 pins of each rail is
6.29 mV (0.90%) on VDD and 6.35 mV (0.91%) on VSS.

8. SRAMs
========

The block holds 21 SRAMs of the kit's example macros in three columns.
They are listed below with the x position of each column in runs r07 to r24
(the floorplan stages have not changed since run r07), where
each column stands on the south core edge with 2.16 um between stacked
macros (abutted in run r06).

=======================  ============================================  ===============  =====  =========  ===========
Group                    Instances                                     Macro            Count  x (um)     Orientation
=======================  ============================================  ===============  =====  =========  ===========
Capture banks            u_capture.g_bank[0..5].u_sram.u_ram           fakeram7_128x64  6      18.36      MY
Context                  u_context.u_sram.u_ram                        fakeram_256x64   1      18.36      MY
Work banks, lanes 0-2    u_correlator.g_lane[0..2].u_lane.u_bank_a     fakeram7_128x64  6      65.69      MY
                         and u_bank_b, each with .u_ram
Template 0               u_correlator.g_template[0].u_template.u_ram   fakeram_256x64   1      65.69      MY
Work banks, lane 3       u_correlator.g_lane[3].u_lane.u_bank_a and    fakeram7_128x64  2      130.23     R0
                         u_bank_b, each with .u_ram
Spectra banks            u_correlator.g_spectra[0..3].u_spectra.u_ram  fakeram7_128x64  4      130.23     R0
Template 1               u_correlator.g_template[1].u_template.u_ram   fakeram_256x64   1      130.23     R0
=======================  ============================================  ===============  =====  =========  ===========

The macros have a typical Liberty view only, so their timing carries a
10% derate in every corner and their power is an estimate. Every timing and
power figure that involves them is an estimate in all views. The GDS holds
them as empty cells, and the chip must merge the macro layouts of its SRAM
supplier.

9. Ring master
==============

At most two ring masters may address one node, and each keeps at most one
request outstanding for it and repeats it after a time-out. Flits can be
lost without a response in two cases: the node drops every flit while
rst_ring_n is asserted, and a request that reaches the node while it sees
clk_quarter in reset is dropped. A request in the crossing at a clk_quarter
reset is executed after the release, and may have taken effect before it as
well. Every request is idempotent, so a repeated one does no harm.

The time-out must be longer than the slowest response. That is a template
write to a page that a burst holds, which waits until that burst's result is
sent, up to 6.4 us after its confirm at LANES 4 (the block as built) and
about 9.3 us at LANES 3. The master's time-out must therefore be at least
7 us plus the round trip of the ring at LANES 4, and 10 us plus the round
trip at LANES 3.

Context and template words are written as two flits, CTX_LO before CTX_HI
and template bin j before bin j + 128. When the second flit gets an error
response, the master must send both flits again, because a clk_quarter reset
between them clears the staged first flit.

10. Views
=========

Every view is rebuilt from the committed files and the installed tools.
The make targets are listed below in the order in which they run.

========================================  ========================================================
Target                                    Writes
========================================  ========================================================
``make signoff THREADS=8``                every stage from synthesis to the final database, the
                                          GDS and the final netlist under ``build/flow``, then
                                          sign-off (with its extracted SPEF at SS, TT and FF) and
                                          the project's own checks
``make handoff``                          from that database and extraction, the GDS, LEF
                                          abstract, DEF, netlist, Liberty model of ``func`` at
                                          SS, TT and FF, SPEF and the SDC of both modes, with a
                                          manifest, in ``build/handoff``, and copies of the LEF,
                                          Liberty, SDC and manifest in ``handoff``
``make crossing-doc CROSSING_RUN=R``      the crossing report and its full list of register pairs
                                          in ``doc``, from the final database and the SPEF folder
``make phase-doc NETLIST=N PHASE_RUN=R``  the divider phase simulation result in ``doc``, on the
                                          RTL and the final netlist N of run R
``make release RUN=R``                    the three targets above, the checks of the LEF and
                                          Liberty views, the routed picture, the clock levels
                                          and the hold buffer count, beside a sign-off run with
                                          the release bars in ``build/signoff-release``, with
                                          the result of each step in ``build/release/steps.txt``
========================================  ========================================================

The crossing report and the phase simulation result are kept in ``doc``
beside these notes, each written by its generator and naming its run, both
from run r24. The hand-off's small views of run r24 (LEF, Liberty, SDC and
the manifest) are committed in ``handoff``.

11. Open items
==============

The items below stand open for integration. Every miss of the sign-off
checks stands in the project's pending list with its figure.

* The block is not signed off. On run r24 sign-off ends SIGNOFF OPEN:
  every check passes but gatesim, power and IR drop, which cannot run (see
  section 7.2).
* The clk_core insertion at SS is 383.8 ps against the specification's
  350 ps in run r24 (sections 3.2 and 3.3); every skew is met, the merged
  trees of ``shift`` at 64.9 ps at FF. The chip must balance against the
  clock arcs of the hand-off's Liberty models (run r24), and not against
  the limit.
* Power and static IR drop rest on the project's own estimates, since
  sign-off's checks cannot run the workload (section 7.2).
* The phase simulation passes on the RTL and on the final netlist of run
  r24 (the divider phase simulation result beside these notes).
