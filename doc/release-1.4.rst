.. ============================================================================
.. release-1.4.rst -- release notes of Sichuan-PAE 1.4
.. ============================================================================

==============================
Sichuan-PAE release 1.4 notes
==============================

1. Release
==========

Release 1.4 is tag v1.4 on commit 2df9ade. Its design was built by run r22
from a clean clone with an empty build folder, from synthesis to GDS, at
commit 4363158, whose RTL, flow, constraints and sign-off configuration
are those of 2df9ade (the commits between them change the bench and
documents only), and judged at 2df9ade by the machine's sign-off command
(signoff 1.6d) and the project's own checks. The block is **not signed
off**: the sign-off run inside ``make signoff`` ends SIGNOFF OPEN, with
only the three ``tool:`` rows of ``signoff/pending`` open, and ``signoff
run signoff/pae.toml --release`` ends SIGNOFF FAIL (26 pass; gatesim,
power and ir fail), because the release bars allow no open item. Of the
ten own checks, eight pass. The clock check fails on clk_core (insertion
at SS, and the skew of the merged trees of ``shift`` at FF), and the
crossing report on one pair at SS. The run record is
``runs/r22_release.rst``.

The verdicts are listed below.

=================================================  ====================  =====================
Command (run r22)                                  Verdict               Time
=================================================  ====================  =====================
``make final THREADS=10 ECO_THREADS=10``           final database        about 8,300 s
(commit 4363158)
``make signoff THREADS=10 ECO_THREADS=10``         SIGNOFF OPEN; own     about 2,940 s
(commit 2df9ade)                                   checks 8 of 10 pass
``signoff run signoff/pae.toml --release -j 6``    SIGNOFF FAIL: 26      1,779 s
                                                   pass; gatesim, power
                                                   and ir fail
``make handoff``                                   every view written    543 s
``make handoff-check-lef``                         pass                  1 s
``make handoff-check-liberty``                     pass, 2,454 arcs at   785 s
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
* From run r22, committed after the tagged commit as generated files: the
  crossing report (``doc/crossing_report.rst`` and ``doc/crossings.tsv``),
  the divider phase simulation result (``doc/phase_simulation.rst``), the
  hand-off's abstract LEF, Liberty models at SS, TT and FF in ``func``,
  mode constraints and manifest (``handoff/``), the layout picture
  (``runs/routed.png``), the figures that sign-off recorded
  (``runs/signoff.csv``) and the run record.

The large views (GDS, DEF, netlists, SPEF) are not committed. ``make
handoff`` writes them into ``build/handoff`` from the final database, and
the manifest gives the size and SHA-256 of each as run r22 wrote it.

Against release 1.3 (run r21, commit cc8c489), release 1.4 changes the RTL
for two faults at the interface, each with a bench case that fails on the
RTL of release 1.3 and passes now:

* a core reset that takes hold in the clk_core cycle before a window's
  opening edge no longer closes the window as aborted. The detector gives
  no arm acknowledge while the core domain is in reset, so the window is
  armed after the release, as section 8 of the interface specification
  states (reset_core run, six rounds; the four in which rst_core_n falls
  three cycles before the opening fail on release 1.3);
* a ring request that waits at the node is no longer lost when
  rst_quarter_n falls just after the previous response leaves. The node
  keeps its request to the crossing up across a clk_quarter reset, and the
  crossing executes it after the release (reset_quarter run, 42 rounds;
  21 lose the waiting read on release 1.3). A request in the crossing at a
  clk_quarter reset is therefore answered after the release, and may take
  effect twice.

Section 5.3 of the interface specification now gives the third
clk_quarter cycle after the previous window's opening as the cycle in
which a window behind it takes its settings, which is what the RTL does.
The tree stage and the rest of the flow are those of release 1.3.

3. Met
======

Run r22 meets setup and hold in both modes at SS, TT and FF (worst setup
+16.3 ps at SS in ``func``, worst hold +4.2 ps at FF), clock slew
(31.1 ps at TT), data slew (293.3 ps at SS) and capacitance, routing with
no marker, short or open, DRC, LVS (metal trace), the RTL comparison,
equivalence, crossing structure, port skew, tree, bench (16 of 16),
coverage (98.17% of lines, 97.11% of branches), mutants (27 of 30, 17 of
20 in control), size and goals (2,997 burst cycles, die 40,956 um2). Of
the own checks, scan shift, the netlist simulation (48 of 48), the
four-state and phase simulations, the SLVT share (8.36%), the port buffer
wire (1.67 um), and the power (43.9 mW) and IR-drop (0.92% worst)
stand-ins pass. The divided clocks meet 420 ps of insertion and 80 ps of
skew, and clk_core's own skew is 72.6 ps at SS and 74.4 ps at FF.

4. Not met
==========

Each item stands in ``signoff/pending`` with its figure.

* clk_core insertion at SS (own check): 388.4 ps (limit 350 ps), missed
  since the first tree (best routed 386.6 ps in run r19).
* Skew of the merged core trees in ``shift`` at FF (own check): 80.4 ps
  (limit 80 ps), from the clk_quarter tree's earliest leaf (206.3 ps) to
  clk_core's latest (286.6 ps).
* Crossing arrivals (own check): one pair at SS in ``func`` is 50.6 ps
  apart (limit 50 ps), from the clk_half reset synchronizer's output
  register to a detector pipeline register.
* Gate-level simulation, power and IR drop by the sign-off command
  (``tool:`` rows): its zero-delay simulation of the netlist fails at the
  divided-clock edges, tried again on this build. The stand-ins pass.

The causes of release 1.3's clk_core skew were traced, and a tree stage
that removes them was tried on run r22's placement (run record r22,
section 4). It is not in this release.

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
