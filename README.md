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

The picture is the routed design of run r19 (commit b3e49a0, release
1.2): signal wires on M2 (light blue) to M7 (violet), the M6 supply straps
in red, and the three SRAM columns in grey, their macros 2.16 um apart,
with the ingress strip at the west edge and the logic of the detector and
correlator between the columns.

**Status: not signed off. Release 1.2 is tagged (v1.2, commit b3e49a0)
with open items.** Run r19 built commit b3e49a0 from a clean clone with an
empty build folder and ran `make signoff`: the sign-off run ends
**SIGNOFF OPEN**, 25 checks pass, and only gatesim, power and IR drop
fail, on their `tool:` rows. `signoff run signoff/pae.toml --release` on
the same build ends **SIGNOFF FAIL** (26 pass; gatesim, power and ir
fail), since the release bars allow nothing
open. Setup and hold are met in both modes at SS, TT and FF (worst setup
+20.2 ps at SS), the clock slew (30.2 ps worst at TT), the data slew
(290.3 ps at SS), routing, DRC, LVS, the RTL comparison and the crossing
structure pass. Of the ten own checks, nine pass inside `make signoff`,
the crossing arrivals among them (46.3 ps worst at SS against 50 ps);
the clock check fails on the clk_core insertion delay alone (386.6 ps
against 350 ps at SS), which eleven tree designs have missed (pending
list and `runs/r19_release.rst`, section 9). The run record is
`runs/r19_release.rst`, and release 1.2 is described in
`doc/release-1.2.rst`. Releases 1.1 (v1.1, commit 9974488, run r13) and
1.0 (v1.0, commit a61ca4e, run r10) are described in `doc/release-1.1.rst`
and `doc/release-1.0.rst`.

Release 1.1 (run r13) ended SIGNOFF OPEN on the same three `tool:` rows,
with the clk_core root buffer 50 um east of its pin, the result_data
buffers about 3.6 kOhm of wire from their pins and clk_core insertion at
396.9 ps (record `runs/r13_release.rst`).

After the release, run r14 built commit b12102a, which puts the clk_core
root buffer at the clk_core pin (the tree stage had placed it 50 um east
of the pin), from the trees on over a copy of run r13's stages up to
placement. Its sign-off run also ends **SIGNOFF OPEN** with only the
three `tool:` rows open, and the same eight own checks pass; clk_core
insertion came down to 390.8 ps, still over 350 ps, and the worst crossing
arrival to 37.5 ps (record `runs/r14_closure.rst`).

Run r15, the first attempt at release 1.2, built commit 73e5ad2 from a
clean clone with an empty build folder. It puts every port buffer at its
pin (worst wire 1.67 um against the specification's 5 um) and ended
**SIGNOFF FAIL** on the clock slew of three leaves (65.152 ps at TT on a
lane 3 leaf that the tree stage had split only once, limit 60, and up to
61.5 ps on two more); the clock check
failed on clk_core insertion (386.0 ps at SS). A designed clock
distribution was tried at the tree stage beside it (`make clock-trial`):
on placement estimates it took clk_core insertion to 354.4 and 375.9 ps
against 395.3 ps for the flow's tree, but failed the crossing target, the
skew or the clock slew, so it was not routed (record
`runs/r15_release.rst`, section 6).

Run r16, the second attempt, built commit 0b71ae0 from a clean clone with
an empty build folder; its tree stage splits a loose leaf until every part
spans 25 um or less. The lane 3 leaf now passes, but the sign-off run ends
**SIGNOFF FAIL** on the data slew of the lane 2 and 3 clock gate enables
(331.0 ps at SS against 320, one OAI21x1 driving both gates 100 um apart),
with the clock slew of the two other leaves open (65.481 ps at TT on 10
pins of a detector leaf and 61.6 ps on 7 pins of a clk_half leaf, both
over since run r15) and the three `tool:` rows. Nine of ten own checks pass;
the clock check fails on clk_core insertion (384.3 ps at SS). The hold
ECO now also repairs data slew on sign-off's extraction (commit
63537c3); run r17 applied it to run r16's routed database, where
sign-off's electrical and slack checks then passed, but no build from an
empty folder has it yet. Release 1.2 is therefore still not made, and no
tag was set (record `runs/r16_release.rst`).

