# Sichuan-PAE

Sichuan-PAE is the burst-mode preamble acquisition engine of one upstream
port of a coherent PON OLT receiver. It watches a symbol-spaced copy of the
upstream samples (16 symbols of each polarization per clk_core cycle), finds
the preamble of each granted burst with a delay-and-correlate plateau detector
and a memory-based FFT correlator, and returns the burst's timing, coarse
frequency offset and 2x2 polarization estimate. It is one flat block, `pae`,
in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 21 SRAM macros and four
clocks (clk_core, clk_half, clk_quarter, clk_ring).

![Routed layout](runs/routed.png)

The picture is the routed design of run r10 (commit a61ca4e): signal
wires on M2 (light blue) to M7 (violet), the M6 supply straps in red, and
the three SRAM columns in grey, their macros 2.16 um apart, with the
ingress strip at the west edge and the logic of the detector and
correlator between the columns.

**Status: not signed off. Release 1.0 is tagged (v1.0, commit a61ca4e)
with open items.** Run r10 built commit a61ca4e from an empty build folder
in a clean clone, from synthesis to GDS, and ran `make signoff`: the
sign-off run inside it ends **SIGNOFF OPEN** (24 checks pass; gatesim,
power and IR drop are `tool:` rows, and the clock slew check misses on 10
pins of one clock leaf, 66.44 ps against 60 ps at TT). `signoff run
signoff/pae.toml --release` on the same build ends **SIGNOFF FAIL** (25 checks pass; gatesim, power, ir and clocks, the open rows, fail),
since the release bars allow nothing open. Setup and hold are met in both
modes at SS, TT and FF, and routing, DRC, LVS, the RTL comparison and the
crossing structure pass. Of the own checks, the clk_core insertion delay
(403.9 ps against 350 ps at SS) and the crossing arrival target (10 pairs
up to 54.2 ps against 50 ps at SS) fail. The run record is
`runs/r10_release.rst`; the release notes are `doc/release-1.0.rst`.

## Targets and measured results

Each figure names the run that made it; run records are in `runs/`. The
r10 figures come from `make signoff THREADS=12` (signoff 1.6d, extracted
parasitics) at commit a61ca4e, in a clean clone with an empty build folder,
and the project's own checks on the final database of run r10.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Confirm to result (bench_burst_cycles) | 3,200 clk_half cycles, 5% margin | 2,997 | r10, a61ca4e |
| Bench runs | all pass | 16 of 16 items | r10, a61ca4e |
| Line and branch coverage | 90% | 97.96% lines, 96.71% branches | r10, a61ca4e |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | r10, a61ca4e |
| Cells | about 88,000 planned (revised), 100,000 ceiling | 76,815 logic cells, 88,132 placed (6,445 of them hold buffers, 22 ECO delay cells) | r10, a61ca4e |
| Die | frozen 165.24 x 247.86 um, at most 40,960 um2 | 40,956 um2 | r10, a61ca4e |
| Setup, func, SS / TT / FF | no negative slack | +19.7 / +301.9 / +367.7 ps | r10, a61ca4e |
| Setup, shift, SS / TT / FF | no negative slack | +929.8 / +953.6 / +965.0 ps | r10, a61ca4e |
| Hold, func, SS / TT / FF | no negative slack | +24.3 / +14.2 / +4.5 ps | r10, a61ca4e |
| Hold, shift, SS / TT / FF | no negative slack | +6.5 / +3.1 / +4.5 ps | r10, a61ca4e |
| Clock slew at the registers (TT) | 60 ps | 66.44 ps on 10 of 10,391 pins, all on one leaf (open) | r10, a61ca4e |
| RTL comparison (signoff rtl) | every register proved | 7 of 7 items pass; 10,590 of 10,595 registers' next states proved, 5 compare points rest on 64 random runs of 20,000 cycles | r10, a61ca4e |
| Data slew | 320 ps | 277.7 ps worst at SS, 0 pins over | r10, a61ca4e |
| Port registers against their mean arrival | 5% of the period or 30 ps | 38.6 ps at SS on clk_core (passes at 50 ps) | r10, a61ca4e |
| Routing markers, shorts, opens | none | 0, 0, 0 | r10, a61ca4e |
| DRC (flow deck, windows) | no marker outside the stock rules | 0 | r10, a61ca4e |
| LVS (metal trace) | clean | clean | r10, a61ca4e |
| Insertion delay, func (own check), clk_core / clk_half / clk_quarter | 350 ps clk_core, 420 ps divided | SS 403.9 / 401.5 / 411.2 ps (clk_core open); FF 282.6 / 276.4 / 257.7 ps | r10, a61ca4e |
| Skew per clock (own check) | 80 ps | func SS 66.7 / 55.4 / 25.1 ps; shift SS 74.9 ps over the merged trees; FF passes | r10, a61ca4e |
| Crossing arrivals (own check) | 50 ps at SS and FF | SS 54.2 ps on 10 of 1,545 clk_core to clk_half pairs (open), FF 43.6 ps | r10, a61ca4e |
| SLVT share (own check) | 28% of cells | 6.97% of logic cells | r10, a61ca4e |
| Scan shift, netlist simulation, four-state and phase simulations (own checks) | pass | all 16 chains with 0 errors; 48 of 48 netlist runs; four-state pass; phase pass on the RTL and the netlist | r10, a61ca4e |
| Power (own stand-in, TT) | estimate (42.3 mW in the specification) | 43.4 mW: logic 8.9 mW, SRAM estimates 34.5 mW; 100% of 309,195 pins active | r10, a61ca4e |
| Static IR drop (own stand-in) | 3% per rail | VDD 4.83 mV (0.69%), VSS 4.52 mV (0.65%) at TT, fed at the M9 pins | r10, a61ca4e |

