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

The picture is the routed design of run r24 (the RTL and flow of commit eb01ff4, release 1.6):
signal wires on M2 (light blue) to M7 (violet), the M6 supply straps in
red, and the three SRAM columns in grey, their macros 2.16 um apart, with
the ingress strip at the west edge and the logic of the detector and
correlator between the columns.

## Status

**Not signed off. Release 1.6 is tagged (v1.6, commit eb01ff4) with open
items.** Run r24 built the clock trees to GDS of that flow on the
placement of runs r22 and r23 (whose inputs are unchanged) and ran `make
signoff` there: the sign-off run ends **SIGNOFF OPEN**, 25 checks pass,
and only gatesim, power and IR drop fail, on their `tool:` rows. `signoff
run signoff/pae.toml --release` on the same build ends **SIGNOFF FAIL**
(26 pass; gatesim, power and ir fail), since the release bars allow
nothing open. Setup and hold are met in both modes at SS, TT and FF
(worst setup +18.0 ps at SS), as are the clock slew (29.9 ps worst at
TT), the data slew (291.4 ps at SS), routing, DRC, LVS, the RTL
comparison and the crossing structure. Of the ten own checks, nine pass
inside `make signoff`; the crossing report passes (largest sync arrival
difference 47.6 ps at SS and 44.3 ps at FF, limit 50 ps). The clock check
fails only on the clk_core insertion delay, 383.8 ps at SS (limit 350 ps);
every skew is met, the merged trees of `shift` included (64.9 ps at FF).
The run record is `runs/r24_release.rst`, and release 1.6 is described in
`doc/release-1.6.rst`. Releases 1.5 (v1.5, 76b36f7, run r23), 1.4 (v1.4,
2df9ade, run r22), 1.3 (v1.3, cc8c489, run r21), 1.2 (v1.2, b3e49a0, run
r19), 1.1 (v1.1, 9974488, run r13) and 1.0 (v1.0, a61ca4e, run r10) are
described in their release notes.

## Targets and measured results

Each figure names the run that made it; run records are in `runs/`. The
columns come from `make signoff` (signoff 1.6d, extracted parasitics) and
the project's own checks inside it on the final database, each in a clean
clone. Run r23 built commit 76b36f7 from the clock trees on, on run r22's
placement, and ran `make signoff THREADS=10` at the same commit, release
1.5 (record `runs/r23_release.rst`). Run r24 built the flow of commits
e567c23 and 2376352 from the clock trees on, on the same placement, and
ran `make signoff THREADS=10` there, release 1.6 (tag eb01ff4, which
changes only where the crossing round keeps its script's output; record
`runs/r24_release.rst`). The figures of runs r10 to r22 are in their
records.

