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

The picture is the routed design of run r08 (commit 0de0fbb): signal
wires on M2 (light blue) to M7 (violet), the M6 supply straps in red, and
the three SRAM columns in grey, their macros 2.16 um apart, with the
ingress strip at the west edge and the logic of the detector and
correlator between the columns.

**Status: not signed off.** Run r08 rebuilt the design from placement to
GDS with a bounded scan enable tree, larger clock clusters, fast SRAM clock
buffers, shift hold at SS and FF and the hold ECO in the chain, and ran
`signoff run` in both modes at SS, TT and FF. With the pending list brought
up to date it ends SIGNOFF OPEN: setup and hold in both modes, data slew,
routing, LVS and DRC pass, and one clock pin over its slew limit (61.53 ps
against 60 ps at TT) stays open with gatesim, power, IR drop and one RTL
comparison point (see Open). Of the own checks, only the clk_core insertion
delay fails (375.3 ps against 350 ps at SS).

**Run r09** (release attempt, record `runs/r09_release.rst`) built commit
e57ff99 from an empty build folder with the changes for run r08's open
items: a reset on the configuration response opcode (6e4f46e), clock
leaves split where their sinks span more than 40 um and registers moved
off branch nets (d26df05, e57ff99). It reached detailed routing with zero
markers, setup +19.3 ps at SS, and then its hold ECO stopped twice on a pin
without access point (DRT-1231), so no final database was signed off, no
release was made and the hand-off views, crossing report and phase result
stay those of run r08. On the routed database before the ECO, signoff's
rtl check passes (every register proved, closing the last RTL comparison
point), and the clock slew check fails on 35 pins of four full leaves
(66.30 ps against 60 ps at TT). The ECO now reruns a stopped round in a
new session (f71e6d3).

## Targets and measured results

Each figure names the run that made it; run records are in `runs/`. The
r08 figures come from `make signoff` (signoff 1.6d, extracted parasitics)
at commit 0de0fbb and the project's own checks on the final database of
run r08. Where a check was rerun on the same database, the record says so.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Confirm to result (bench_burst_cycles) | 3,200 clk_half cycles, 5% margin | 2,997 | r08, 0de0fbb |
| Bench runs | all pass | 16 of 16 items | r08, 0de0fbb |
| Line and branch coverage | 90% | 97.96% lines, 96.71% branches | r08, 0de0fbb |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (the same on the RTL of 6e4f46e) | r08, 0de0fbb; 6e4f46e |
| Cells | about 88,000 planned (revised), 100,000 ceiling | 76,869 logic cells, 87,825 placed (6,153 of them hold buffers, 11 ECO delay cells) | r08, 0de0fbb |
| Die | frozen 165.24 x 247.86 um, at most 40,960 um2 | 40,956 um2 | r08, 0de0fbb |
| Setup, func, SS / TT / FF | no negative slack | +13.2 / +303.0 / +377.3 ps; +19.3 ps at SS before the ECO | r08, 0de0fbb; r09, e57ff99 |
| Setup, shift, SS | no negative slack | +923.6 ps | r08, 0de0fbb |
| Hold, func, SS / TT / FF | no negative slack | +17.6 / +13.8 / +4.3 ps | r08, 0de0fbb |
| Hold, shift, SS / TT / FF | no negative slack | +12.5 / +13.8 / +4.3 ps | r08, 0de0fbb |
| Clock slew at the registers (TT) | 60 ps | 61.53 ps on 1 of 10,388 pins (open); 66.30 ps on 35 of 10,391 pins before the ECO (open) | r08, 0de0fbb; r09, e57ff99 |
| RTL comparison (signoff rtl) | every register proved | 7 of 7 items, every register proved, on the routed database before the ECO | r09, e57ff99 |
| Data slew | 320 ps | 307.7 ps worst at SS, 0 pins over | r08, 0de0fbb |
| Port registers against their mean arrival | 5% of the period or 30 ps | 25.9 ps at SS on clk_core (passes at 50 ps) | r08, 0de0fbb |
| Routing markers, shorts, opens | none | 0, 0, 0 | r08, 0de0fbb |
| DRC (flow deck, windows) | no marker outside the stock rules | 0 | r08, 0de0fbb |
| LVS (metal trace) | clean | clean | r08, 0de0fbb |
| Insertion delay, func (own check), clk_core / clk_half / clk_quarter | 350 ps clk_core, 420 ps divided | SS 375.3 / 384.1 / 382.7 ps (clk_core open); FF 262.3 / 256.9 / 237.8 ps | r08, 0de0fbb |
| Skew per clock (own check) | 80 ps | func SS 42.7 / 53.6 / 21.2 ps; shift SS 62.0 ps over the merged trees; FF passes | r08, 0de0fbb |
| Crossing arrivals (own check) | 50 ps at SS and FF | SS 39.9 ps, FF 33.2 ps worst, no pair over | r08, 0de0fbb |
| SLVT share (own check) | 28% of cells | 9.00% of logic cells | r08, 0de0fbb |
| Power (own stand-in, TT) | estimate (42.3 mW in the specification) | 43.0 mW: logic 8.5 mW, SRAM estimates 34.5 mW; 100% of 309,038 pins active | r08, 0de0fbb |
| Static IR drop (own stand-in) | 3% per rail | VDD 5.04 mV (0.72%), VSS 4.93 mV (0.70%) at TT, fed at the M9 pins | r08, 0de0fbb |

