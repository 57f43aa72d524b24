# Sichuan-PAE hand-off views

This folder holds the small views of `pae` that chip integration receives:
the LEF abstract, the Liberty timing models at SS, TT and FF in `func`
mode, copies of the two mode constraints and the manifest of the whole
hand-off set. They are generated files. `make handoff` writes them from
the final database of the release run, and they are committed from that
run only. The large views (GDS, DEF, netlists and SPEF) are written to
`build/handoff` and are never committed. The manifest gives the size and
SHA-256 of every view, large ones included.

## 1. Views

The views are listed below with their source.

| File | View | Source |
|---|---|---|
| `pae.gds` | layout | copy of `build/flow/final.gds`, with the SRAMs as empty cells (the kit has no SRAM layout) |
| `pae.lef` | abstract | final database, `scripts/handoff_views.tcl` |
| `pae.def` | routed design | final database without the kept-track blockages, as the flow writes it for the GDS |
| `pae.v` | netlist without supply pins and physical cells | final database, `scripts/write_netlist.tcl` (the netlist that sign-off simulates) |
| `pae_supply.v` | netlist with supply pins and every placed cell | final database, `write_verilog -include_pwr_gnd` |
| `pae_func_SS.lib`, `_TT`, `_FF` | timing models in `func` | final database and the corner's SPEF, `scripts/handoff_model.tcl`, one corner a session |
| `pae_SS.spef`, `_TT`, `_FF` | parasitics | copies of the sign-off extraction, `build/signoff/pae/parasitics/CORNER.spef` |
| `pae_func.sdc`, `pae_shift.sdc` | constraints | copies of `constraints/` as they stand |
| `manifest.txt` | manifest | `mk/handoff.mk` |

Each generated text view names its generator in its first line. The
Liberty files carry it in the library's `comment` attribute. The sign-off
extraction uses the platform's one set of extraction rules, so the three
SPEF files are the same bytes.

The manifest has one line for each view with its file name, its size in
bytes and its SHA-256, after two comment lines.

## 2. Abstract

The abstract is a `CLASS BLOCK` macro of the die's size with its origin at
the die's lower left corner. Its pins are the DEF's pins, shape for shape.
The signal pins lie on M4 on the east and west edges and on M5 on the
north and south edges. VDD and VSS are the eight M9 straps of each net.

The obstructions are listed below by layer.

| Layer | Obstruction |
|---|---|
| M1 to M3, M6, M8 | the whole block |
| M4, M5 | the whole block except a window around each pin, one minimum spacing wide |
| M7 | the whole block except the kept tracks |
| M9 | none besides the supply pins |

Every third M7 track, counted from the west edge, is kept for the chip's
sample buses. The kept tracks lie at x = 0.016 + 0.192 n um from the
block's origin. Each is left free over the full height for the wire and
one minimum spacing on each side, 0.096 um in all. The r06 block has 861
kept tracks over its 165.24 um width. The block must be placed in R0 with
its origin a whole number of M7 pitches (0.064 um) from the chip's origin,
so that its tracks fall on the chip's.

The obstructions on M4, M5 and M7 carry `DESIGNRULEWIDTH` of the layer's
minimum width. The block's own wires next to a pin or a kept track are of
minimum width, and a wide obstruction would make the chip's router keep
0.072 um from it instead of 0.032 um on M7, which closes the kept tracks.

## 3. Timing models

Each model is written by `write_timing_model` in a session that loads one
corner only. With several corners loaded, the fast model takes the slow
clock-to-output. The arcs are port to port and carry the block's clock
insertion.

The models are written from a run-time copy of the `func` constraints
without drivers and port delays. A driving cell on a clock pin is counted
into every arc of that clock (28 to 32 ps on the clk_core arcs at SS in
run r06), and one on a data pin into the arcs of that pin (15 ps on the
setup of `grant_valid`), while the chip times its own drivers into the pin
capacitance given in the model. With the SDC's port delays and their
reference pins in place, the clock-to-output of `ring_out_valid` came out
about 64 ps late against the flat netlist at SS in run r06, although the
writer sets port delays aside.

The arcs of each interface are listed below.