| Target | Limit | r23, 76b36f7 (release 1.5) | r24, eb01ff4 (release 1.6) |
| --- | --- | --- | --- |
| Confirm to result (bench_burst_cycles) | 3,200 clk_half cycles, 5% margin | 2,997 | 2,997 |
| Bench runs | all pass | 16 of 16 items | 16 of 16 items |
| Line and branch coverage | 90% | 98.17% lines, 97.11% branches | 98.17% lines, 97.11% branches |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (one more of each proved equivalent) | 27 of 30, 17 of 20 (one more of each proved equivalent) |
| Cells | about 88,000 planned (revised), 100,000 ceiling | 90,203 instances other than taps and fillers, SRAMs included; 83,557 after synthesis (7,012 hold buffers, 175 ECO delay cells) | 89,964 instances other than taps and fillers, SRAMs included; 83,557 after synthesis (6,657 hold buffers, 289 ECO delay cells, one ECO clock cell) |
| Die | frozen 165.24 x 247.86 um, at most 40,960 um2 | 40,956 um2 | 40,956 um2 |
| Setup, func, SS / TT / FF | no negative slack | +15.1 / +293.6 / +384.9 ps | +18.0 / +291.5 / +378.2 ps |
| Setup, shift, SS / TT / FF | no negative slack | +934.2 / +956.1 / +966.3 ps | +931.4 / +954.5 / +965.8 ps |
| Hold, func, SS / TT / FF | no negative slack | +5.5 / +11.2 / +3.1 ps | +7.9 / +9.9 / +3.5 ps |
| Hold, shift, SS / TT / FF | no negative slack | +15.9 / +9.8 / +3.1 ps | +5.7 / +6.7 / +3.5 ps |
| Clock slew at the registers (TT) | 60 ps | 29.331 ps worst, 0 of 10,513 pins over | 29.873 ps worst, 0 of 10,513 pins over |
| RTL comparison (signoff rtl) | every register proved | pass | pass |
| Data slew | 320 ps | 278.1 ps worst at SS, 0 pins over | 291.4 ps worst at SS, 0 pins over |
| Port registers against their mean arrival | 5% of the period or 30 ps | 44.4 ps worst in func at FF (passes at 50 ps) | 42.7 ps worst in func at FF (passes at 50 ps) |
| Port buffer wire, pin to buffer (own check) | 5 um | 1.67 um worst (south edge), 0 over | 1.67 um worst (south edge), 0 over |
| Routing markers, shorts, opens | none | 0, 0, 0 | 0, 0, 0 |
| DRC (flow deck, windows) | no marker outside the stock rules | 0 | 0 |
| LVS (metal trace) | clean | clean | clean |
| Insertion delay, func (own check), clk_core / clk_half / clk_quarter | 350 ps clk_core, 420 ps divided | SS 385.5 / 405.2 / 377.6 ps (clk_core open); FF 283.4 / 276.9 / 236.5 ps | SS 383.8 / 403.9 / 395.9 ps (clk_core open); FF 281.5 / 278.1 / 248.2 ps |
| Skew per clock (own check) | 80 ps | func SS 53.0 / 63.1 / 22.8 ps; FF 65.8 / 52.7 / 21.9 ps; shift 63.1 ps at SS and 77.1 ps at FF over the merged trees | func SS 50.2 / 61.2 / 24.1 ps; FF 63.0 / 52.9 / 23.2 ps; shift 61.2 ps at SS and 64.9 ps at FF over the merged trees |
| Crossing arrivals (own check) | 50 ps at SS and FF | **SS 52.9 ps, 3 pairs over; FF 51.9 ps, 22 pairs over (open)** | SS 47.6 ps worst, FF 44.3 ps worst, 0 pairs over |
| SLVT share (own check) | 28% of cells | 8.42% of logic cells | 8.45% of logic cells |
| Scan shift, netlist simulation, four-state and phase simulations (own checks) | pass | all 16 chains with 0 errors; 48 of 48 netlist runs; four-state pass; phase pass on the RTL and the netlist | all 16 chains with 0 errors; 48 of 48 netlist runs; four-state pass; phase pass on the RTL and the netlist |
| Power (own stand-in, TT) | estimate (42.3 mW in the specification) | 44.0 mW: logic 9.5 mW, SRAM estimates 34.5 mW | 44.0 mW: logic 9.5 mW, SRAM estimates 34.5 mW |
| Static IR drop (own stand-in) | 3% per rail | VDD 6.26 mV (0.89%), VSS 6.32 mV (0.90%) | VDD 6.29 mV (0.90%), VSS 6.35 mV (0.91%) |

## Test command

    make -j3 ci THREADS=6

It runs `signoff run signoff/pae.toml --only lock,design,bench,coverage,mutants`,
the model's self-checks (`python3 -m pytest model`), the flow from ORFS
synthesis through global placement and scan stitching with its failure checks
(unconstrained endpoint, unmatched constraint, illegal macro, unconnected
supply), the floorplan check and its failing demonstration, the divider
load simulation on the RTL (`make sync-load-sim`, a loading sync pulse 16
to 19 cycles after the last core-derived reset assertion) and its failing
demonstration (`make sync-load-sim-fails`, 5 cycles), the release
summary's failing demonstration (`make release-summary-fails`), the clock
window script's failing demonstration (`make clock-window-fails`), and
`signoff run signoff/pae.toml --early` on the stitched database. `.ci/run`
installs what it uses and calls it. A run from a clean clone with an
empty HOME passed in about 19 minutes (1,137 s) at commit 698a2af on this
15-core machine, with no other run beside it; the commit after it changes
only this paragraph. Runs at earlier commits took 13 to 37 minutes.

## Sign-off

    make signoff THREADS=8

It rebuilds every stage from the committed files (synthesis, floorplan,
placement with port buffers, scan stitching and the scan enable tree, clock
trees, shift hold at SS and FF, FF hold, global and detailed routing, the
hold ECO and the crossing round on the routed database, final database, DEF and GDS), runs
`signoff run signoff/pae.toml --record` (every group, both modes, SS, TT
and FF), and runs the project's own checks on the final database: the scan
shift through all 16 chains (`make scan-shift`), the 12 bench runs on the
final netlist in place of gatesim (`make netlist-sim`), the four-state
start-up (`make fourstate-sim`) and the phase simulation (`make
phase-sim`) in Icarus on the RTL and the final netlist, the SLVT share
(`make slvt-share`), the port buffer wire on the final database (`make
check-port-buffers`), the crossing report (`make crossing-report`),
insertion delay and skew per clock in both modes (`make clock-check`), and
the power and static IR drop stand-ins (`make power-estimate`, `make
ir-drop`). Each own check has a `-fails` target that shows it rejecting a
broken input. The hold ECO (`mk/eco.mk`) times the routed database on
sign-off's extraction in both modes at SS and FF, places delay cells on
what misses hold, puts a strong buffer beside the driver of each net with
a pin within 10 ps of the 320 ps data slew limit, reroutes whole every
net whose wire is split on a global routing grid line (`flow/eco_seams.tcl`),
routes again, and copies the database when nothing misses. Its crossing
round (`flow/eco_crossing.tcl`) then runs the crossing report in `func` at
SS and FF on sign-off's extraction, puts BUFx4f cells ahead of the clock
pin of the early register of each sync pair over 48 ps (2 ps inside the
50 ps target), routes, and times the result again for hold, setup, slew
and crossings, failing on any miss; without such a pair it copies its
input. `make eco-crossing-fails` shows it refusing a crossing table cut
short; it needs the round's tables, so it is not part of the test
command, and it was run once, on run r24's build, where it passed.

