.. ============================================================================
.. release-1.6.rst -- release notes of Sichuan-PAE 1.6
.. ============================================================================

==============================
Sichuan-PAE release 1.6 notes
==============================

1. Release
==========

Release 1.6 is tag v1.6 on commit eb01ff4. Its design was built by run
r24 with the flow of commits e567c23 and 2376352 (eb01ff4 changes only
where the crossing round keeps its script's output), from the clock trees
to GDS, on the synthesis, floorplan and placement of runs r22 and r23,
whose inputs are unchanged, and judged by the machine's sign-off command
(signoff 1.6d) and the project's own checks. The block is **not signed
off**: the sign-off run inside ``make signoff`` ends SIGNOFF OPEN, with
only the three ``tool:`` rows of ``signoff/pending`` open, and ``signoff
run signoff/pae.toml --release`` ends SIGNOFF FAIL (26 pass;
gatesim, power and ir fail), because the release
bars allow no open item. Of the ten own checks, nine pass; the clock
check fails on the clk_core insertion at SS alone. The run record is
``runs/r24_release.rst``.

The verdicts are listed below.

=================================================  ====================  =====================
Command (run r24)                                  Verdict               Time
=================================================  ====================  =====================
``make final THREADS=10 ECO_THREADS=10``           final database        about 7,700 s from
(e567c23, then 2376352 for the crossing round)                           the clock trees, and
                                                                         2,100 s for the
                                                                         crossing round
``make signoff THREADS=10 ECO_THREADS=10``         SIGNOFF OPEN; own     about 2,830 s
                                                   checks 9 of 10 pass
``signoff run signoff/pae.toml --release -j 6``    SIGNOFF FAIL: 26      1,573 s
                                                   pass; gatesim, power
                                                   and ir fail
``make handoff``                                   every view written    491 s
``make handoff-check-lef``                         pass (equals run      1 s
                                                   r23's LEF)
``make handoff-check-liberty``                     pass, 2,454 arcs at   696 s
                                                   SS, TT and FF
=================================================  ====================  =====================

2. Contents
===========

The release contains the following, all rebuilt by ``make`` from the
committed files and the machine's tools.

* RTL of ``pae`` at full size (four lanes), with its bit-exact reference
  model, generated cases and testbench (12 runs).
* Constraints of the ``func`` and ``shift`` modes, the flow from synthesis
  to GDS with the hold and data slew ECO and the crossing round on the
  routed database, and the sign-off configuration with the
  specification's limits.
* From run r24, committed after the tagged commit as generated files: the
  crossing report (``doc/crossing_report.rst`` and ``doc/crossings.tsv``),
  the divider phase simulation result (``doc/phase_simulation.rst``), the
  hand-off's abstract LEF, Liberty models at SS, TT and FF in ``func``,
  mode constraints and manifest (``handoff/``), the layout picture
  (``runs/routed.png``), the figures that sign-off recorded
  (``runs/signoff.csv``) and the run record.

The large views (GDS, DEF, netlists, SPEF) are not committed. ``make
handoff`` writes them into ``build/handoff`` from the final database, and
the manifest gives the size and SHA-256 of each as run r24 wrote it.

Against release 1.5 (run r23, commit 76b36f7), release 1.6 changes the
flow only; the RTL, bench, constraints and sign-off configuration are
those of release 1.5. The tree stage gives the clk_half reset
synchronizer's output register a leaf of its own and may add a half delay
stage at a divided clock's root, and a crossing round after the hold ECO
delays the clock pin of a register whose crossing pairs exceed 48 ps
(run record r24, sections 2 and 4). Against run r23, the crossing pairs
over the 50 ps target went from 25 (up to 52.9 ps) to none (47.6 ps at
SS and 44.3 ps at FF at most), clk_core's insertion from 385.5 to 383.8
ps at SS, and the merged trees of ``shift`` from 77.1 to 64.9 ps at FF.

3. Met
======

Run r24 meets setup and hold in both modes at SS, TT and FF (worst setup
+18.0 ps at SS in ``func``, worst hold +3.5 ps at FF), clock slew
(29.9 ps at TT), data slew (291.4 ps at SS) and capacitance, routing with
no marker, short or open, DRC, LVS (metal trace), the RTL comparison,
equivalence, crossing structure, port skew (42.7 ps worst), tree, bench
(16 of 16), coverage (98.17% of lines, 97.11% of branches), mutants (27
of 30, 17 of 20 in control), size and goals (2,997 burst cycles, die
40,956 um2). Of the own checks, scan shift, the netlist simulation (48 of
48), the four-state and phase simulations, the SLVT share (8.45%), the
port buffer wire (1.67 um), the crossing report (every sync pair within
50 ps at SS and FF), and the power (44.0 mW) and IR-drop (0.91% worst)
stand-ins pass. Every clock meets 80 ps of skew in both modes at SS and
FF, the merged trees of ``shift`` included, and the divided clocks meet
420 ps of insertion.

4. Not met
==========

Each item stands in ``signoff/pending`` with its figure.

* clk_core insertion at SS (own check): 383.8 ps (limit 350 ps), missed
  since the first tree; this is the best routed figure so far.
* Gate-level simulation, power and IR drop by the sign-off command
  (``tool:`` rows): its zero-delay simulation of the netlist fails at the
  divided-clock edges, tried again on this build. The stand-ins pass.

The crossing target holds with 2.4 ps to spare at SS. Without the
crossing round's one clock cell, two pairs into
``u_result_port.abort_tag[1]`` read 49.9 to 50.0 ps at SS on the ECO's
extractions (run record r24, section 4).

5. Known limits
===============

* The SRAMs are the kit's example macros with a typical view only, held
  as empty cells in the GDS; their timing carries a 10% derate and their
  power is the specification's estimate.
* The kit has no LVS deck; sign-off traces metal and vias to the cells'
  pins and extracts no device.
* Six mutants survive (README, Open), none answered with a new test.
* The bench builds LANES 4 only. Its clocks give the ring node two
  clk_ring phases against clk_quarter, so only half of the new
  reset_quarter rounds tell the old node from the new one, and the bound
  of 8 clk_ring edges for the waiting read holds with no margin in
  zero-delay simulation.
* A context or template second flit in the crossing at a clk_quarter
  reset is executed again after the release and may then get an error
  response, since the reset clears the staged first flit; no bench case
  covers it. The master then sends both flits again (integration notes,
  section 9).
* At most two ring masters may address one node; a third can lose a
  request.
* The hold ECO's and the crossing round's detailed routing sweep the
  whole die, even for one cell; two makes side by side in one build
  folder race on the content stamps.
