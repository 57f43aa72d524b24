.. ============================================================================
.. r06_first_full_pass.rst -- first run from synthesis to GDS and sign-off
.. ============================================================================

==================================================
Run r06: first full pass to GDS and sign-off
==================================================

1. Run
======

Every stage ran once in this checkout, from an empty build folder, with
``THREADS=8`` (detailed routing with 14): ``make synth``, ``make place``, ``make cts`` and ``make
route`` on the flow of commit d99542c (the route stage of commit 4e6ed74), then ``make signoff`` (final
database, GDS, ``signoff run signoff/pae.toml --record`` and the project's
own checks) at commit 84c0205. No stage input changed between the
stages and those commits, so the content stamps match them. Synthesis and
placement repeat run r04 exactly (82,246 synthesized cells, placed clk_core
WNS +5.9 ps).

The flow changes of this run, against run r05:

* The divider flops, their inverters and the bypass muxes are moved beside
  the clk_core pin and swapped to SLVT before the trees are built, and each
  divider's other loads hang on a buffer beside it.
* The trees use SLVT buffers (BUFx12 leaves, BUFx16f roots).
* Repair runs one corner a session: trees, setup and SS hold in
  ``4_1_cts``, FF hold alone in ``4_cts``, and SS repair after global
  routing. With both corners loaded, a divided clock takes the slow
  latency up to its divider at the fast corner too.
* The flow leaves ``scan_en`` free, so its 8,524 loads get a buffer tree
  (385 buffers on 7 nets at placement) and the shift paths get hold repair.

2. Clock trees
==============

The divided roots now sit 242.5 ps after the clk_core pin at SS, against
293 ps in run r05. The path from a clk_half leaf's report reads:

::

   38.8   38.8 ^ clk_core (in)
   69.6  108.4 v u_clock_control.half_divider$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
   32.6  141.0 ^ _079593_/Y (INVx4_ASAP7_75t_SL)
  101.5  242.5 ^ u_clock_control.u_half_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)

The AO22x2 mux is the largest item. A BUFx16f beside it, to take the wire
to the tree's root, was tried on a copy of the placed database and changed
nothing (85 ps for the mux and 25 ps for the buffer), so it was left out.
Larger leaf clusters (50 sinks, 90 um) were tried the same way and gave a
deeper clk_half tree (441.6 ps mean), so they were left out too.

The balance stage then added three delay stages at the clk_core root and
six at the clk_quarter root (``4_cts_balance.rpt``):

===========  =================  ============
Clock        Mean before (ps)   After (ps)
===========  =================  ============
clk_core     329.2              409.8
clk_half     435.7              435.7
clk_quarter  277.4              431.8
===========  =================  ============

Hold repair added 2,266 buffers at SS (907 endpoints) and 5,056 at FF
(3,652 endpoints) in a session that loaded the fast corner alone. Run r05
added 9,794 at both corners together, but on another placement and with
the shift paths held untimed by case analysis, so the counts do not
compare. The design area
went from 20,177 um2 at placement to 20,821 um2 (52%).

3. Global route
===============

Global routing finished with no overflow in one extra pass, with 625,333 um
of wire. The router's congestion report (``5_1_global_route.log``):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              835726        203264           24.32%             0 /  0 /  0
  M3             1115431        417531           37.43%             0 /  0 /  0
  M4              858138         66298            7.73%             0 /  0 /  0
  M5              915727         90883            9.92%             0 /  0 /  0
  M6              663330         47258            7.12%             0 /  0 /  0
  M7              463520          7137            1.54%             0 /  0 /  0
  Total          4851872        832371           17.16%             0 /  0 /  0

M2 and M3 carry most of the demand, and the upper layers stay lightly used. Repair on the routed estimate found 2 slew misses
and 31 setup endpoints and no hold miss at SS; the worst clk_core setup
slack is then +0.12 ps.

4. Detailed route
=================

The first detailed route (8 threads) reached 21 markers after four
iterations and then stalled at 18 through iteration 11, at about 9 minutes
for each pair of iterations. All 18 are M4 spacing between the lowest read
pin (read_data[0]) of an SRAM and the SRAM directly below it in its column
(``5_2_route_drc.rpt-10``):

