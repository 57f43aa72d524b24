.. ============================================================================
.. release-1.1.rst -- release notes of Sichuan-PAE 1.1
.. ============================================================================

==============================
Sichuan-PAE release 1.1 notes
==============================

1. Release
==========

Release 1.1 is tag v1.1 on commit 9974488. Its design was built by run
r13 from a clean clone of that commit with an empty build folder, from
synthesis to GDS, and judged by the machine's sign-off command (signoff
1.6d) and the project's own checks. The block is **not signed off**: the
sign-off run inside ``make signoff`` ends SIGNOFF OPEN, with only the
three ``tool:`` rows of ``signoff/pending`` open, and ``signoff run
signoff/pae.toml --release`` ends SIGNOFF FAIL on the same three checks,
because the release bars allow no open item. The run record is
``runs/r13_release.rst``.

=================================================  ====================  =====================
Command (run r13, commit 9974488)                  Verdict               Time
=================================================  ====================  =====================
``make final THREADS=12 ECO_THREADS=12``           final database        4,252 s
``signoff run signoff/pae.toml --record``, inside  SIGNOFF OPEN          812 s
``make signoff``
``make signoff``, own checks                       8 of 9 pass           2,155 s with sign-off
``signoff run signoff/pae.toml --release -j 6``    SIGNOFF FAIL          1,148 s
``make handoff``                                   every view written    345 s
``make handoff-check-lef``                         pass                  1 s
``make handoff-check-liberty``                     pass, 2,454 arcs at   543 s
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
* From run r13, committed after the tagged commit as generated files: the
  crossing report (``doc/crossing_report.rst`` and ``doc/crossings.tsv``),
  the divider phase simulation result (``doc/phase_simulation.rst``), the
  hand-off's abstract LEF, Liberty models at SS, TT and FF in ``func``,
  mode constraints and manifest (``handoff/``), the layout picture
  (``runs/routed.png``), the figures that sign-off recorded
  (``runs/signoff.csv``) and the run record.
* The integration notes (``doc/integration.rst``) with the r13 figures.

The large views (GDS, DEF, netlists, SPEF) are not committed. ``make
handoff`` writes them into ``build/handoff`` from the final database, and
the manifest gives the size and SHA-256 of each as run r13 wrote it.

Against release 1.0 (run r10, commit a61ca4e), release 1.1 closes the
clock slew limit (10 pins at 66.44 ps then, 53.8 ps worst now) and the
crossing arrival target (10 pairs at +54.2 ps at SS then, 44.2 ps worst
now), with the leaf splits and sized branches, the SRAM clock delay stages
and the balance of the divided roots at SS and FF (commits e31dc67 and
6cb12b2).

3. Met
======

Run r13 meets setup and hold in both modes at SS, TT and FF (worst setup
+22.4 ps at SS in ``func``, worst hold +4.8 ps at FF in ``func``), clock
slew (53.8 ps at TT), data slew and capacitance, routing with no marker,
short or open, DRC, LVS (metal trace), the RTL comparison, equivalence,
crossing structure, port skew, tree, bench, coverage, mutants, size and
goals. Of the own checks, scan shift, the netlist simulation, the
four-state and phase simulations, the SLVT share (6.98%), the crossing
arrivals (44.2 ps at SS, 38.5 ps at FF), the power and IR-drop stand-ins
pass, skew is within 80 ps in both modes, and the divided clocks meet 420
ps of insertion.

4. Not met
==========

Each item stands in ``signoff/pending`` with its figure.

* clk_core insertion (own check): 396.9 ps at SS (limit 350 ps), after
  six tree designs. After the run, the tree stage was found to place the
  clk_core root buffer 50 um from the pin (run record r13, section 7).
* Gate-level simulation, power and IR drop by the sign-off command
  (``tool:`` rows): its zero-delay simulation of the netlist fails at the
  divided-clock edges. The stand-ins pass: 48 of 48 netlist runs,
  43.5 mW of power at TT and a static drop of 4.75 mV (0.68%) on VDD and
  4.43 mV (0.63%) on VSS.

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
* The hold ECO's detailed routing sweeps the whole die, even for a few
  nets (1,018 s and 34.3 GB in run r13).
* Two makes side by side in one build folder race on the content stamps;
  run one make at a time there.
* ``make scan-shift`` at the tagged commit reads the placed database by
  default, whose netlist Verilator rejects; give it
  ``SCAN_DB=build/flow/final.odb``, as ``make signoff`` does (the default
  changed after the tag).
