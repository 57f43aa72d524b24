.. ============================================================================
.. release-1.2.rst -- release notes of Sichuan-PAE 1.2
.. ============================================================================

==============================
Sichuan-PAE release 1.2 notes
==============================

1. Release
==========

Release 1.2 is tag v1.2 on commit b3e49a0. Its design was built by run
r19 from a clean clone of that commit with an empty build folder, from
synthesis to GDS, and judged by the machine's sign-off command (signoff
1.6d) and the project's own checks. The block is **not signed off**: the
sign-off run inside ``make signoff`` ends SIGNOFF OPEN, with only the
three ``tool:`` rows of ``signoff/pending`` open, and ``signoff run
signoff/pae.toml --release`` ends SIGNOFF FAIL on the same three checks,
because the release bars allow no open item. Of the ten own checks, nine pass and the clock check fails on the clk_core insertion alone.
The run record is ``runs/r19_release.rst``.

=================================================  ====================  =====================
Command (run r19, commit b3e49a0)                  Verdict               Time
=================================================  ====================  =====================
``make final THREADS=12 ECO_THREADS=12``           final database        5,663 s
``make signoff THREADS=12 ECO_THREADS=12``         SIGNOFF OPEN; own     2,186 s
(sign-off run and own checks)                      checks 9 of 10 pass
``signoff run signoff/pae.toml --release -j 6``    SIGNOFF FAIL          1,267 s
``make handoff``                                   every view written    367 s
``make handoff-check-lef``                         pass                  1 s
``make handoff-check-liberty``                     pass, 2,454 arcs at   646 s
                                                   SS, TT and FF
=================================================  ====================  =====================

2. Contents
===========

The release contains the following, all rebuilt by ``make`` from the
committed files and the machine's tools.

* RTL of ``pae`` at full size (four lanes), frozen at commit 7916898 with
  two later changes (the clock generation, 741591b, and the response
  opcode reset, 6e4f46e), with its bit-exact reference model, generated
  cases and testbench, including the divider load case of a sync pulse
  near a reset assertion (``make sync-load-sim``).
* Constraints of the ``func`` and ``shift`` modes, the flow from synthesis
  to GDS with the hold and data slew ECO on the routed database, and the
  sign-off configuration with the specification's limits.
* From run r19, committed after the tagged commit as generated files: the
  crossing report (``doc/crossing_report.rst`` and ``doc/crossings.tsv``),
  the divider phase simulation result (``doc/phase_simulation.rst``), the
  hand-off's abstract LEF, Liberty models at SS, TT and FF in ``func``,
  mode constraints and manifest (``handoff/``), the layout picture
  (``runs/routed.png``), the figures that sign-off recorded
  (``runs/signoff.csv``) and the run record.
* The integration notes (``doc/integration.rst``) with the r19 figures
  and the clock distribution as built.

The large views (GDS, DEF, netlists, SPEF) are not committed. ``make
handoff`` writes them into ``build/handoff`` from the final database, and
the manifest gives the size and SHA-256 of each as run r19 wrote it.

Against release 1.1 (run r13, commit 9974488), release 1.2:

* puts the clk_core root buffer at the clk_core pin (it stood 50 um east
  of it) and every port buffer but those of the two clock pins at its
  pin, within 1.67 um of wire (the result_data buffers sat about 3.6 kOhm
  of wire from their pins), with a check of the worst wire per edge
  against the specification's 5 um;
* splits loose clock leaves until every part spans 25 um or less, and
  every leaf of more than 30 sinks in two, which brings the worst clock
  slew to 30.2 ps at TT (53.8 ps in release 1.1);
* repairs data slew on sign-off's extraction in the hold ECO;
* puts a delay stage on the clock pin of the launch registers of SRAMs
  that their clock reaches late, which keeps the crossing pairs within
  50 ps (46.3 ps worst at SS, 33.9 ps at FF);
* adds the bench case of a loading sync pulse within 16 clk_core cycles of
  a reset assertion.

3. Met
======

Run r19 meets setup and hold in both modes at SS, TT and FF (worst setup
+20.2 ps at SS in ``func``, worst hold +4.1 ps), clock slew
(30.2 ps at TT), data slew (290.3 ps at SS) and capacitance,
routing with no marker, short or open, DRC, LVS (metal trace), the RTL
comparison, equivalence, crossing structure, port skew, tree, bench,
coverage, mutants, size and goals. Of the own checks, scan shift, the
netlist simulation, the four-state and phase simulations, the SLVT share
(7.13%), the port buffer wire (1.67 um), the crossing arrivals
(46.3 ps at SS, 33.9 ps at FF), the power and IR-drop stand-ins
pass, skew is within 80 ps in both modes, and the divided clocks meet 420
ps of insertion.

4. Not met
==========

Each item stands in ``signoff/pending`` with its figure.

* clk_core insertion (own check): 386.6 ps at SS (limit 350 ps), after
  eleven tree designs. What limits it, per level, is in the pending row,
  in the specification's section 4.4 and in the integration notes'
  section 3.3: the clk_half root buffer sits about 113 ps after the pin
  and its tree takes about 260 ps from there to its mean register, and
  the clk_core leaves must arrive with clk_half for the 80 ps skew of
  ``shift`` and the 50 ps crossing target. The designed distribution of
  the trials (specification, section 4.5) was not adopted.
* Gate-level simulation, power and IR drop by the sign-off command
  (``tool:`` rows): its zero-delay simulation of the netlist fails at the
  divided-clock edges, tried again on this build. The stand-ins pass:
  48 of 48 netlist runs, 43.7 mW of power at TT and a static drop of 6.77 mV (0.97%) on VDD and 5.74 mV (0.82%) on VSS.

5. Known limits
===============

* The SRAMs are the kit's example macros with a typical view only, held
  as empty cells in the GDS; their timing carries a 10% derate and their
  power is the specification's estimate.
* The kit has no LVS deck; sign-off traces metal and vias to the cells'
  pins and extracts no device.
* Five mutants survive, none of which changes an output for a legal
  input (analysis in the commit of 8551db4).
* The hold ECO's detailed routing sweeps the whole die, even for a few
  nets (two tries of 1,077 and 1,031 s at up to 35.3 GB in run r19); the router has no option that bounds it to
  a region.
* Two makes side by side in one build folder race on the content stamps;
  run one make at a time there.
