.. ============================================================================
.. release-1.5.rst -- release notes of Sichuan-PAE 1.5
.. ============================================================================

==============================
Sichuan-PAE release 1.5 notes
==============================

1. Release
==========

Release 1.5 is tag v1.5 on commit 76b36f7. Its design was built by run
r23 at that commit, from the clock trees to GDS, on the synthesis,
floorplan and placement of run r22 (release 1.4), whose inputs are
unchanged at 76b36f7, and judged at 76b36f7 by the machine's sign-off
command (signoff 1.6d) and the project's own checks. The block is **not
signed off**: the sign-off run inside ``make signoff`` ends SIGNOFF OPEN,
with only the three ``tool:`` rows of ``signoff/pending`` open, and
``signoff run signoff/pae.toml --release`` ends SIGNOFF FAIL (26 pass;
gatesim, power and ir fail), because the release bars allow no open
item. Of the ten own checks, eight pass. The clock check fails on the
clk_core insertion at SS alone, and the crossing report on 3 pairs at SS
and 22 at FF. The run record is ``runs/r23_release.rst``.

The verdicts are listed below.

=================================================  ====================  =====================
Command (run r23, commit 76b36f7)                  Verdict               Time
=================================================  ====================  =====================
``make final THREADS=10 ECO_THREADS=10``           final database        about 7,100 s from
                                                                         the clock trees
``make signoff THREADS=10 ECO_THREADS=10``         SIGNOFF OPEN; own     about 3,300 s
                                                   checks 8 of 10 pass
``signoff run signoff/pae.toml --release -j 6``    SIGNOFF FAIL: 26      1,934 s
                                                   pass; gatesim, power
                                                   and ir fail
``make handoff``                                   every view written    531 s
``make handoff-check-lef``                         pass                  1 s
``make handoff-check-liberty``                     pass, 2,454 arcs at   871 s
                                                   SS, TT and FF
=================================================  ====================  =====================

2. Contents
===========

The release contains the following, all rebuilt by ``make`` from the
committed files and the machine's tools.

* RTL of ``pae`` at full size (four lanes), with its bit-exact reference
  model, generated cases and testbench (12 runs).
* Constraints of the ``func`` and ``shift`` modes, the flow from synthesis
  to GDS with the hold and data slew ECO on the routed database, and the
  sign-off configuration with the specification's limits.
* From run r23, committed after the tagged commit as generated files: the
  crossing report (``doc/crossing_report.rst`` and ``doc/crossings.tsv``),
  the divider phase simulation result (``doc/phase_simulation.rst``), the
  hand-off's abstract LEF, Liberty models at SS, TT and FF in ``func``,
  mode constraints and manifest (``handoff/``), the layout picture
  (``runs/routed.png``), the figures that sign-off recorded
  (``runs/signoff.csv``) and the run record.

The large views (GDS, DEF, netlists, SPEF) are not committed. ``make
handoff`` writes them into ``build/handoff`` from the final database, and
the manifest gives the size and SHA-256 of each as run r23 wrote it.

Against release 1.4 (run r22, commit 2df9ade), release 1.5 changes the
flow's tree stage only; the RTL, bench, constraints and sign-off
configuration are those of release 1.4. The tree stage now balances
clk_core's early leaves with full and half delay stages, lets no SRAM
delay stage take an SRAM past the latest register of its clock, splits
leaves of two or three sinks that spread over more than 25 um, bounds the
delay stages on launch registers, and weighs the reset synchronizer
registers against their partners in other clocks (run record r23,
sections 2 and 4). Against run r22, clk_core's skew fell from 72.6 to
53.0 ps at SS and from 74.4 to 65.8 ps at FF, the merged trees of
``shift`` from 80.4 to 77.1 ps at FF, and clk_core's insertion from 388.4
to 385.5 ps at SS.

3. Met
======

Run r23 meets setup and hold in both modes at SS, TT and FF (worst setup
+15.1 ps at SS in ``func``, worst hold +3.1 ps at FF), clock slew
(29.3 ps at TT), data slew (278.1 ps at SS) and capacitance, routing with
no marker, short or open, DRC, LVS (metal trace), the RTL comparison,
equivalence, crossing structure, port skew (44.4 ps worst), tree, bench
(16 of 16), coverage (98.17% of lines, 97.11% of branches), mutants (27
of 30, 17 of 20 in control), size and goals (2,997 burst cycles, die
40,956 um2). Of the own checks, scan shift, the netlist simulation (48 of
48), the four-state and phase simulations, the SLVT share (8.42%), the
port buffer wire (1.67 um), and the power (44.0 mW) and IR-drop (0.90%
worst) stand-ins pass. Every clock meets 80 ps of skew in both modes at
SS and FF, the merged trees of ``shift`` included, and the divided clocks
meet 420 ps of insertion.

4. Not met
==========

Each item stands in ``signoff/pending`` with its figure.

* clk_core insertion at SS (own check): 385.5 ps (limit 350 ps), missed
  since the first tree; this is the best routed figure so far.
* Crossing arrivals (own check): 3 pairs at SS in ``func`` up to 52.9 ps
  apart, from the clk_half reset synchronizer's output register to
  detector pipeline registers, and 22 pairs at FF up to 51.9 ps, between
  that register or grant port registers and the result port (limit 50 ps).
  Release 1.4 had one pair over, at SS (50.6 ps).
* Gate-level simulation, power and IR drop by the sign-off command
  (``tool:`` rows): its zero-delay simulation of the netlist fails at the
  divided-clock edges, tried again on this build. The stand-ins pass.

Two tree-stage changes aimed at the crossing pairs were tried on this
placement after the run (run record r23, section 7). They are not in this
release.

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
* The hold ECO's detailed routing sweeps the whole die, even for a few
  nets; two makes side by side in one build folder race on the content
  stamps.