Run r18, the third attempt, built commit 1315bfe from a clean clone with
an empty build folder; its tree stage also splits every leaf of more than
30 sinks. Its sign-off run ends **SIGNOFF OPEN** with only the three
`tool:` rows open, the first such build from an empty folder since run
r13: the clock slew is 29.7 ps worst at TT (limit 60) and the data slew
284.4 ps at SS (limit 320). Eight of ten own checks pass; the clock check
fails on clk_core insertion (388.5 ps at SS), and the crossing check on
two pairs at SS, the clk_core reset synchronizer to the lane 3 work banks
(+54.1 and +51.0 ps against 50 ps). The tree stage now puts a delay stage
on the clock pin of such an SRAM's launch registers (commit b3e49a0, tried
at the tree stage on run r18's placement: worst pair -32.9 ps at SS). No
release was made from run r18 (record `runs/r18_release.rst`). Run r19 (the release run of 1.2, above) builds that fix.

Run r20 (record `runs/r20_tree_trials.rst`) tried a third approach to
the clk_core target at the tree stage on run r19's placement, rebuilt
from commit 2ece0ff: copies of the clock gates at the leaves, the clock
generation cells side by side, and a branch level under crowded parents
(trial switches of `flow/cts.tcl`, off by default, `make tree-trial`). The
best trial (B) gives a clk_core latest leaf of 387.4 ps on placement
estimates, against 397.6 ps for the flow's tree on the same placement,
and misses the clock slew at its 656 gate copies (136.3 ps at SS), so
nothing was routed and **release 1.3 is not made**. The lowest clk_core
insertion that the `shift` and crossing windows allow (`make
clock-window`, specification section 4.4) is 362.1 ps for run r19's final
tree and 357.3 ps for trial B's estimate. The same run reran run r19's
routed database through the ECO with a fix for the stop on a pin without
access point (nets split on a global routing grid line are rerouted
whole): the ECO's detailed route ran once, with no stop, to 0 markers,
and `make signoff THREADS=12 ECO_THREADS=12` on that build ends
**SIGNOFF OPEN** with only the three `tool:` rows, with run r19's figures
(setup +20.2 ps at SS, hold +10.8 / +4.1 ps in `func` at SS / FF, clock
slew 30.164 ps, 89,720 cells); its own checks read as run r19's, the
clock check failing on clk_core insertion alone (386.6 ps). No
release was made from that build: its flow is commit 2ece0ff with the
ECO files of commit b4e2c65, and the target is missed.

## Targets and measured results