Run r22 (10 threads, from an empty build folder, beside bench work and a
tree-stage run) took about 8,300 s to the final database: synthesis 291 s,
global placement 882 s, detailed routing 2,626 s (33.2 GB) and two ECO
rounds of 1,673 and 1,497 s (34.4 GB), each routed in one try. Run r23 (10
threads, from the clock trees on) took about 7,100 s: detailed routing
2,513 s (33.2 GB) and ECO rounds of 1,516 and 1,975 s (34.2 GB). Run r24
(10 threads, from the clock trees on) took about 7,700 s to the hold
ECO's final database (detailed routing 2,706 s, ECO rounds of 1,642 and
1,732 s, 34.4 GB) and about 2,100 s more for the crossing round, which
routed one cell in 1,683 s (33.5 GB). `make signoff` took about 2,940 s
in run r22, 3,300 s in run r23 and about 2,830 s in run r24. The ECO's route sweeps
the whole die even for a few nets, and the router has no option that
bounds it to a region (record r15, section 8). Run one `make` at a time in
a build folder: the content stamps are rewritten by every make, and two
side by side raced on them in run r10 (run record r10, section 1).

The deliverables of the requirements are written from the final database:
`make crossing-doc CROSSING_RUN=NAME` (every crossing path with its slack
at SS and FF, `doc/crossings.tsv` and `doc/crossing_report.rst`), `make
phase-doc NETLIST=build/flow/final.v PHASE_RUN=NAME` (the divider phase at
every reset release, on the RTL and the final netlist,
`doc/phase_simulation.rst`; without NETLIST only the RTL is simulated) and
`make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC,
DEF and a manifest, with `handoff-check-lef` and `handoff-check-liberty`).
`make release` runs them all, as described below.

## Making a release

    make release RUN=r24

A release is made on a build that `make final` and `make signoff` have
finished, and the target builds nothing. It stops with a message when the
final database, netlist, GDS or DEF, the sign-off SPEF of a corner, or the
record of `make signoff` (`build/signoff/pae/report.json` and
`build/own_checks.txt`) is missing, and when the final database is newer
than that record. RUN names the run and is required. It is given to the
two steps that name their run in the documents they write.

The steps are listed below in the order in which they start. The sign-off
run with the release bars starts first and runs beside the others, as in
runs r13 and r19. It writes to `build/signoff-release`, because every
sign-off run empties its folder and the other steps read the extraction
of `make signoff` in `build/signoff/pae`. The other steps run one make at
a time. The picture's step holds the final database as it stands (`-o`),
since the picture's rule would otherwise remake the flow's stages after an
edit to their scripts.

| Step | Command | Committed files that it rewrites |
|---|---|---|
| release-signoff | `signoff run signoff/pae.toml --release -j 6 --out build/signoff-release` | none |
| handoff | `make handoff THREADS=3` | `handoff/pae.lef`, `handoff/pae_func_SS.lib`, `_TT`, `_FF`, `handoff/pae_func.sdc`, `handoff/pae_shift.sdc`, `handoff/manifest.txt` |
| handoff-check-lef | `make handoff-check-lef` | none |
| handoff-check-liberty | `make handoff-check-liberty` | none |
| crossing-doc | `make crossing-doc CROSSING_RUN=RUN` | `doc/crossing_report.rst`, `doc/crossings.tsv` |
| phase-doc | `make phase-doc NETLIST=build/flow/final.v PHASE_RUN=RUN` | `doc/phase_simulation.rst` |
| layout-png-routed | `make layout-png-routed` | `runs/routed.png` |
| clock-levels | `make clock-levels` | none |
| hold-buffers | `make hold-buffers` | none |

Every step runs even when an earlier one fails. Each writes its output to
`build/release/STEP.log`, and `build/release/steps.txt` gives for each step
its command, exit status, time in seconds, verdict and the result line read
from its output (for example `SIGNOFF FAIL ...`, `LEF PASS`, `CROSSING
PASS, 3018 pairs listed`). A step also fails when its output holds no
result line, when the crossing report or the phase result fails (both
targets exit 0 then, having written the document), and when the phase
result leaves out the netlist. The target prints the table and fails if
any step failed. While the `tool:` rows stand in the pending list, the
release sign-off run ends SIGNOFF FAIL, so `make release` exits non-zero.
Nothing else is copied into the repository: the run record, release
notes, README figures and `runs/signoff.csv` (written by `make signoff`)
are not written by the target, and the rewritten files are committed from
the run only after `build/release/steps.txt` has been read.

`make release-summary-fails`, part of the test command, reads the step
logs in `tests/cases/release`, in which every step passes, and then a copy
with a failed LEF check, a failing crossing report and a phase result
without the netlist (both with exit 0), a picture step without its result
line and no hold buffer step. It passes only when the first summary passes
and the second fails on exactly those five steps.

`make release RUN=rtest` was run once at commit b8606e3 on a copy of run
r19's build folder. It took
1,536 s (25.6 minutes), and the sign-off run, which ran beside the
hand-off and the next four steps, 1,097 s. Its summary (commands
shortened):

| Step | Exit | Time (s) | Result |
|---|---|---|---|
| release-signoff | 1 | 1,097 | SIGNOFF FAIL pae (not signed off): 26 passed; failed: gatesim, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults |
| handoff | 0 | 337 | 13 views in the manifest |
| handoff-check-lef | 0 | 1 | LEF PASS |
| handoff-check-liberty | 0 | 531 | LIBERTY PASS 2454 arcs at SS, TT and FF |
| crossing-doc | 0 | 179 | CROSSING PASS, 3018 pairs listed |
| phase-doc | 0 | 89 | PHASE PASS on the RTL and the netlist, every run in the same phase |
| layout-png-routed | 0 | 9 | layout_png: wrote runs/routed.png |
| clock-levels | 0 | 78 | latest register at SS: clk_core 386.6, clk_half 407.1, clk_quarter 396.2 ps; at FF: 278.9, 290.0, 249.5 ps |
| hold-buffers | 0 | 311 | 7801 hold buffers feeding 5178 pins |

The target exited non-zero on the release sign-off run alone, with the
same verdict as release 1.2. The hand-off views and the picture came out
byte for byte equal to the committed ones of run r19, and the crossing
report and phase result differed only in the run name and commit, so
nothing from this run was committed.

## Release 1.6

Tag v1.6 is commit eb01ff4. Run r24 built its flow (commits e567c23 and
2376352; eb01ff4 changes only where the crossing round keeps its
script's output) in a clean clone from the clock trees to GDS, on the
synthesis, floorplan and placement of runs r22 and r23, whose inputs are
unchanged (the content stamps held them), and ran `make signoff` and
`make release RUN=r24` there (record `runs/r24_release.rst`). Its
verdicts are:

| Command | Verdict | Time |
|---|---|---|
| `make final THREADS=10 ECO_THREADS=10` | final database, GDS | about 7,700 s from the clock trees, then about 2,100 s for the crossing round |
| `make signoff THREADS=10 ECO_THREADS=10` (signoff run inside it; own checks) | SIGNOFF OPEN: 25 pass; gatesim, power and ir open on their `tool:` rows. Own checks 9 of 10 pass; clock-check fails (clk_core insertion) | about 2,830 s |
| `signoff run signoff/pae.toml --release -j 6` | SIGNOFF FAIL: 26 pass; gatesim, power and ir fail (the release bars allow no open row) | 1,573 s, beside the hand-off |
| `make handoff`, `make handoff-check-lef`, `make handoff-check-liberty` | every view written; LEF check pass (761 pins, 861 kept tracks; the LEF equals runs r21's to r23's); Liberty check pass on 2,454 arcs at SS, TT and FF | 491 s, 1 s and 696 s |

The release holds the RTL, bench, constraints, flow and sign-off
configuration of eb01ff4 and, committed after it from run r24, the
crossing report, the phase simulation result, the hand-off's small views,
the layout picture, `runs/signoff.csv` and the run record. What it
contains and what it does not is in `doc/release-1.6.rst`.

## Release 1.5

Tag v1.5 is commit 76b36f7. Run r23 built it in a clean clone from the
clock trees to GDS, on the synthesis, floorplan and placement of run r22,
whose inputs are unchanged at that commit (the content stamps held them),
and ran `make signoff` and `make release RUN=r23` there (record
`runs/r23_release.rst`). Its verdicts are:

| Command | Verdict | Time |
|---|---|---|
| `make final THREADS=10 ECO_THREADS=10` | final database, GDS | about 7,100 s from the clock trees |
| `make signoff THREADS=10 ECO_THREADS=10` (signoff run inside it; own checks) | SIGNOFF OPEN: 25 pass; gatesim, power and ir open on their `tool:` rows. Own checks 8 of 10 pass; clock-check fails (clk_core insertion) and crossing-report fails (3 pairs at SS, 22 at FF) | about 3,300 s |
| `signoff run signoff/pae.toml --release -j 6` | SIGNOFF FAIL: 26 pass; gatesim, power and ir fail (the release bars allow no open row) | 1,934 s, beside the hand-off |
| `make handoff`, `make handoff-check-lef`, `make handoff-check-liberty` | every view written; LEF check pass (761 pins, 861 kept tracks; the LEF equals runs r21's and r22's); Liberty check pass on 2,454 arcs at SS, TT and FF | 531 s, 1 s and 871 s |

The release holds the RTL, bench, constraints, flow and sign-off
configuration of 76b36f7 and, committed after it from run r23, the
crossing report, the phase simulation result, the hand-off's small views,
the layout picture, `runs/signoff.csv` and the run record. What it
contains and what it does not is in `doc/release-1.5.rst`.

## Release 1.4

Tag v1.4 is commit 2df9ade. Run r22 built its RTL and flow (identical at
commit 4363158) from a clean clone with an empty build folder and ran
`make signoff` and `make release RUN=r22` at 2df9ade (record
`runs/r22_release.rst`). Its verdicts are:

| Command | Verdict | Time |
|---|---|---|
| `make final THREADS=10 ECO_THREADS=10` | final database, GDS | about 8,300 s |
| `make signoff THREADS=10 ECO_THREADS=10` (signoff run inside it; own checks) | SIGNOFF OPEN: 25 pass; gatesim, power and ir open on their `tool:` rows. Own checks 8 of 10 pass; clock-check fails (clk_core insertion, skew in `shift` at FF) and crossing-report fails (one pair at SS) | about 2,940 s |
| `signoff run signoff/pae.toml --release -j 6` | SIGNOFF FAIL: 26 pass; gatesim, power and ir fail (the release bars allow no open row) | 1,779 s, beside the hand-off |
| `make handoff`, `make handoff-check-lef`, `make handoff-check-liberty` | every view written; LEF check pass (761 pins, 861 kept tracks; the LEF equals run r21's); Liberty check pass on 2,454 arcs at SS, TT and FF | 543 s, 1 s and 785 s |

The release holds the RTL, bench, constraints, flow and sign-off
configuration of 2df9ade and, committed after it from run r22, the
crossing report, the phase simulation result, the hand-off's small views,
the layout picture, `runs/signoff.csv` and the run record. What it
contains and what it does not is in `doc/release-1.4.rst`.

## Release 1.3

Tag v1.3 is commit cc8c489. Run r21 built its RTL and flow (identical at
commit 0e01d88) from a clean clone with an empty build folder and ran
`make signoff` and `make release RUN=r21` at cc8c489 (record
`runs/r21_release.rst`). Its verdicts are:

| Command | Verdict | Time |
|---|---|---|
| `make final THREADS=10 ECO_THREADS=10` | final database, GDS | about 9,500 s on a shared machine |
| `make signoff THREADS=12 ECO_THREADS=12` (signoff run inside it; own checks) | SIGNOFF OPEN: 25 pass; gatesim, power and ir open on their `tool:` rows. Own checks 9 of 10 pass; clock-check fails (clk_core insertion and skew) | 3,200 s |
| `signoff run signoff/pae.toml --release -j 6` | SIGNOFF FAIL: 26 pass; gatesim, power and ir fail (the release bars allow no open row) | 1,982 s, beside the hand-off |
| `make handoff`, `make handoff-check-lef`, `make handoff-check-liberty` | every view written; LEF check pass; Liberty check pass on 2,454 arcs at SS, TT and FF | 420 s, 1 s and 774 s |

The release holds the RTL, bench, constraints, flow and sign-off
configuration of cc8c489 and, committed after it from run r21, the
crossing report, the phase simulation result, the hand-off's small views,
the layout picture, `runs/signoff.csv` and the run record. What it
contains and what it does not is in `doc/release-1.3.rst`.

## Release 1.2

Tag v1.2 is commit b3e49a0, the commit of run r19 (record
`runs/r19_release.rst`), built from a clean clone with an empty build
folder. Its verdicts are:

| Command | Verdict | Time |
|---|---|---|
| `make final THREADS=12 ECO_THREADS=12` | final database, GDS | 5,663 s |
| `make signoff THREADS=12 ECO_THREADS=12` (signoff run inside it; own checks) | SIGNOFF OPEN: 25 pass; gatesim, power and ir open on their `tool:` rows. Own checks 9 of 10 pass; clock-check fails (clk_core insertion) | 2,186 s |
| `signoff run signoff/pae.toml --release -j 6` | SIGNOFF FAIL: 26 pass; gatesim, power and ir fail (the release bars allow no open row) | 1,267 s, beside the hand-off |
| `make handoff`, `make handoff-check-lef`, `make handoff-check-liberty` | every view written; LEF check pass (761 pins, 861 kept tracks); Liberty check pass on 2,454 arcs at SS, TT and FF | 367 s, 1 s and 646 s |

The release holds the RTL, bench, constraints, flow and sign-off
configuration of b3e49a0 and, committed after it from run r19, the
crossing report (`doc/crossing_report.rst`, `doc/crossings.tsv`), the
phase simulation result (`doc/phase_simulation.rst`), the hand-off's small
views (`handoff/`), the layout picture, `runs/signoff.csv` and the run
record. What it contains and what it does not is in `doc/release-1.2.rst`.

## Release 1.1

Tag v1.1 is commit 9974488, the commit of run r13 (record
`runs/r13_release.rst`), built from a clean clone with an empty build
folder. Its verdicts are:

| Command | Verdict | Time |
|---|---|---|
| `make signoff THREADS=12 ECO_THREADS=12` (signoff run inside it; own checks) | SIGNOFF OPEN: 25 pass; gatesim, power and ir open on their `tool:` rows. Own checks 8 of 9 pass; clock-check fails (clk_core insertion) | 4,252 s to the final database, then 2,155 s for sign-off and own checks |
| `signoff run signoff/pae.toml --release -j 6` | SIGNOFF FAIL: 26 pass; gatesim, power and ir fail (the release bars allow no open row) | 1,148 s, beside the hand-off |
| `make handoff`, `make handoff-check-lef`, `make handoff-check-liberty` | every view written; LEF check pass (761 pins, 861 kept tracks); Liberty check pass on 2,454 arcs at SS, TT and FF | 345 s, 1 s and 543 s |

The release holds the RTL, bench, constraints, flow and sign-off
configuration of 9974488 and, committed after it from run r13, the
crossing report (`doc/crossing_report.rst`, `doc/crossings.tsv`), the
phase simulation result (`doc/phase_simulation.rst`), the hand-off's small
views (`handoff/`), the layout picture, `runs/signoff.csv` and the run
record. What it contains and what it does not is in `doc/release-1.1.rst`.

## Release 1.0

Tag v1.0 is commit a61ca4e, the commit of run r10. Its verdicts are:

| Command | Verdict | Time |
|---|---|---|
| `make signoff THREADS=12 ECO_THREADS=12` (signoff run inside it; own checks) | SIGNOFF OPEN; own checks 7 of 9 pass (clock-check and crossing-report fail) | 6,740 s to the final database, then 3,348 s for sign-off and own checks |
| `signoff run signoff/pae.toml --release -j 8` | SIGNOFF FAIL: 25 pass; gatesim, power, ir and clocks fail (the rows of signoff/pending; the release bars allow none) | 1,535 s, beside the late own checks and the hand-off |
| `make handoff`, `make handoff-check-lef`, `make handoff-check-liberty` | every view written; LEF check pass (761 pins, 861 kept tracks); Liberty check pass on 2,454 arcs at SS, TT and FF | 545 s, 1 s and 804 s |

The release holds the RTL, bench, constraints, flow and sign-off
configuration of a61ca4e and, committed after it from run r10 (and since
replaced by those of runs r11, r12 and r13), the crossing report (`doc/crossing_report.rst`, `doc/crossings.tsv`), the
phase simulation result (`doc/phase_simulation.rst`), the hand-off's
small views (`handoff/`), the layout picture and the run record. What it
contains and what it does not is in `doc/release-1.0.rst`.

## RTL freeze

The RTL was frozen at commit 7916898 (design specification, section 12).
Two changes followed for release 1.0 and 1.1 (the clock generation,
741591b, and the response opcode reset, 6e4f46e), release 1.3 changes the
RTL for six interface faults and the divider module, and release 1.4 for
two more (b9e93e7); release 1.5 does not change it. Each change has its
reason in its commit message, and each of releases 1.3 and 1.4 has a
bench case that fails without it. The release notes list them. Coverage and mutants run in CI.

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
| `tb/` | top-level testbench, the SRAM models, and the four-state, phase, divider load and scan shift benches |
| `model/` | bit-exact reference model, case generator and its self-checks |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py`, in `release/` the step logs of `make release-summary-fails`, and in `clock_window/` the tables of `make clock-window-fails` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `mk/` | synthesis settings, the flow's Tcl stages (with `cts_designed.tcl` and `clock_top.tcl`, the trial tree stage of `make clock-trial`, which the flow does not use), the own checks, reports, pictures and the release steps |
| `signoff/` | locked limits, sign-off configuration, open items |
| `handoff/` | the hand-off views' README, and the LEF, Liberty, SDC and manifest of run r24 (generated; release 1.6; releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 hold those of runs r23, r22, r21, r19, r13 and r10) |
| `runs/` | run table, run records, `signoff.csv` and pictures |

