.. ============================================================================
.. integration.rst -- chip integration notes for pae
.. ============================================================================

==========================================
Sichuan-PAE integration notes
==========================================

1. Block
========

``pae`` is one flat ASAP7 block of 150.0 um by 225.0 um, placed once for each
upstream port. It takes clk_core and clk_ring from the chip and makes
clk_half and clk_quarter inside by dividing clk_core by 2 and 4. The chip's
sync pulse aligns these dividers with the chip's dividers, and the block's
result and grant ports share their clock phase with the equalizer and the
burst MAC. Signals are routed on M1 to M7, and M8 and M9 carry power. Ports, registers
and behaviour are given in the interface specification, and sizes, clocking
and floorplan in the design specification.

2. Pins
=======

The pins are listed below by interface. Budgets are the time left outside the
block, counted from the mean clock arrival at the block's port registers, and
all minimum delays are 0 ps. Each input is assumed to be driven by a
BUFx4_ASAP7_75t_L and each output to drive 10 fF.

=========  ===================================================  =====  ==============  ===========  ==================
Interface  Pins                                                 Count  Edge            Clock        Budget outside
=========  ===================================================  =====  ==============  ===========  ==================
Samples    rx_valid, rx_data[383:0]                             385    west            clk_core     input 450 ps
Sync       sync_in                                              1      north, middle   clk_core     input 450 ps
Clocks     clk_core, clk_ring                                   2      north, middle
Resets     rst_core_n, rst_half_n, rst_quarter_n, rst_ring_n    4      north, middle   none         asynchronous
Grants     grant_valid, grant_onu[7:0], grant_start[31:0],      58     north, west     clk_quarter  2.0 ns each way
           grant_length[15:0], grant_ready                             half
Ring       ring_in_valid, ring_in_data[63:0], ring_out_valid,   130    north, east     clk_ring     5.0 ns each way
           ring_out_data[63:0]                                         half
Results    result_valid, result_data[143:0]                     145    east            clk_half     output 800 ps
Test       test_mode, scan_en, scan_in[15:0], scan_out[15:0]    34     south           clk_core     5.0 ns each way,
                                                                                                    ``shift`` only
=========  ===================================================  =====  ==============  ===========  ==================

Pins on the east and west edges are on M4, and those on the north and south
edges on M5. scan_in[15] and scan_out[15] belong to the clk_ring chain. In
``func`` test_mode and scan_en must be held low.

The result port is timed against clk_half and the grant port against
clk_quarter. The equalizer and the MAC must therefore capture and launch on
divided clocks made by dividers that the same sync pulse aligns.

3. Clocks and sync
==================

clk_core runs at 1.0 GHz in ``func`` and 100 MHz in ``shift``. clk_ring runs
at 100 MHz in both modes and is asynchronous to clk_core. The insertion
delay targets of the block are given in the design specification, section
4.4, and the Liberty model gives the measured figures.

sync_in is a one-cycle pulse on clk_core. The chip must send it as follows:

* At least once while rst_core_n, rst_half_n and rst_quarter_n are all
  asserted. This pulse loads the divider phase and clears the time base and
  the symbol count.
* Afterwards only at intervals that are a multiple of four clk_core cycles.
* Not within four clk_core cycles of an edge of rst_core_n, rst_half_n or
  rst_quarter_n. A pulse exactly four cycles after an edge is inside this
  keep-out, and the clock-control unit's own assertion flags it.

The MAC must start its time base from the same pulse, because grant_start is
a time on the block's time base. A later pulse whose phase
does not match sets STATUS bit 0 and moves nothing.

4. Resets
=========

Every reset pin is asynchronous and active low, and each domain can be reset
alone, in any order. The effect of each reset is given in section 8 of the
interface specification. A reset pin is sampled by two-flop synchronizers,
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
pulse must fall inside that interval under the rules of section 3, and the
resets may then be released in any order. A transfer offered in the first
cycle after a reset ends is handled normally.

5. Ring master
==============

The ring master keeps at most one request outstanding for each node and
repeats it after a time-out. Flits can be lost without a response in two
cases: the node drops every flit while rst_ring_n is asserted, and a request
in the crossing is dropped when clk_quarter is reset. Every request is
idempotent, and a repeated one does no harm.

The time-out must be longer than the slowest response. That is a template
write to a page that a burst holds, which waits until that burst's result is
sent, up to 6.4 us after its confirm. The master's time-out must therefore be
at least 7 us plus the round trip of the ring.

Context and template words are written as two flits, CTX_LO before CTX_HI
and template bin j before bin j + 128. When the second flit gets an error
response, the master must send both flits again, because a clk_quarter reset
between them clears the staged first flit.

6. Kept M7 tracks
=================

Every third M7 track is kept free over the whole block for the chip's sample
buses. The kept tracks lie at x = 0.016 + 0.192 n um from the block origin
(n from 0 to 781), on the platform's M7 track grid. The chip must place the
block in R0 with its origin a whole number of M7 pitches (0.064 um) from the
chip's origin, which puts the block's M7 tracks on the chip's. Other
orientations have not been checked against the kept tracks.

The LEF abstract obstructs M1 to M6 over the whole block and M7 everywhere
except the kept tracks. The block's parasitics do not include the chip's
wires on the kept tracks, and their coupling to the block's M7 wires must be
checked at chip level.

7. Power
========

The block's supply pins are VDD and VSS, and they are its M9 straps. The
chip's grid must connect to each strap. The block's static drop of at most
3% per rail is measured from these pins, and the chip's drop to them
adds to it and must be budgeted at chip level. The block draws about 42 mW
(estimate, design specification, section 10).

8. Views
========

The views handed over are listed below. The Makefile builds each one from
the routed database, and none is kept in the repository.

=================  ========================================================
View               Contents
=================  ========================================================
GDS                the routed layout
LEF abstract       outline, pins, supply straps and obstructions, with the
                   kept M7 tracks free
Liberty            timing model of the block at the SS and FF corners in
                   ``func``
Netlist            the final Verilog netlist
SPEF               parasitics extracted from the routed layout
SDC                ``func`` and ``shift`` constraints, with a reason for each
                   exception
Crossing report    every path between two core-derived clocks, with its
                   slack at SS and FF and its clock arrivals
=================  ========================================================

9. Not yet available
====================

No routed database has been built yet, and none of the views above exists.
The figures in this document that are not limits are estimates from the
design specification. The SRAMs have only a typical view, and their timing
and power stay estimates in all views. How the Liberty model expresses the
ports on clk_half and clk_quarter will be checked when it is first built.
