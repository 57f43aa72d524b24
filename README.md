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

The picture is the routed design of run r06 (commit 84c0205): signal
wires on M2 (light blue) to M7 (violet), the M6 supply straps in red, and
the three SRAM columns in grey, with the ingress strip at the west edge and
the logic of the detector and correlator between the columns.

**Status: not signed off.** Run r06 took the design from synthesis to GDS
and through `signoff run` in both modes at SS, TT and FF. The verdict is
SIGNOFF FAIL: setup is met everywhere, but hold, the routing markers and
one short, the clock-root tree, two slews, the port buffers and the RTL
comparison fail, and power and IR drop cannot run (see Open). Every miss
stands in `signoff/pending` with its figure.

## Targets and measured results

Each figure names the run that made it; run records are in `runs/`. The
r06 figures come from `make signoff` (signoff 1.6d, extracted parasitics)
and the project's own checks on the final database of run r06.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Confirm to result (bench_burst_cycles) | 3,200 clk_half cycles, 5% margin | 2,997 | r06, 84c0205 |
| Bench runs | all pass | 16 of 16 items | r06, 84c0205 |
| Line and branch coverage | 90% | 97.96% lines, 96.71% branches | r06, 84c0205 |
| Mutants caught | 26 of 30, 14 of 20 in control | 90%, 90% | r06, 84c0205 |
| Cells | about 50,000 planned, 100,000 ceiling | 76,695 logic cells, 87,982 placed | r06, 84c0205 |
| Die | 2 wide by 3 tall, 50% start | 165.24 x 247.86 um, 52.0% | r06, 84c0205 |
| Setup, func, SS / TT / FF | no negative slack | +13.1 / +294.4 / +357.8 ps | r06, 84c0205 |
| Setup, shift, SS | no negative slack | +958.6 ps | r06, 84c0205 |
| Hold, func, SS / TT / FF | no negative slack | -6.7 / +1.5 / -0.3 ps (open) | r06, 84c0205 |
| Hold, shift, SS / TT / FF | no negative slack | -111.6 / -92.5 / -81.7 ps (open) | r06, 84c0205 |
| Clock slew at the registers (TT) | 60 ps | 56.0 ps | r06, 84c0205 |
| Port registers against their mean arrival | 5% of the period or 30 ps | 49.6 ps (passes) | r06, 84c0205 |
| Insertion delay, func, SS (own check), clk_core / clk_half / clk_quarter | 350 ps clk_core, 420 ps divided | 398.4 / 423.3 / 447.5 ps latest leaf, means 373.1 / 375.9 / 410.5 ps (open); FF meets | r06, 84c0205 |
| Skew per clock (own check), clk_core / clk_half / clk_quarter / clk_ring | 80 ps | func SS 50.8 / 64.2 / 42.3 / 6.9 ps; shift SS 115.4 ps over the merged clk_core trees (open) | r06, 84c0205 |
| Crossing arrivals (own check) | 50 ps at SS and FF | SS 58.8 ps worst, 5 of 2,770 pairs over; FF 26.5 ps, none over | r06, 84c0205 |
| SLVT share (own check) | 28% of cells | 8.70% of logic cells | r06, 84c0205 |
| Detailed routing | no marker | 21 markers, 1 short (open) | r06, 84c0205 |
| DRC (flow deck, 85 of 425 windows) | no marker outside the stock rules | 0 | r06, 84c0205 |
| LVS (metal trace) | clean | 1 short (open) | r06, 84c0205 |
| Static IR drop | 3% per rail | not run: the workload fails on the final netlist (open) | r06, 84c0205 |

## Test command

    make -j3 ci THREADS=6

It runs `signoff run signoff/pae.toml --only lock,design,bench,coverage,mutants`,
the model's self-checks (`python3 -m pytest model`), the flow from ORFS
synthesis through global placement and scan stitching with its failure checks
(unconstrained endpoint, unmatched constraint, illegal macro, unconnected
supply), the floorplan check and its failing demonstration, and
`signoff run signoff/pae.toml --early` on the stitched database. `.ci/run`
installs what it uses and calls it. A run from a clean clone with an empty
HOME took 29.6 minutes (1,778 s) at commit 9b673be on this 15-core
machine, with nothing else running.

## Sign-off

    make signoff THREADS=8

It rebuilds every stage from the committed files (synthesis, floorplan,
placement with scan stitching, clock trees, FF hold, global and detailed
routing, final database, DEF and GDS), runs `signoff run signoff/pae.toml
--record` (every group, both modes, SS, TT and FF), and runs the project's
own checks on the final database: the scan shift through all 16 chains
(`make scan-shift`), the 12 bench runs on the final netlist in place of
gatesim (`make netlist-sim`), the four-state start-up (`make fourstate-sim`)
and the phase simulation (`make phase-sim`) in Icarus on the RTL and the
final netlist, the crossing report (`make crossing-report`), insertion delay
and skew per clock in both modes (`make clock-check`) and the SLVT share
(`make slvt-share`). Each own check has a `-fails` target that shows it
rejecting a broken input. In run r06 the stages took 6,209 s
(detailed routing 3,472 s of it, on 14 threads, 35 GB) and the sign-off run
with the own checks 2,651 s, about 2.5 hours in all on this machine, not
counting a first detailed route that was stopped (record r06).