## Closed

- Specification, interface specification, review table, integration
  notes and release notes. The interface specification states the
  behaviours at resets, windows, the ring and STATUS, and the design
  specification's cycle budget gives the design's own counts (3,021
  clk_half cycles at LANES 4, 4,619 at LANES 3).
- Bit-exact reference model with generated cases; all bench runs
  bit-exact, with the window opening at the beat whose time base reaches
  grant_start (the `opening` case).
- RTL of every unit at full size, LANES = 4, with eight interface faults
  mended, each with a bench case that fails without the mend: grants at a
  clk_quarter reset (reset_quarter run), a captured burst at a core reset
  and core resets at and just before a window opening (reset_core), a
  waiting window at a clk_half reset (reset_half), the window opening
  (grants), two ring masters at a busy node (ring, with waiting requests
  across clk_quarter and ring resets in reset_quarter and reset_ring), and
  a waiting ring request at a clk_quarter reset that falls as the previous
  response leaves (reset_quarter).
- The clock-control unit is in the mutant draw; only the three divider
  flops (`pae_clock_divider`) are kept, and the sync run checks every
  choice of core-derived resets under sync pulses, the time base to one
  clk_quarter cycle either way, test mode and a restart that clears STATUS.
- Flow from synthesis to GDS, run end to end from an empty build folder
  (run r22): frozen outline, 2.16 um between stacked SRAMs, port buffers
  at every port within 1.67 um of wire, non-scan dividers behind a
  generation buffer, 16 stitched chains, a bounded scan enable tree, trees
  with leaves split until within 25 um and 30 sinks, SRAM clock delay
  stages, shift hold at SS and FF, global routing with no overflow,
  detailed routing to zero markers, and the hold and slew ECO on the
  routed database, both of whose rounds routed in one try in runs r21 to
  r24, and the crossing round after it. Run r24 rebuilt the clock trees to
  GDS with the tree stage of release 1.6 (clk_core leaf balance with full
  and half delay stages, SRAM delay stages bounded by their clock's latest
  register, small loose leaves split, bounded launch register stages, an
  own leaf for a late reset synchronizer register, a half stage at the
  divided roots) and the crossing round, which put one clock cell ahead
  of `u_result_port.abort_tag[1]` (record r24, section 4).