## Test command

    make -j3 ci THREADS=6

It runs `signoff run signoff/pae.toml --only lock,design,bench,coverage,mutants`,
the model's self-checks (`python3 -m pytest model`), the flow from ORFS
synthesis through global placement and scan stitching with its failure checks
(unconstrained endpoint, unmatched constraint, illegal macro, unconnected
supply), the floorplan check and its failing demonstration, and
`signoff run signoff/pae.toml --early` on the stitched database. `.ci/run`
installs what it uses and calls it. A run from a clean clone with an empty
HOME passed in 28.6 minutes (1,716 s) at commit 902451d on this 15-core
machine, while the hand-off views of run r08 were written beside it.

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
In run r08 the stages from placement on took 8,785 s: detailed routing
4,222 s on 10 threads (32.7 GB) and the ECO's one round 3,268 s on 8
threads (33.2 GB), because the router sweeps the whole die even for 120
nets. The sign-off run took 29 minutes beside the first own checks, with
about an hour more for the late own checks. A run from an empty build
folder adds synthesis, floorplan and global placement (about 1,800 s in
run r07).

The deliverables of the requirements are written from the final database:
`make crossing-doc CROSSING_RUN=NAME` (every crossing path with its slack
at SS and FF, `doc/crossings.tsv` and `doc/crossing_report.rst`), `make
phase-doc` (the divider phase at every reset release, on the RTL and the
final netlist, `doc/phase_simulation.rst`) and `make handoff` (GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF, SDC, DEF and a manifest, with
`handoff-check-lef` and `handoff-check-liberty`).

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
| `handoff/` | the hand-off views' README (LEF, Liberty and SDC are committed from a signed-off run) |
| `runs/` | run table, run records, `signoff.csv` and pictures |

## Closed

- Specification, interface specification, review table (with one review
  of the redesigned clock generation) and integration notes.
- Bit-exact reference model with generated cases; all bench runs bit-exact.
- RTL of every unit at full size, LANES = 4; RTL freeze at 7916898 with
  one clock-generation change (741591b).
- Flow from synthesis to GDS, run end to end as run r07 and from placement
  on as run r08: frozen outline, 2.16 um between stacked SRAMs (held by the
  floorplan check), port buffers at every port, non-scan dividers behind a
  generation buffer, 16 stitched chains, a bounded scan enable tree, trees
  with clusters of 45 within 30 um and BUFx16f SRAM clock buffers, shift
  hold at SS and FF, global routing with no overflow, detailed routing to
  zero markers, and the hold ECO on the routed database in the chain.
- In run r08 (signoff at 0de0fbb): setup and hold met in both modes at SS,
  TT and FF; data slew within 320 ps; routing with no marker, short or
  open; LVS clean; DRC clean; tree, port buffers, port skew, equivalence,
  crossings, constraints, exceptions, placement, grid, macros, size and
  goals pass; bench, coverage and mutants pass.