::

  violation type: Metal Spacing
    srcs: inst:u_capture.g_bank\[2\].u_sram.u_ram net:u_capture.g_bank\[3\].u_sram.read_data\[0\]
    bbox = (35.0560, 65.9040) - (35.0800, 65.9520) on Layer M4

The column pitch of the macro stage leaves that pin too close to the lower
macro, which no routing can mend, so the run was stopped and the stage now
ends after iteration 6 and keeps its database (commit 4e6ed74). The second
detailed route took 58 minutes on 14 threads (35 GB peak) and ended with
the same 18 markers, 2 M3 spacing markers to the VSS rails and 1 M3 short
to VDD, on 488,466 um of wire and 856,804 vias. The routed picture is
``routed.png``.

5. Sign-off
===========

``signoff run signoff/pae.toml --record`` took 35 minutes and ended
SIGNOFF FAIL: 19 checks passed, 8 failed and gatesim stays open. The
timing figures are listed below (ps, extracted parasitics).

======================  ======  ======  ======
Figure                  SS      TT      FF
======================  ======  ======  ======
Setup, func             +13.1   +294.4  +357.8
Setup, shift            +958.6  +972.4  +978.7
Hold, func              -6.7    +1.5    -0.3
Hold, shift             -111.6  -92.5   -81.7
======================  ======  ======  ======

The worst setup path at SS is inside the detector's CORDIC, from
``u_detector.u_cordic.rotate_down`` to ``u_detector.u_cordic.x_value[16]``
(+13.1 ps, ``timing/func/SS/setup.rpt`` of the sign-off run). The
failing checks and their causes:

* slack: 4 hold endpoints at SS and 1 at FF in func, within 7 ps, where
  the flow had repaired to +15 ps on estimated wires. In shift, each
  scan_in port misses hold to its chain's first flop by up to 111.6 ps,
  because the flow never times the scan ports.
* routing and lvs: the 21 markers above, and the short of net6964 to VDD.
* clocks: the three divider flops hang on the clk_core port net with no
  buffer between (the clock-tree stage puts them there).
* electrical: the bypass-select inverters beside the clk_core pin see
  336 ps of slew on test_mode (limit 320 ps), and 65 ports meet logic with
  no buffer, since the flow has no port-buffering step.
* rtl: 82 of 10,592 registers are not proved against the RTL, 11 undecided
  in the correlator multipliers and the rest unmatched by name in the
  detector.
* power and ir: the workload fails on the final netlist at 2,273 ns, for
  the same reason as gatesim, so there is no activity to judge.

DRC ran the flow's deck on 85 of the 425 windows with no marker outside
the stock rules (33,346 stock markers). Clock slew at the registers is
56.0 ps at TT (limit 60), and the port registers lie within 49.6 ps of
their mean arrival. Coverage is 97.96% of lines and 96.71% of branches, and
27 of 30 and 18 of 20 mutants were caught.

6. Own checks
=============

The own checks ran on the final database and on signoff's extracted SPEF:

=====================  ======================================================
Check                  Result
=====================  ======================================================
scan-shift             failed to build: the netlist kept decap and filler
                       cells. After the fix (commit 8b7ab72) it passes on the
                       same database, 16 chains, 0 errors.
netlist-sim            48 of 48 runs pass on the final netlist
fourstate-sim          passes on the RTL and the final netlist
phase-sim              passes on the RTL and the final netlist
slvt-share             8.70% of logic cells (limit 28%)
crossing-report        SS: 5 of 2,770 pairs over 50 ps, worst 58.8 ps;
                       FF: worst 26.5 ps, none over
clock-check            SS func: insertion 398.4 / 423.3 / 447.5 ps (latest
                       leaf), skew 50.8 / 64.2 / 42.3 ps; SS shift: skew
                       115.4 ps; FF func passes
=====================  ======================================================

The five pairs over the target at SS run from clk_core registers
(u_reset_sync.u_core_sync.u_stage2, u_detector.arm_ack) into clk_half SRAM
clock pins and clk_quarter registers, which the SRAM clock buffers and the
quarter tree's extra delay stages put 50 to 59 ps late.

7. Not done
===========

No ECO ran on the routed database, so the hold misses, the slews, the
short and the port buffers stand as listed. The macro column pitch, a
buffer between the clk_core pin and the divider flops and a port-buffering
step need a new placement and are left for the next run. Power and IR drop
have no figure.