- Sign-off of run r24: SIGNOFF OPEN with only the three `tool:` rows open;
  setup and hold met in both modes at SS, TT and FF; clock slew, data
  slew, routing, DRC, LVS, equivalence, RTL comparison, crossings,
  constraints, exceptions, placement, grid, macros, size, goals, bench,
  coverage and mutants pass.
- Own checks inside `make signoff` on run r24's final database: scan shift
  through all 16 chains, 48 of 48 netlist runs, four-state start-up,
  phase at every release offset on the RTL and the netlist, SLVT share
  8.45%, port buffer wire 1.67 um, the crossing report (every sync pair
  within 50 ps at SS and FF: 47.6 ps at SS and 44.3 ps at FF at most), the
  skew of every clock in both modes at SS and FF (clk_core 50.2 ps at SS
  and 63.0 ps at FF, the merged trees of `shift` 64.9 ps at FF), the
  divided-clock insertion, power and IR drop stand-ins.
- The crossing report, the phase simulation result, the hand-off's small
  views and the layout picture of run r24, committed as generated files;
  releases 1.6 (run r24), 1.5 (run r23), 1.4 (run r22), 1.3 (run r21), 1.2
  (run r19), 1.1 (run r13) and 1.0 (run r10) are tagged.
- Release steps after `make signoff` as one target, `make release
  RUN=NAME`; clock reports `make clock-levels`, `make hold-buffers`,
  `make clock-sinks`, `make clock-window` (with its failing demonstration
  in the test command), `make clock-generation` and `make clock-gate-pins`.