| Pins | Arcs | Related pin |
|---|---|---|
| `rx_valid`, `rx_data`, `sync_in` | setup, hold | clk_core |
| `grant_valid`, `grant_onu`, `grant_start`, `grant_length` | setup, hold | clk_core |
| `grant_ready`, `result_valid`, `result_data` | clock-to-output | clk_core |
| `ring_in_valid`, `ring_in_data` | setup, hold | clk_ring |
| `ring_out_valid`, `ring_out_data` | clock-to-output | clk_ring |
| `rst_*`, `scan_in` | setup from the SDC's delay bounds | clk_core, clk_ring |
| `scan_out` | clock-to-output of its last flop | clk_core, clk_ring |

The models must be used with the following rules in mind.

1. clk_half and clk_quarter start at the bypass muxes inside the block,
   and a Liberty arc can only refer to a pin. For the model session each
   divided clock is also defined on the clk_core pin and stopped there, so
   the grant and result arcs refer to clk_core and include the divider and
   its tree. The chip must time them on the clk_core edges where its own
   divided clocks rise, which the sync pulse aligns with the block's.
   Counted in clk_core cycles at the block's pins, this takes multicycle
   paths of 4 for the grant pins (setup 4, hold 3) and of 2 for the result
   pins (setup 2, hold 1), with the chip's own written reason.
2. The arcs carry no derate and no clock uncertainty. The chip applies its
   own.
3. Each output has one clock-to-output for each edge, the latest. On
   r06 the earliest arrival at an output lies up to 28.6 ps (SS), 20.0 ps
   (TT) and 15.6 ps (FF) before it, at `result_data[3]`, which a hold check
   at the chip must allow for.
4. clk_ring carries `min_clock_tree_path` and `max_clock_tree_path` arcs
   (46.8 and 56.7 ps at SS). clk_core carries none once the divided clocks
   share its pin. With propagated clocks at the chip the arcs are used as
   they stand. With ideal clocks OpenSTA takes the ring's tree delay off
   the ring arcs.
5. The reset and scan arcs come from the SDC's bounds on asynchronous and
   scan paths. The chip times these pins with its own reset and scan
   constraints.

The writer's output is corrected in three places. The cell area is the
die area (40,956.39 um2 on r06), VDD and VSS become `pg_pin` groups with a
`voltage_map`, and the empty comment names the generator.

## 4. Constraints

The SDC copies are the sign-off constraints of the block. They source the
sign-off command's helper for `at_mean_arrival`, which counts each port
budget from the mean clock arrival at the port registers. A chip that
reads them elsewhere must give that procedure its own definition.

## 5. Checks

Each check has a target that shows it rejecting a broken input once. The
checks are listed below.

| Target | Compares | Limit |
|---|---|---|
| `handoff-check-lef` | LEF against DEF: size and origin, pin names, directions, use, layers and shapes, pins inside the die and on an edge, no M7 shape within a kept-track window, M7 obstructed elsewhere, and the abstract read by OpenROAD with the technology LEF | exact |
| `handoff-check-liberty` | at each corner, the model in a wrapper against the flat netlist `pae.v` with its SPEF, for every synchronous data pin (508 inputs, 211 outputs) | setup and hold 2 ps, clock-to-output 5 ps or 2% (the larger) |
| `handoff-check-lef-fails` | a copy of the abstract with one pin renamed, one direction and one layer changed, one pin moved off the die and an M7 obstruction across a kept track | five named failures |
| `handoff-check-liberty-fails` | a copy of the SS model with one setup and one clock-to-output 30 ps late and the arcs of `ring_in_valid` removed | three named misses |

Both sides of the timing check use the same launch, a virtual clock at
time 0 whose period is a multiple of every clock period, and measure each
input's setup and hold as the capture time less the slack, and each
output's clock-to-output at 10 fF, the specification's port load. The flat side
uses the run-time constraints of the models, without derates and
uncertainty. The model side links `pae` from the model with propagated
clocks, as a chip after its tree. Yosys must also read each model.