Since the tag, commit aa06d07 changes the tree stage for the next run
(leaves split over 25 um, branch drivers upsized by their loads' slew),
from the causes found in run r10. Tried in scratch on the r10 placement
to detailed routing (run record r10, section 10), it leaves no clock pin
over 60 ps at TT (worst 55.91 ps) and lowers clk_core insertion to 395.6
ps, but puts 97 capture-SRAM to correlator pairs over the 50 ps crossing
target (worst +57.7 ps), so the SRAM clock buffers must follow the
branches before it is released. It has not been signed off; every figure
above is from a61ca4e.

## Test command

    make -j3 ci THREADS=6

It runs `signoff run signoff/pae.toml --only lock,design,bench,coverage,mutants`,
the model's self-checks (`python3 -m pytest model`), the flow from ORFS
synthesis through global placement and scan stitching with its failure checks
(unconstrained endpoint, unmatched constraint, illegal macro, unconnected
supply), the floorplan check and its failing demonstration, and
`signoff run signoff/pae.toml --early` on the stitched database. `.ci/run`
installs what it uses and calls it. A run from a clean clone with an
empty HOME passed in 24 minutes (1,432 s) at commit 74e5669 on this
15-core machine, beside a scratch routing trial of 8 threads (and in 22
minutes at 9f652fb, and 24 at a61ca4e at the lowest priority beside run
r10).

## Sign-off

    make signoff THREADS=8

It rebuilds every stage from the committed files (synthesis, floorplan,
placement with port buffers, scan stitching and the scan enable tree, clock
trees, shift hold at SS and FF, FF hold, global and detailed routing, the
hold ECO on the routed database, final database, DEF and GDS), runs
`signoff run signoff/pae.toml --record` (every group, both modes, SS, TT
and FF), and runs the project's own checks on the final database: the scan
shift through all 16 chains (`make scan-shift`), the 12 bench runs on the
final netlist in place of gatesim (`make netlist-sim`), the four-state
start-up (`make fourstate-sim`) and the phase simulation (`make
phase-sim`) in Icarus on the RTL and the final netlist, the SLVT share
(`make slvt-share`), the crossing report (`make crossing-report`),
insertion delay and skew per clock in both modes (`make clock-check`), and
the power and static IR drop stand-ins (`make power-estimate`, `make
ir-drop`). Each own check has a `-fails` target that shows it rejecting a
broken input. The hold ECO (`mk/eco.mk`) times the routed database on
sign-off's extraction in both modes at SS and FF, places delay cells on
what misses and routes again, and copies the database when nothing misses.

Run r10 (12 threads, from an empty build folder) took 6,740 s from start to
the final database: synthesis 295 s, global placement 893 s, detailed
routing 2,774 s (33.2 GB) and the ECO's one round 1,638 s (34.7 GB),
because the router sweeps the whole die even for 172 nets. The sign-off
run inside `make signoff` took 17 minutes beside the first own checks,
and `make signoff` as a whole 56 minutes after the final database, own checks included. Run one `make` at a time in a build
folder: the content stamps are rewritten by every make, and two side by
side raced on them in run r10 (run record, section 1).

The deliverables of the requirements are written from the final database:
`make crossing-doc CROSSING_RUN=NAME` (every crossing path with its slack
at SS and FF, `doc/crossings.tsv` and `doc/crossing_report.rst`), `make
phase-doc` (the divider phase at every reset release, on the RTL and the
final netlist, `doc/phase_simulation.rst`) and `make handoff` (GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF, SDC, DEF and a manifest, with
`handoff-check-lef` and `handoff-check-liberty`).

## Release 1.0

Tag v1.0 is commit a61ca4e, the commit of run r10. Its verdicts are:

| Command | Verdict | Time |
|---|---|---|
| `make signoff THREADS=12 ECO_THREADS=12` (signoff run inside it; own checks) | SIGNOFF OPEN; own checks 7 of 9 pass (clock-check and crossing-report fail) | 6,740 s to the final database, then 3,348 s for sign-off and own checks |
| `signoff run signoff/pae.toml --release -j 8` | SIGNOFF FAIL: 25 pass; gatesim, power, ir and clocks fail (the rows of signoff/pending; the release bars allow none) | 1,535 s, beside the late own checks and the hand-off |
| `make handoff`, `make handoff-check-lef`, `make handoff-check-liberty` | every view written; LEF check pass (761 pins, 861 kept tracks); Liberty check pass on 2,454 arcs at SS, TT and FF | 545 s, 1 s and 804 s |

The release holds the RTL, bench, constraints, flow and sign-off
configuration of a61ca4e and, committed after it from run r10, the
crossing report (`doc/crossing_report.rst`, `doc/crossings.tsv`), the
phase simulation result (`doc/phase_simulation.rst`), the hand-off's
small views (`handoff/`), the layout picture and the run record. What it
contains and what it does not is in `doc/release-1.0.rst`.

## RTL freeze

The RTL is frozen at commit 7916898 (section 12 of the specification).
Coverage runs in CI. Two changes followed, each with its reason in its
commit message: the clock generation (commit 741591b, from the r06 clock
report), where the divider registers hold their clocks inverted and the mux
wrapper holds the bypass leg; and a reset of the configuration response
opcode (commit 6e4f46e, from the unproved register of signoff's rtl check
in runs r07 and r08).

## Tools

- `signoff` (the machine's sign-off command): the project's sign-off. Only
  SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys with read_slang, Verilator 5, Icarus Verilog 13.
- KLayout (GDS and layout pictures), python3 with numpy and pytest
  (reference model), and tclsh (the crossing report's merge step).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), review table (`design_review.rst`), integration notes (`integration.rst`), crossing report and phase simulation result (generated) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the SRAM models, and the four-state, phase and scan shift benches |
| `model/` | bit-exact reference model, case generator and its self-checks |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `mk/` | synthesis settings, the flow's Tcl stages, the own checks and pictures |
| `signoff/` | locked limits, sign-off configuration, open items |
| `handoff/` | the hand-off views' README, and the LEF, Liberty, SDC and manifest of the release run r10 (generated) |
| `runs/` | run table, run records, `signoff.csv` and pictures |

## Closed

- Specification, interface specification, review table (with one review
  of the redesigned clock generation), integration notes and release notes.
- Bit-exact reference model with generated cases; all bench runs bit-exact.
- RTL of every unit at full size, LANES = 4; RTL freeze at 7916898 with
  two changes (741591b, 6e4f46e).
- Flow from synthesis to GDS, run end to end from an empty build folder as
  run r10: frozen outline, 2.16 um between stacked SRAMs (held by the
  floorplan check), port buffers at every port, non-scan dividers behind a
  generation buffer, 16 stitched chains, a bounded scan enable tree, trees
  with clusters of 45 and BUFx24 leaf drivers, shift hold at SS and FF,
  global routing with no overflow, detailed routing to zero markers, and
  the hold ECO on the routed database (one round, 0 markers).
- In run r10: setup and hold met in both modes at SS, TT and FF; data
  slew within 320 ps; routing with no marker, short or open; LVS clean;
  DRC clean; tree, port buffers, port skew, equivalence, RTL comparison,
  crossings, constraints, exceptions, placement, grid, macros, size and
  goals pass; bench, coverage and mutants pass.
- Own checks on the final database of run r10: scan shift through all 16
  chains (0 errors), 48 of 48 netlist runs, four-state start-up, phase at
  16 release offsets and three single-domain resets on the RTL and the
  netlist, SLVT share 6.97%, skew within 80 ps in both modes,
  divided-clock insertion within 420 ps, crossing arrivals within 50 ps at
  FF.
- The crossing report, the phase simulation result and the hand-off's
  small views of run r10, committed as generated files.

## Open

Every miss stands in `signoff/pending` with its figure. With that list,
the sign-off run of r10 ends SIGNOFF OPEN.

- Gate-level simulation, power and IR drop (`tool:` rows): signoff's
  gatesim simulates the netlist without delays, so the registers behind
  the divider flops see the clk_core registers already updated at every
  shared edge. Every gatesim run fails, retried on the r10 netlists, and
  power and IR cannot run the workload. `make netlist-sim` stands in for
  gatesim (48 of 48), `make power-estimate` and `make ir-drop` for the
  other two.
- Clock slew: 10 pins of one leaf, clknet_leaf_8_clk_core_regs (the clock
  control's and core reset synchronizer's registers), read up to 66.44 ps
  at TT (limit 60) after its driver became a BUFx24. Three tree designs
  have missed (r08 61.53 ps on 1 pin, r09 66.30 ps on 35 pins, r10 66.44
  ps on 10 pins). On r10 the BUFx24's own output slew is 22.4 ps at TT;
  the far sinks see 66 ps after 21 ps of wire delay, since the leaf's
  sinks span 18 by 39 um, just under the 40 um split threshold. A split
  at 25 um with branch drivers upsized (aa06d07) read 55.91 ps worst in a
  routed scratch trial, but worsens the crossing arrivals (below).
- Clock insertion (own check): clk_core reaches 403.9 ps at SS (limit
  350 ps) after four tree designs (r06 398.4, r07 419.6, r08 375.3, r10
  403.9 ps). Its leaves must arrive with the divided clocks', whose roots
  sit about 120 ps after the pin and which meet their own 420 ps (401.5
  and 411.2 ps), so the clk_core tree is padded to them. FF passes.
- Crossing arrivals (own check): 10 clk_core to clk_half pairs, from
  capture SRAM banks 1 and 2 to the correlator's beat registers on one
  clk_half leaf, reach +54.2 ps at SS (target 50); FF passes (43.6 ps).
  Run r08 had no pair over. That leaf's driver sees 129.6 ps of input
  slew at TT; its branch driver, a BUFx12, feeds 17 buffers (9 of them
  BUFx24 since the leaf upsizing of a61ca4e). Branch drivers sized
  by their loads' slew (aa06d07) made it worse in a routed scratch trial
  (97 pairs, +57.7 ps), since the SRAM clock buffers kept their sizes.
- Five mutants survive (3 of 30 and 2 of 20, above both bars). A new
  reset_core test catches a wrong abort tag that the old bench passed,
  but none of the five changes an output for any legal input
  (analysis in the commit of 8551db4).
- The result_data output buffers sit about 3.6 kOhm of wire from their
  pins (found while correcting the hand-off model), which costs about
  30 ps per 10 fF of chip load. Not changed.
- The ECO's detailed routing sweeps the whole die even for a few nets
  (1,638 s and 34.7 GB for 172 nets in run r10).
- Two makes side by side in one build folder race on the content stamps
  (run r10); the Makefile does not guard against it.