- Trial tree stages outside the build and CI: `make clock-trial` (a
  designed distribution, record r15, section 6) and `make tree-trial`
  (gate copies, generation row and branch level, record r20). Both run at
  the current commit on any placement; their figures are those of their
  records, not of run r24.

## Open

Every miss stands in `signoff/pending` with its figure. With that list,
the sign-off run of r24 ends SIGNOFF OPEN.

- Clock tree (own check): in run r24 clk_core reaches 383.8 ps at SS
  (limit 350 ps), the best routed figure so far (run r23 385.5 ps, run
  r19 386.6 ps). Every skew is met in both modes at SS and FF: clk_core
  50.2 ps at SS and 63.0 ps at FF, the merged trees of `shift` 61.2 and
  64.9 ps. The insertion limit is missed by every tree built (runs r06 to
  r24; designed distribution, record r15, section 6; gate copies, record
  r20). In `shift` the three core trees are one clock with 80 ps of skew
  and every crossing pair must lie within 50 ps, and no tree built has a
  window bound (`make clock-window`) within 350 ps.
- Crossing arrivals (own check): met in run r24 (47.6 ps at SS, 44.3 ps
  at FF), with 2.4 ps to spare at SS on the pair from the clock control
  unit's phase registers to the result port's `next_common` register. The
  margin rests on the crossing round's clock cell ahead of
  `u_result_port.abort_tag[1]`, whose clk_core leaf the tree stage left
  early: without it the pairs into that register read 49.9 to 50.0 ps at
  SS on the ECO's extractions (record r24, section 4). The tree stage
  itself does not hold those pairs within 48 ps on its estimates, which
  under-read the routed clk_half to clk_core pairs by about 14 ps (record
  r23, section 4).