Each figure names the run that made it; run records are in `runs/`. The
columns come from `make signoff THREADS=12 ECO_THREADS=12` (signoff 1.6d,
extracted parasitics) and the project's own checks inside it on the final
database, each in a clean clone whose build folder began empty. Run r13
built commit 9974488, release 1.1 (run r12, commit 6cb12b2, the same flow,
gave the same figures). Run r18 built commit 1315bfe, with the port
buffers at their pins (since run r15, commit 73e5ad2), loose clock leaves
split until every part spans 25 um or less (since run r16, commit 0b71ae0;
the figures of runs r15 and r16 are in their records), and every leaf of more than 30 sinks split, with the data slew repair of the
hold ECO; its sign-off ran at commit 2d6acb4, which changes only the
pending list. Run r19 built commit b3e49a0, release 1.2, which adds delay
stages on the clock pins of the launch registers of late SRAMs. Run r17 (commit 63537c3) ran only the hold and slew ECO on run r16's
routed database and a part of sign-off (record r16, section 8). Run r14
(b12102a, the clk_core root buffer at its pin, built from the trees on
over run r13's placement) is in `runs/r14_closure.rst`.

| Target | Limit | r13, 9974488 (release 1.1) | r18, 1315bfe | r19, b3e49a0 (release 1.2) |
| --- | --- | --- | --- | --- |
| Confirm to result (bench_burst_cycles) | 3,200 clk_half cycles, 5% margin | 2,997 | 2,997 | 2,997 |
| Bench runs | all pass | 16 of 16 items | 16 of 16 items | 16 of 16 items |
| Line and branch coverage | 90% | 97.96% lines, 96.71% branches | 97.96% lines, 96.71% branches | 97.96% lines, 96.71% branches |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| Cells | about 88,000 planned (revised), 100,000 ceiling | 88,373 placed (6,642 hold buffers, 23 ECO delay cells) | 89,743 placed (7,829 hold buffers, 25 ECO delay cells) | 89,720 placed (7,801 hold buffers, 28 ECO delay cells) |
| Die | frozen 165.24 x 247.86 um, at most 40,960 um2 | 40,956 um2 | 40,956 um2 | 40,956 um2 |
| Setup, func, SS / TT / FF | no negative slack | +22.4 / +308.4 / +365.5 ps | +16.6 / +270.3 / +345.9 ps | +20.2 / +276.6 / +349.5 ps |
| Setup, shift, SS / TT / FF | no negative slack | +929.8 / +953.3 / +964.5 ps | +932.2 / +954.3 / +965.5 ps | +932.0 / +954.3 / +965.6 ps |
| Hold, func, SS / TT / FF | no negative slack | +22.8 / +15.4 / +4.8 ps | +6.6 / +12.0 / +3.8 ps | +10.9 / +9.5 / +4.1 ps |
| Hold, shift, SS / TT / FF | no negative slack | +13.1 / +9.3 / +5.5 ps | +18.2 / +14.7 / +3.8 ps | +14.9 / +11.6 / +4.1 ps |
| Clock slew at the registers (TT) | 60 ps | 53.793 ps worst, 0 of 10,391 pins over | 29.716 ps worst, 0 of 10,391 pins over | 30.164 ps worst, 0 of 10,391 pins over |
| RTL comparison (signoff rtl) | every register proved | 7 of 7 items pass; 10,590 of 10,595 registers' next states proved, the other 5 rest on 64 random runs of 20,000 cycles | pass | pass |
| Data slew | 320 ps | 305.8 ps worst at SS, 0 pins over | 284.4 ps worst at SS, 0 pins over | 290.3 ps worst at SS, 0 pins over |
| Port registers against their mean arrival | 5% of the period or 30 ps | 34.8 ps at SS on clk_core (passes at 50 ps) | 36.8 ps worst (passes at 50 ps) | 34.5 ps worst (passes at 50 ps) |
| Port buffer wire, pin to buffer (own check) | 5 um | not checked | 1.67 um worst (south edge), 0 over | 1.67 um worst (south edge), 0 over |
| Routing markers, shorts, opens | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| DRC (flow deck, windows) | no marker outside the stock rules | 0 | 0 | 0 |
| LVS (metal trace) | clean | clean | clean | clean |
| Insertion delay, func (own check), clk_core / clk_half / clk_quarter | 350 ps clk_core, 420 ps divided | SS 396.9 / 401.5 / 405.8 ps (clk_core open); FF 278.8 / 277.6 / 254.9 ps | SS 388.5 / 407.1 / 392.9 ps (clk_core open); FF 281.2 / 289.5 / 246.6 ps | SS 386.6 / 407.1 / 396.2 ps (clk_core open); FF 278.9 / 290.0 / 249.5 ps |
| Skew per clock (own check) | 80 ps | func SS 65.5 / 55.2 / 30.2 ps; shift 68.0 ps at SS and 61.3 ps at FF over the merged trees | func SS 66.6 / 62.6 / 16.6 ps; shift 66.6 ps at SS and 66.5 ps at FF | func SS 64.5 / 62.1 / 19.0 ps; shift 65.6 ps at SS and 65.0 ps at FF |
| Crossing arrivals (own check) | 50 ps at SS and FF | SS 44.2 ps, FF 38.5 ps worst; 0 pairs over in both modes | **SS 54.1 ps worst, 2 pairs over (the clk_core reset synchronizer to the lane 3 work banks)**; FF 43.9 ps, 0 over | SS 46.3 ps, FF 33.9 ps worst; 0 pairs over |
| SLVT share (own check) | 28% of cells | 6.98% of logic cells | 7.13% of logic cells | 7.13% of logic cells |
| Scan shift, netlist simulation, four-state and phase simulations (own checks) | pass | all 16 chains with 0 errors; 48 of 48 netlist runs; four-state pass; phase pass on the RTL and the netlist | the same | the same |
| Power (own stand-in, TT) | estimate (42.3 mW in the specification) | 43.5 mW: logic 9.0 mW, SRAM estimates 34.5 mW; 100% of 309,677 pins active | 43.7 mW: logic 9.2 mW, SRAM estimates 34.5 mW | 43.7 mW: logic 9.2 mW, SRAM estimates 34.5 mW |
| Static IR drop (own stand-in) | 3% per rail | VDD 4.75 mV (0.68%), VSS 4.43 mV (0.63%) at TT, fed at the M9 pins | VDD 6.92 mV (0.99%), VSS 5.72 mV (0.82%) | VDD 6.77 mV (0.97%), VSS 5.74 mV (0.82%) |

Runs r11 (e31dc67, from an empty build folder; 3 crossing pairs over at
FF, -51.0 ps) and r12 (6cb12b2, on run r11's placement) are recorded in
`runs/r11_closure.rst` and `runs/r12_closure.rst`. Release 1.0 (run r10,
a61ca4e) had the clock slew miss on 10 pins (66.44 ps) and 10 crossing
pairs over at SS (+54.2 ps); its figures are in `runs/r10_release.rst`
and `doc/release-1.0.rst`.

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
empty HOME passed in 37 minutes (2,197 s) at commit b4e2c65 on this
15-core machine beside the sign-off run and own checks of run r20 (12
threads), in 34 minutes (2,056 s) at commit edc826d on this
15-core machine, beside a three-minute timing session of two threads, in 36 minutes at commit 73e5ad2 at the lowest
priority beside run r15 (no figure on an idle machine at that commit), in
13 minutes (784 s) at commit 4e6aba6 and in 14
minutes (838 s) at commit a3a4dce, each on this otherwise idle 15-core
machine, and in 24 minutes (1,432 s) at commit
74e5669 on this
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
(`make slvt-share`), the port buffer wire on the final database (`make
check-port-buffers`), the crossing report (`make crossing-report`),
insertion delay and skew per clock in both modes (`make clock-check`), and
the power and static IR drop stand-ins (`make power-estimate`, `make
ir-drop`). Each own check has a `-fails` target that shows it rejecting a
broken input. The hold ECO (`mk/eco.mk`) times the routed database on
sign-off's extraction in both modes at SS and FF, places delay cells on
what misses hold, puts a strong buffer beside the driver of each net with
a pin within 10 ps of the 320 ps data slew limit (since commit 63537c3),
routes again, and copies the database when nothing misses.

Run r13 (12 threads, from an empty build folder) took 4,252 s from start
to the final database: synthesis 188 s, global placement 547 s, detailed
routing 1,628 s (33.2 GB) and the ECO's one round 1,018 s (34.3 GB),
because the router sweeps the whole die even for a few nets. `make
signoff` then took 2,155 s (36 minutes), its sign-off run and own checks
included; the release run took 19 minutes at `-j 6` beside the hand-off.
Run r14, from the trees on, took 3,576 s from detailed routing to the
final database (the ECO round twice, 1,797 s) and `make signoff` 1,936 s.
Run r15 (12 threads, from an empty build folder, on a machine shared with
trials and CI) took 8,905 s to the final database: synthesis 419 s, global
placement 1,171 s, detailed routing 3,455 s (33.5 GB) and the ECO's one
round 2,305 s (35.0 GB). Run r16 took 11,210 s: detailed routing 3,441 s
(33.7 GB) on an otherwise idle machine, so the doubling of detailed
routing against run r13 came with run r15's changes and not with the
shared machine (cause not analysed), and the ECO round 4,083 s in two
tries, the first stopped by DRT-1231 on two untouched pins (record r16,
section 3). Run r18 took 5,823 s on an idle machine: synthesis 220 s,
global placement 558 s, detailed routing 1,855 s (33.9 GB, five passes
against eight in run r16; why was not analysed) and the ECO round 2,290 s
in two tries, the first again stopped by DRT-1231 on an untouched pin;
`make signoff` then took 2,623 s (record r18, section 3). Run r19, the
release run of 1.2, took 5,663 s to the final database (detailed routing
1,806 s, 34.0 GB; the ECO round 2,108 s in two tries, stopped once by
DRT-1231 on the same untouched pin) and 2,186 s for `make signoff`
(record r19, section 3). The ECO's route cannot be bounded to the changed region
(record r15, section 8). Run one `make` at a time in a
build folder: the content stamps are rewritten by every make, and two side
by side raced on them in run r10 (run record r10, section 1).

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

    make release RUN=r20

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
| `tb/` | top-level testbench, the SRAM models, and the four-state, phase, divider load and scan shift benches |
| `model/` | bit-exact reference model, case generator and its self-checks |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py`, in `release/` the step logs of `make release-summary-fails`, and in `clock_window/` the tables of `make clock-window-fails` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `mk/` | synthesis settings, the flow's Tcl stages (with `cts_designed.tcl` and `clock_top.tcl`, the trial tree stage of `make clock-trial`, which the flow does not use), the own checks, reports, pictures and the release steps |
| `signoff/` | locked limits, sign-off configuration, open items |
| `handoff/` | the hand-off views' README, and the LEF, Liberty, SDC and manifest of run r19 (generated; release 1.2; releases 1.1 and 1.0 hold those of runs r13 and r10) |
| `runs/` | run table, run records, `signoff.csv` and pictures |

## Closed

- Specification, interface specification, review table (with one review
  of the redesigned clock generation), integration notes and release notes.
- Bit-exact reference model with generated cases; all bench runs bit-exact.
- RTL of every unit at full size, LANES = 4; RTL freeze at 7916898 with
  two changes (741591b, 6e4f46e).
- Flow from synthesis to GDS, run end to end from an empty build folder as
  runs r11 and r13: frozen outline, 2.16 um between stacked SRAMs (held by the
  floorplan check), port buffers at every port, non-scan dividers behind a
  generation buffer, 16 stitched chains, a bounded scan enable tree, trees
  with clusters of 45, leaves split over 25 um, BUFx24 leaf and branch
  drivers, SRAM clock delay stages, shift hold at SS and FF, global
  routing with no overflow, detailed routing to zero markers, and the hold
  ECO on the routed database (one round, 0 markers). Runs r12 and r13 add
  to the tree stage a balance of the divided roots at SS and FF.
- In runs r11 to r14: sign-off SIGNOFF OPEN with only the three `tool:`
  rows open; setup and hold met in both modes at SS, TT and FF; clock
  slew within 60 ps at TT (52.7, 53.8, 53.8 and 55.5 ps); data slew within 320 ps;
  routing with no marker, short or open; LVS clean; DRC clean; tree, port
  buffers, port skew, equivalence, RTL comparison, crossings,
  constraints, exceptions, placement, grid, macros, size and goals pass;
  bench, coverage and mutants pass.
- Own checks inside `make signoff` on the final database of run r13: scan
  shift through all 16 chains (0 errors), 48 of 48 netlist runs, four-state start-up, phase at 16 release offsets and
  three single-domain resets on the RTL and the netlist, SLVT share
  6.98%, skew within 80 ps in both modes, divided-clock insertion within
  420 ps, crossing arrivals within 50 ps at SS and FF in both modes (44.2
  ps worst), power and IR drop stand-ins; the same in run r14 (37.5 ps
  worst crossing arrival).
- The crossing report, the phase simulation result and the hand-off's
  small views of run r19, committed as generated files; release 1.2 (run
  r19), release 1.1 (run r13) and release 1.0 (run r10) are tagged.
- Release 1.2 (run r19, commit b3e49a0, from an empty build folder):
  sign-off SIGNOFF OPEN with only the three `tool:` rows, and every own
  check but the clk_core insertion passes, the crossing arrivals (46.3 ps
  worst at SS) and the port buffer wire (1.67 um) included.
- Crossing arrivals of the SRAMs' launch registers: an SRAM that its clock
  reaches more than 20 ps after the registers of other clocks that launch
  into it gets delay stages on those registers' clock pins (commit
  b3e49a0); run r18's two reset synchronizer pairs (+54.1 ps) read +39.1
  ps worst for the clk_core to clk_half pairs in run r19.
- The clk_core root buffer stands at the clk_core pin (commit b12102a,
  run r14): the tree stage's SRAM clock loop had reused the pin's position
  names, which put it 50 um east of the pin since the first tree stage.
- Every port buffer but those of the two clock pins stands at its pin
  (757 buffers, worst wire 1.67 um in run r15, limit 5 um in the
  specification's section 7.3). The floorplan check and `make
  check-port-buffers` give the worst wire per edge, and
  `make check-floorplan-fails` shows the check failing on a moved buffer.
  The result_data buffers sat about 3.6 kOhm of wire from their pins
  before.
- Row C4 of the review table (a loading sync pulse within 16 clk_core
  cycles of a reset assertion) has a bench case with an assertion on the
  divided clock cycles, `make sync-load-sim`, and its failing case, `make
  sync-load-sim-fails`, both in CI. Rows C1 to C3 give their figures of
  runs r12 to r14.
- A designed clock distribution was built as a trial tree stage (`make
  clock-trial`), reviewed once (review table, rows D1 to D5) and tried in
  six trials at the tree stage; its figures per level are in the
  specification's sections 4.4 and 4.5 and in record r15, section 6.
  `make clock-levels` and `make hold-buffers` give the clock arrivals by
  level and the hold buffers by stage and clock pair.
- The tree stage splits a loose leaf until every part spans 25 um or
  less (commit 0b71ae0): run r15's worst leaf (lane 3, split once and
  still 44.6 um long) stands on five buffers in run r16, and none of its
  pins is over the clock slew limit.
- The hold ECO also repairs data slew on sign-off's extraction (commit
  63537c3); `make eco-check-slew-fails` shows its check rejecting a
  routed database judged at 200 ps. Run r17 on run r16's routed
  database: 0 pins over, sign-off's electrical and slack checks pass.
- Clock slew and data slew (run r18, from an empty build folder): every
  leaf of more than 30 sinks is split in two (commit 1315bfe), so no leaf
  holds more than 26 sinks and the worst register clock pin reads 29.7 ps
  at TT (65.5 ps in run r16); the data slew repair of the hold ECO is
  built, and the worst data pin reads 284.4 ps at SS. Run r18's sign-off
  ends SIGNOFF OPEN with only the three `tool:` rows; run r19 repeats it
  (30.2 ps and 290.3 ps).
- The release steps after `make signoff` are one target, `make release
  RUN=NAME` ("Making a release"), tried once on a copy of run r19's build.
- Clock window reports (run r20): `make clock-sinks` (every core-derived
  sink with its clock path), `make clock-window` (the lowest clk_core
  insertion that the `shift` and crossing windows allow, and its failing
  demonstration `make clock-window-fails` in the test command), `make
  clock-generation` (each element of the divided clocks' generation) and
  `make clock-gate-pins` (slew at the clock gates' clock and enable pins).
- `make scan-shift` reads `build/flow/final.odb` by default. Its old
  default, `build/flow/3_place.odb`, gave a netlist that stops in
  Verilator ('Assigning to input/const variable' on scan_en, scan_in and
  test_mode, run r12): before the final stage the port buffers leave each
  port's name on the net inside the buffer. `make scan-shift-fails` on run
  r12's final database still rejects the swapped chain links. (The change
  came after the release commit of 1.1.)

## Open

Every miss stands in `signoff/pending` with its figure. With that list,
the sign-off runs of r11 to r14, r18 and r19 end SIGNOFF OPEN; runs r15
and r16 ended SIGNOFF FAIL, r15 on the clock slew and r16 on the data slew,
whose rows were added after each run and removed before run r18's
sign-off, which has neither miss.

- Clock insertion (own check): clk_core reaches 386.6 ps at SS in run
  r19, release 1.2 (limit 350 ps), the best routed figure of three
  approaches. (1) The tree builder's tree, tuned and patched in ten
  designs of runs r06 to r19 (best r08, 375.3 ps; 386.6 ps in run
  r19). (2) A designed distribution (trials t1 to
  t6, record r15, section 6): 354.4 ps on estimates in trial t5, but it
  failed the crossing target, the skew or the clock slew (review rows D1
  to D5); not routed. (3) Clock gate copies at the leaves with the
  generation cells side by side and a branch level (trials A and B,
  record r20): 387.4 ps latest on estimates in trial B (the flow's tree:
  397.6 ps on the same placement), with 136.3 ps of clock slew at the
  gate copies; not routed. What limits it: in `shift` the three core
  trees are one clock with 80 ps of skew, and every crossing pair must
  lie within 50 ps, so clk_core's leaves must lie within 37.4 ps (5 ps of
  margin) below 350 ps and behind the latest divided leaf (387.6 ps in
  run r19), while clk_half spreads over 62.1 ps in run r19 (68.7 ps in trial B) and
  its root buffer sits 113.0 ps after the pin (budget 102); no tree built
  has a window bound (`make clock-window`) within 350 ps (362.1 ps for
  run r19, 357.3 ps for trial B's estimate; specification section 4.4).
- Gate-level simulation, power and IR drop (`tool:` rows): signoff's
  gatesim simulates the netlist without delays, so the registers behind
  the divider flops see the clk_core registers already updated at every
  shared edge. Every gatesim run fails, retried on the r13 to r19
  netlists, and power and IR cannot run the workload. `make netlist-sim`
  stands in for gatesim (48 of 48), `make power-estimate` and `make
  ir-drop` for the other two.
- Worst setup at SS fell from +23.6 ps (r14) to +11.8 ps (r15) and
  +10.5 ps (r16), and was +16.6 ps in r18 and +20.2 ps in r19; not
  analysed further.
- The crossing target holds with 3.7 ps to spare at SS in run r19 (the
  clk_quarter reset synchronizer to `u_result_port.arm_ack_seen`, -46.3
  ps; -43.2 ps in r18).
- Five mutants survive (3 of 30 and 2 of 20, above both bars). A new
  reset_core test catches a wrong abort tag that the old bench passed,
  but none of the five changes an output for any legal input
  (analysis in the commit of 8551db4).
- The ECO's detailed routing sweeps the whole die even for a few nets
  (2,305 s and 35.0 GB for 27 delay cells in run r15; two tries of 1,927
  and 2,156 s in run r16, of 1,119 and 1,171 s in run r18, of 1,077 and
  1,031 s in run r19); the router has no option that bounds it to a
  region (record r15, section 8). In runs r16, r18 and r19 the first try
  stopped with DRT-1231 on the same untouched pin (the SE pin of
  `u_correlator.g_lane[2].u_lane.lo_1[16]`); its net met the pin in two
  M2 pieces split on a line of the global routing grid. The ECO now
  reroutes such split nets whole (`flow/eco_seams.tcl`), and on run r19's
  routed database (run r20) its route ran once with no stop, in 2,215 s
  on a shared machine against 2,108 s for run r19's two tries, so a
  saving in build time is not yet shown; no build from an empty folder
  has the fix yet. The retry on DRT-1231 stays.
- The gate copy trials' enable nets were buffered but not timed as trees,
  and no simulation, LVS or `signoff rtl` ran on a netlist with gate
  copies (record r20, section 9).
- Two makes side by side in one build folder race on the content stamps
  (run r10); the Makefile does not guard against it.