## RTL freeze

The RTL is frozen at commit 7916898 (section 12 of the specification).
Coverage runs in CI. Every later RTL change needs a reason from a report, a
review or a failing test in its commit message.

## Tools

- `signoff` (the machine's sign-off command): the project's sign-off. Only
  SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys with read_slang, Verilator 5, Icarus Verilog 13.
- KLayout (GDS and layout pictures), python3 with numpy and pytest
  (reference model).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), review table (`design_review.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the SRAM models, and the four-state, phase and scan shift benches |
| `model/` | bit-exact reference model, case generator and its self-checks |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `mk/` | synthesis settings, the flow's Tcl stages, the own checks and pictures |
| `signoff/` | locked limits, sign-off configuration, open items |
| `runs/` | run table, run records, `signoff.csv` and pictures |

## Closed

- Specification, interface specification, review table and integration notes.
- Bit-exact reference model with generated cases; all bench runs bit-exact.
- RTL of every unit at full size, LANES = 4 (run r01 gives the choice); RTL
  freeze at 7916898.
- Flow from synthesis to GDS: scan swap and 16 stitched chains, clock trees
  with the clock generation beside the clk_core pin, one repair corner a
  session, global routing with no overflow, detailed routing, fill, final
  database, DEF and GDS (run r06).
- `make signoff` from the committed files, run once (run r06).
- In run r06: setup met in both modes at SS, TT and FF; DRC clean on the
  windows checked; equivalence, crossings, constraints, exceptions, clock
  slew, placement, grid and macros pass; bench, coverage (97.96% lines,
  96.71% branches) and mutants pass.
- Own checks on the final database of run r06: scan shift through all 16
  chains (0 errors, after the netlist writer was fixed, see below), 48 of 48
  netlist runs, four-state start-up, phase at 16 release offsets, SLVT share
  8.70%.

## Open

Every miss stands in `signoff/pending` with its figure. Run r06 ended
SIGNOFF FAIL.

- Gate-level simulation, power and IR drop: signoff's gatesim simulates the
  netlist without delays, so the registers behind the divider flops and
  bypass muxes see the clk_core registers already updated at every shared
  edge (a hold race that static timing closes in the circuit). Every gatesim
  run fails at start-up, tried again with signoff 1.6d, and the power and
  IR checks, which run the workload on the final netlist, cannot run. These
  three rows carry a `tool:` reason. `make netlist-sim` stands in for
  gatesim (48 of 48 on the final netlist); nothing stands in for power and
  IR drop yet.
- Hold: 4 endpoints at SS and 1 at FF miss in func by up to 6.7 ps on
  extracted parasitics, and every scan_in port misses hold to its chain's
  first flop in shift (-111.6 ps at SS). An ECO stage on the routed
  database is the next step.
- Routing: 18 M4 spacing markers at the lowest read pin of every stacked
  SRAM (the column pitch is too tight), 2 M3 spacing markers and 1 short to
  VDD, which LVS also reports. Detailed routing was stopped after
  iteration 6 because iterations 5 to 11 removed none of the SRAM markers.
- Clock tree: the divider flops hang on the clk_core port net with no
  buffer (signoff's tree check), and the bypass-select inverters see 336 ps
  of slew (limit 320 ps).
- 65 ports meet logic with no buffer: the flow has no port-buffering step.
- RTL comparison: 82 of 10,592 registers not proved against the RTL (11
  undecided in the correlator multipliers, the rest renamed or merged in
  the detector), not yet examined.
- Own checks: at SS the crossing report finds 5 of 2,770 register pairs
  over 50 ps (worst 58.8 ps, clk_core launching into clk_half SRAM clock
  pins, whose buffers put them late), and the clock check finds insertion
  over the limits (398.4 ps on clk_core against 350, 423.3 and 447.5 ps on
  the divided clocks against 420) and 115.4 ps of skew in shift, where the
  bypass removes the divider, its inverter and part of the mux delay from
  the divided trees. The pin-to-root path of the divided clocks alone is
  242.5 ps at SS against the plan's 130 ps. At FF both checks pass.
- The scan shift check failed inside the `make signoff` run of r06, because
  the netlist written from the routed database kept the decap and filler
  cells; after the fix (commit 8b7ab72) it passes on the same database.
- Cell count: 87,982 placed cells against about 50,000 planned (the
  100,000 ceiling holds). The detector and the correlator's multipliers
  take most of it.
- Five mutants survive (3 of 30 and 2 of 20, above both bars): the peak
  energy's bit 32 and a lane sum's saturation limit lie beyond what the
  bench can reach (the earlier analysis), the clock gate's test pin and a lane enable change only clocking,
  and a stuck condition in the result port's abort logic has not been
  examined yet.
- A sync pulse exactly four cycles after a reset edge trips the clock-control
  unit's keep-out assertion; the documents now count that cycle inside the
  keep-out, and the phase simulation showed the phase still correct there.