- Gate-level simulation, power and IR drop (`tool:` rows): signoff's
  gatesim simulates the netlist without delays, so the registers behind
  the divider flops see the clk_core registers already updated at every
  shared edge. Every gatesim run fails, tried again on the r13 to r24
  netlists, and power and IR cannot run the workload. Since run r22 the
  runs on the synthesized netlist, and in run r24 those on the final
  netlist too, stop earlier than before, at a ring request that gets an
  error response where opcode 9 is expected; that symptom was not
  traced. `make netlist-sim` stands in for gatesim (48 of 48), `make
  power-estimate` and `make ir-drop` for the other two.
- Worst setup at SS is +18.0 ps in run r24, in the detector's end test;
  not analysed further.
- Six mutants survive (3 of 30 and 3 of 20; one more of each was proved
  equivalent), all above the bars: the peak search's energy bit 32 stuck
  at 0 (no case reaches an energy of 2^32), a lane saturation constant
  bit (no sum falls between 31,743 and 32,767), lane 2's clock gate SE
  inverted (the gate opens more often and no output changes), the result
  port's abort tag reloaded in every cycle (differs only if a window is
  armed between an abort and its take, which no legal input was found to
  reach, not proved), the correlator's status written outside its final
  cycle and lane 2 enabled in every step (no output changes in the runs).
  None was answered with a new test.
