.. ============================================================================
.. release-1.3.rst -- release notes of Sichuan-PAE 1.3
.. ============================================================================

==============================
Sichuan-PAE release 1.3 notes
==============================

1. Release
==========

Release 1.3 is tag v1.3 on commit cc8c489. Its design was built by run
r21 from a clean clone with an empty build folder, from synthesis to GDS,
at commit 0e01d88, whose RTL, flow, constraints and sign-off
configuration are those of cc8c489 (the commits between them add bench
cases and documents only), and judged at cc8c489 by the machine's
sign-off command (signoff 1.6d) and the project's own checks. The block is
**not signed off**: the sign-off run inside ``make signoff`` ends SIGNOFF
OPEN, with only the three ``tool:`` rows of ``signoff/pending`` open, and
``signoff run signoff/pae.toml --release`` ends SIGNOFF FAIL (26 pass; gatesim, power and ir fail),
because the release bars allow no open item. Of the ten own checks, nine
pass and the clock check fails on clk_core (insertion and skew). The run
record is ``runs/r21_release.rst``.

The verdicts are listed below.

=================================================  ====================  =====================
Command (run r21)                                  Verdict               Time
=================================================  ====================  =====================
``make final THREADS=10 ECO_THREADS=10``           final database        about 9,500 s
(commit 0e01d88)                                                         (shared machine)
``make signoff THREADS=12 ECO_THREADS=12``         SIGNOFF OPEN; own     3,200 s
(commit cc8c489)                                   checks 9 of 10 pass
``signoff run signoff/pae.toml --release -j 6``    SIGNOFF FAIL: 26      1,982 s
                                                   pass; gatesim, power
                                                   and ir fail
``make handoff``                                   every view written    420 s
``make handoff-check-lef``                         pass                  1 s
``make handoff-check-liberty``                     pass, 2,454 arcs at   774 s
                                                   SS, TT and FF
=================================================  ====================  =====================

2. Contents
===========

The release contains the following, all rebuilt by ``make`` from the
committed files and the machine's tools.

* RTL of ``pae`` at full size (four lanes), with its bit-exact reference
  model, generated cases and testbench (12 runs, 2.1 ms of simulated time).
* Constraints of the ``func`` and ``shift`` modes, the flow from synthesis
  to GDS with the hold and data slew ECO on the routed database, and the
  sign-off configuration with the specification's limits.
* From run r21, committed after the tagged commit as generated files: the
  crossing report (``doc/crossing_report.rst`` and ``doc/crossings.tsv``),
  the divider phase simulation result (``doc/phase_simulation.rst``), the
  hand-off's abstract LEF, Liberty models at SS, TT and FF in ``func``,
  mode constraints and manifest (``handoff/``), the layout picture
  (``runs/routed.png``), the figures that sign-off recorded
  (``runs/signoff.csv``) and the run record.

The large views (GDS, DEF, netlists, SPEF) are not committed. ``make
handoff`` writes them into ``build/handoff`` from the final database, and
the manifest gives the size and SHA-256 of each as run r21 wrote it.

Against release 1.2 (run r19, commit b3e49a0), release 1.3 changes the RTL
for six faults at the interface, each with a bench case that fails on the
RTL of release 1.2 and passes now:

* ``grant_ready`` is low from the clk_quarter edge at which the grant port
  enters reset, and a grant accepted at that edge is closed as aborted in
  grant order (a grant accepted there got no result, and later results
  were paired with the wrong grants);
* the result port keeps its record of an armed burst until the correlator
  acknowledges it, so rst_core_n while a captured burst waits closes that
  grant as aborted (the result port hung);
* a clk_half reset withdraws a waiting arm request (the next burst was
  lost);
* the detector is armed ahead of the window and opens at the beat whose
  time base reaches grant_start, and windows of 4 clk_quarter cycles or
  less are armed (windows opened 17 beats late);
* the ring node holds up to two requests that reach it while it is busy
  (they were dropped), and the interface specification allows two ring
  masters for each node;
* a core reset no longer clears an arm acknowledge already given (the
  detector could search an aborted window again after the release).

The divider flops of the clock-control unit are a module of their own,
which alone is kept out of the mutant draw, and the sync run checks every
choice of core-derived resets under sync pulses, the time base to one
clk_quarter cycle either way, test mode and a restart. The interface
specification, the design specification's cycle budget and the
integration notes state what the design does where they were silent or
wrong.

3. Met
======

Run r21 meets setup and hold in both modes at SS, TT and FF (worst setup
+14.4 ps at SS in ``func``, worst hold +4.6 ps at FF), clock slew
(35.3 ps at TT), data slew (293.4 ps at SS) and capacitance, routing with
no marker, short or open, DRC, LVS (metal trace), the RTL comparison,
equivalence, crossing structure, port skew, tree, bench (16 of 16),
coverage (98.17% of lines, 97.12% of branches), mutants (27 of 30, 17 of
20 in control), size and goals (2,997 burst cycles, die 40,956 um2). Of
the own checks, scan shift, the netlist simulation (48 of 48), the
four-state and phase simulations, the SLVT share (8.68%), the port buffer
wire (1.67 um), the crossing arrivals (49.4 ps at SS, 47.3 ps at FF), and
the power (43.7 mW) and IR-drop (0.85% worst) stand-ins pass, and the
divided clocks meet 420 ps of insertion and 80 ps of skew.

4. Not met
==========

Each item stands in ``signoff/pending`` with its figure.

* clk_core at SS (own check): insertion 396.6 ps (limit 350 ps) and skew
  93.4 ps (limit 80 ps). The insertion has been missed since the first
  tree (best routed 386.6 ps in run r19); the skew miss is new on this
  placement and was not analysed.
* Gate-level simulation, power and IR drop by the sign-off command
  (``tool:`` rows): its zero-delay simulation of the netlist fails at the
  divided-clock edges, tried again on this build. The stand-ins pass.

5. Known limits
===============

* The SRAMs are the kit's example macros with a typical view only, held
  as empty cells in the GDS; their timing carries a 10% derate and their
  power is the specification's estimate.
* The kit has no LVS deck; sign-off traces metal and vias to the cells'
  pins and extracts no device.
* Six mutants survive (README, Open), none answered with a new test.
* The new bench cases leave a STATUS clear meeting a sync error untested,
  accept no response in a quarter of the ring reset pulses, and count on
  the synchronizers taking the third edge (README, Open).
* At most two ring masters may address one node; a third can lose a
  request.
* The crossing arrivals hold with 0.6 ps to spare at SS.
* The hold ECO's detailed routing sweeps the whole die, even for a few
  nets; two makes side by side in one build folder race on the content
  stamps.