The limits follow from what the tools reach. Model and flat timing share
the delay calculator and the parasitics, and on r06 every input arc agrees
to 0.01 ps except the setup of `grant_valid`, which the writer puts 1.7 ps
(SS), 1.1 ps (TT) and 0.9 ps (FF) below the flat figure. For an output the
writer evaluates the last driver's table again at the chip's load, but the
wire between that driver and the pin keeps the delay it had without load.
The error therefore grows with the pin wire. At SS on r06 it is 0.3 ps for
`result_valid` (0.1 fF of wire), 1.8 ps for `ring_out_valid` (4.5 fF),
5.1 ps for `grant_ready` (6.5 fF) and 25.4 ps for `result_data[8]`
(21.8 fF). The 2% limit, 10 ps on a 500 ps arc, is under half of the 5%
derate that the chip puts on every arc, and it rejects long unbuffered
pin wires.

## 6. Results

The committed LEF, Liberty, SDC and manifest are those of run r24, the
release run of 1.6 (tag v1.6, commit eb01ff4, its clock trees to GDS
built on the placement of runs r22 and r23), written by `make handoff`
from its final database and sign-off's extraction; `make handoff` took
491 s, the LEF check passed (the LEF equals runs r21's to r23's byte for
byte) and the Liberty check passed on 2,454 arcs at SS, TT and FF. The
figures below in this section are those of run r19, release 1.2 (tag
v1.2, commit b3e49a0), whose views release 1.2 carries. Release 1.5 (tag
v1.5, commit 76b36f7) carried the views of run r23, release 1.4 (tag
v1.4, commit 2df9ade) those of run r22, release 1.3 (tag v1.3, commit
cc8c489) those of run r21, release 1.1 (tag v1.1, commit 9974488) those of run r13 and release
1.0 (tag v1.0, commit a61ca4e) those of run r10.
Against run r13 the port buffers stand at their pins (within 1.67 um of
wire), the south test pins sit about 5 um east, and the clock tree
changed (integration notes, section 3.3). The block is not signed off
(see the README's open items), so the models carry the timing of a design
with open items. Both checks passed on them.

The abstract passed its check with 761 pins (east M4 145, north M5 195,
south M5 34, west M4 385), 775 pin shapes and 861 kept tracks. The timing
check passed on 2,454 arcs at each corner. The largest differences between
model and flat netlist are listed below (ps).

| Check | SS | TT | FF |
|---|---|---|---|
| Setup and hold, input arcs, largest difference | 0.01 | 0.01 | 0.01 |
| Clock-to-output, worst difference | -0.04 (`ring_out_data[11]`) | -0.04 (`ring_out_data[12]`) | -0.04 (`ring_out_data[53]`, `grant_ready`) |
| Earliest clock-to-output before the latest | 27.33 (`result_data[7]`) | 20.11 (`result_data[11]`) | 15.90 (`result_data[11]`) |
| Arcs over the limit | 0 | 0 | 0 |

The run times on this machine, beside the release sign-off run of run
r19, were 367 s for `make handoff` (one thread a model, 1.37 GB), 1 s for
`make handoff-check-lef` and 646 s for `make handoff-check-liberty`.

On run r06, before the flow buffered its ports, 20 to 24 `result_data`
arcs a corner missed the clock-to-output limit by up to 30 ps (its
`result_data[8]` drove 21.8 fF of pin wire from a BUFx2); that is why the
limit rejects long unbuffered pin wires.

## 7. Not covered

The GDS is copied and not compared with the other views here, since
sign-off's DRC and LVS judge it against the database. The SPEF is checked
only in that it annotates every driver of `pae.v`. There is no model of
the `shift` mode. The abstract has been read by OpenROAD but not used in a
chip-level route, so the kept-track windows and `DESIGNRULEWIDTH` have not
been tried by a chip router.

## 8. Use

The targets read the final database, GDS and SPEF as they stand and never
start the flow. The variables `HANDOFF_DB`, `HANDOFF_GDS`,
`HANDOFF_SPEF_DIR`, `HANDOFF_OUT` and `HANDOFF_COMMIT` point them
elsewhere.

    make -j2 handoff
    make -j2 handoff-check-lef handoff-check-liberty
    make handoff-check-lef-fails handoff-check-liberty-fails