- Weak points of the bench cases, found while writing them: a STATUS
  clear that meets a sync phase error in the same clk_core cycle is not
  tested, since the clear's cycle cannot be set from the ports; the ring
  reset cases accept no response in 16 of their 64 pulses a run, where
  the ports cannot tell a request in the crossing from one waiting for
  the crossing's return; the reset_core busy rounds place the reset at
  four moments between capture and the previous result, not at all; the
  quarter, opening and pre-opening rounds count on the synchronizers
  taking exactly the third edge; test mode runs at the clk_core period of
  1 ns in the bench. The bench's fixed clocks give the ring node only two
  phases against clk_quarter, so only the 21 rounds of one parity among
  the 42 new reset_quarter rounds tell the old ring node from the new one,
  and their bound of 8 clk_ring edges holds with no margin in zero-delay
  simulation. A context or template second flit in the crossing at a
  clk_quarter reset is not tested. The bench builds LANES 4 only.
- The sync run's restart after test mode holds rst_quarter_n low for
  36 ns, under the 40 ns of the integration notes (found by the pulse
  check of the reset_quarter run, which covers that run only); the case
  was left as it is.
- `grant_ready` falls one clk_quarter edge after clk_half enters reset, so
  one grant can be accepted at that edge; it is kept and served after the
  release (interface specification 2.3). A third ring master on one node
  can lose a request without a response, beyond the two that the
  interface specification allows.
- The review table's row W2 stands: a request that waits at the node
  behind a held-page template write and then for the crossing can wait
  about 0.1 us beyond the 6.4 us that section 8 of the interface
  specification gives; the integration notes ask for a time-out of at
  least 7 us plus the ring's round trip.
- The ECO's detailed routing sweeps the whole die even for a few nets
  (1,642 and 1,732 s for two rounds in run r24, and 1,683 s for the
  crossing round's one cell); the router has no option
  that bounds it to a region (record r15, section 8). The retry on
  DRT-1231 stays in the ECO.
- The gate copy trials' enable nets were buffered but not timed as trees,
  and no simulation, LVS or `signoff rtl` ran on a netlist with gate
  copies (record r20, section 9).
- Two makes side by side in one build folder race on the content stamps
  (run r10); the Makefile does not guard against it.