- RTL comparison: every register proved in run r09 (82 unproved in run
  r06, 1 in runs r07 and r08), with flip-flop names kept through
  synthesis and the response opcode reset (6e4f46e).
- Own checks on the final database of run r08: scan shift through all 16
  chains (0 errors), 48 of 48 netlist runs, four-state start-up, phase at
  16 release offsets and three single-domain resets on the RTL and the
  netlist, SLVT share 9.00%, crossing arrivals within 50 ps at SS and FF,
  skew within 80 ps in both modes, divided-clock insertion within 420 ps.
- Hold buffers down from 8,070 (r07) to 6,153 (r08).
- Power and IR stand-ins, each with a failing demonstration, and the
  crossing report, phase result and hand-off views as make targets. The
  hand-off Liberty check passes at SS, TT and FF on the r07 views since
  the model's clock-to-output tables are timed at each load (542e0a5).

## Open

Every miss stands in `signoff/pending` with its figure. With that list,
the sign-off run of r08 ends SIGNOFF OPEN (a rerun of `signoff run` on
the same database after the list was updated; the run inside `make
signoff` ended FAIL only on the rows of slack and electrical, whose misses
were gone).

- Gate-level simulation, power and IR drop (`tool:` rows): signoff's
  gatesim simulates the netlist without delays, so the registers behind
  the divider flops see the clk_core registers already updated at every
  shared edge. Every gatesim run fails, retried on the r08 netlists, and
  power and IR cannot run the workload. `make netlist-sim` stands in for
  gatesim (48 of 48), `make power-estimate` and `make ir-drop` for the
  other two.
- Clock slew: run r08 had one pin over 60 ps at TT (61.53 ps) on a loose
  leaf, which the leaf split removed. On the routed database of run r09,
  35 pins of four full leaves of 45 sinks (BUFx12 in SLVT) read up to
  66.30 ps, 1.27 to over 1.45 times the tree stage's SS estimate, so the
  stage's 55 ps guard on estimates does not bound routed slew. Not yet
  tried: a stronger driver or fewer sinks on every full leaf.
- Clock insertion (own check): clk_core reaches 375.3 ps at SS (limit
  350 ps) after three tree designs (r06 398.4, r07 419.6, r08 375.3 ps).
  Its leaves must arrive with the divided clocks', whose roots sit about
  130 ps after the pin and which meet their own 420 ps (384.1 and
  382.7 ps), so the clk_core tree is padded to them. FF passes.
- Five mutants survive (3 of 30 and 2 of 20, above both bars). A new
  reset_core test catches a wrong abort tag that the old bench passed,
  but none of the five changes an output for any legal input
  (analysis in the commit of 8551db4).
- The result_data output buffers sit about 3.6 kOhm of wire from their
  pins (found while correcting the hand-off model), which costs about
  30 ps per 10 fF of chip load. Not changed.
- The ECO's detailed routing sweeps the whole die even for a few nets
  (54 minutes and 33.2 GB for 120 nets in run r08). In run r08 its second
  analysis stopped on a script fault (fixed in 0de0fbb) and the stage was
  completed by hand with the same commands (run record r08).
- Hand-off views: `make handoff` wrote every view from the r08 database,
  and both checks pass on them (LEF; Liberty on 2,454 arcs at SS, TT and
  FF). None is committed, because the block is not signed off.
- Release 1.0 is not made. The release attempt r09 stopped in the hold
  ECO: the router stopped after 39 minutes with DRT-1231 on
  u_correlator.high_beat[380]/SI, a flop far from every new delay cell,
  and a retry in the same session routed the whole die again and ended
  with 512 markers. The rerun of a stopped round in a new session
  (f71e6d3) was tried once on the r09 routed database with the stuck pin
  listed: 0 markers in 3,081 s, and hold at least +2.8 ps in both modes at
  SS and FF (run record r09, section 6). No build of f71e6d3 from an empty
  folder has run. No tag, no committed hand-off views.
- Run r09's tree stage padded clk_core by two balance stages (395.7 ps
  estimated mean, against 388.2 ps in run r08), so its clk_core insertion
  is likely above run r08's 375.3 ps; not measured.
