.. ============================================================================
.. release-1.0.rst -- release notes of Sichuan-PAE 1.0
.. ============================================================================

==============================
Sichuan-PAE release 1.0 notes
==============================

1. Release
==========

Release 1.0 is tag v1.0 on commit a61ca4e. Its design was built by run
r10 from a clean clone of that commit with an empty build folder, from
synthesis to GDS, and judged by the machine's sign-off command (signoff
1.6d) and the project's own checks. The block is **not signed off**: the
sign-off run inside ``make signoff`` ends SIGNOFF OPEN, and ``signoff run
signoff/pae.toml --release`` ends SIGNOFF FAIL, on the same four checks, because the release
bars allow no open item. The run record is ``runs/r10_release.rst``.

=================================================  ====================  =====================
Command (run r10, commit a61ca4e)                  Verdict               Time
=================================================  ====================  =====================
``make signoff THREADS=12 ECO_THREADS=12``, flow   final database        6,740 s
``signoff run signoff/pae.toml --record``, inside  SIGNOFF OPEN          1,040 s
``make signoff``
``make signoff``, own checks                       7 of 9 pass           3,348 s with sign-off
``signoff run signoff/pae.toml --release -j 8``    SIGNOFF FAIL          1,535 s
``make handoff``                                   every view written    545 s
``make handoff-check-lef``                         pass                  1 s
``make handoff-check-liberty``                     pass, 2,454 arcs at   804 s
                                                   SS, TT and FF
=================================================  ====================  =====================

2. Contents
===========

The release contains the following, all rebuilt by ``make`` from the
committed files and the machine's tools.

* RTL of ``pae`` at full size (four lanes), frozen at commit 7916898 with
  two later changes (the clock generation, 741591b, and the response
  opcode reset, 6e4f46e), with its bit-exact reference model, generated
  cases and testbench.
* Constraints of the ``func`` and ``shift`` modes, the flow from synthesis
  to GDS with the hold ECO on the routed database, and the sign-off
  configuration with the specification's limits.
* From run r10, committed after the tagged commit as generated files: the
  crossing report (``doc/crossing_report.rst`` and ``doc/crossings.tsv``),
  the divider phase simulation result (``doc/phase_simulation.rst``), the
  hand-off's abstract LEF, Liberty models at SS, TT and FF in ``func``,
  mode constraints and manifest (``handoff/``), the layout picture
  (``runs/routed.png``), the figures that sign-off recorded
  (``runs/signoff.csv``) and the run record.
* The integration notes (``doc/integration.rst``) with the r10 figures.

The large views (GDS, DEF, netlists, SPEF) are not committed. ``make
handoff`` writes them into ``build/handoff`` from the final database, and
the manifest gives the size and SHA-256 of each as run r10 wrote it.

After the release, runs r11 (commit e31dc67), r12 (commit 6cb12b2) and
r13 (release 1.1, commit 9974488, notes in ``doc/release-1.1.rst``)
replaced these generated files and the integration notes' figures with
their own; the r10 versions stand at commit 9f652fb in the history.

3. Met
======

Run r10 meets setup and hold in both modes at SS, TT and FF (worst setup
+19.7 ps at SS in ``func``, worst hold +3.1 ps at TT in ``shift``), data
slew and capacitance, routing with no marker, short or open, DRC, LVS
(metal trace), the RTL comparison, equivalence, crossing structure, port
skew, tree, bench, coverage, mutants, size and goals. Of the own checks,
scan shift, the netlist simulation, the four-state and phase simulations
and the SLVT share pass, skew is within 80 ps in both modes, the divided
clocks meet 420 ps of insertion, and crossing arrivals are within 50 ps
at FF.

4. Not met
==========

Each item stands in ``signoff/pending`` with its figure.

* Clock slew: 10 of 10,391 register clock pins, all on one leaf that
  carries the clock control's registers, reach 66.44 ps at TT (limit 60).
* clk_core insertion (own check): 403.9 ps at SS (limit 350 ps).
* Crossing arrivals (own check): 10 clk_core to clk_half pairs reach
  +54.2 ps at SS (target 50).
* Gate-level simulation, power and IR drop by the sign-off command
  (``tool:`` rows): its zero-delay simulation of the netlist fails at the
  divided-clock edges. The stand-ins pass: 48 of 48 netlist runs,
  43.4 mW of power at TT and a static drop of 4.83 mV (0.69%) on VDD and 4.52 mV (0.65%) on VSS.

5. Known limits
===============

* The SRAMs are the kit's example macros with a typical view only, held
  as empty cells in the GDS; their timing carries a 10% derate and their
  power is the specification's estimate.
* The kit has no LVS deck; sign-off traces metal and vias to the cells'
  pins and extracts no device.
* Five mutants survive, none of which changes an output for a legal
  input (analysis in the commit of 8551db4).
* The result_data output buffers sit about 3.6 kOhm of wire from their
  pins, which costs about 30 ps per 10 fF of chip load; the Liberty models
  carry it.
* Two makes side by side in one build folder race on the content stamps;
  run one make at a time there.
