.. ----------------------------------------------------------------------------
.. 052_release_12_builds.rst  both outlines from empty with the pivot floor
.. ----------------------------------------------------------------------------

=====================================================================
Runs 052 to 055: both outlines with the pivot floor
=====================================================================

1. Runs
=======

Commit ``0747ea4`` adds the pivot floor of the specification, section 7.4,
to the model, the schedule tables and the scalar unit. Every pass start,
the latency and the earlier vectors are unchanged, so the flow's inputs
differ from release 1.2's earlier builds only in the sequencer's command
table and the scalar unit's zero flag.

``make signoff FLOW_ROUTE_CORES=7`` (run 052, base) and ``make
NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7`` (run 053, derivative) ran
side by side from 00:52 UTC, each in a clone of its own at ``0747ea4`` with
an empty build folder. Detailed routing and the closing ECO's routing ran
at seven threads each, so that the two builds shared the 15 cores without
oversubscription; the other stages ran at the flow's eight.

======================  ==============  ==============
stage                   run 052 (base)  run 053 (der.)
======================  ==============  ==============
synthesis               3 min 30 s      3 min 38 s
global placement        11 min 38 s     11 min 18 s
clock tree              32 min 48 s     26 min 7 s
global route            18 min 28 s     15 min 19 s
detailed route          44 min 35 s     44 min 57 s
closing ECO and fill    46 min 43 s     36 min 14 s
======================  ==============  ==============

Both detailed routes ended with 0 violations. The own clock route check,
run by hand on each global route, passed on both (``1744 clock nets, 0
routed longer`` for the base, 1748 for the derivative). The base's
``lanes[0]`` detour of run 046 does not appear in this placement; its
cause was not found, so the check stays in ``make signoff``.

2. Run 053: sign-off of the first ECO
=====================================

Run 053 ended::

    SIGNOFF FAIL nsp-small (not signed off): 26 passed; failed: clocks, electrical

at 56.73 mW, setup +0.56 ps at SS and hold +4.42 ps at FF. The two misses::

    fail slew/func/FF: 25 pins over; worst u_sequencer.element_index[1]$_SDFF_PP0__clone5/SE 0.3422 ns (at most 0.32)
    fail slew/func/TT: 72.31 ps (at most 60), u_hbuf1.ram_write_data[252]$_DFF_P_/CLK; 3 of 11981 pins over

* The slew pins are the 42 scan-enable loads of one net, ``net22960``,
  behind a BUFx24 that global route's repair inserted. They read 319.0 ps
  at SS, 325.0 ps at TT and 342.2 ps at FF, so the ECO's design step,
  which repairs at SS with no margin, left them. ``4901375`` gives the step
  a 10% slew margin at SS.
* The clock pins are two registers that the tree builder hung on a leaf of
  ``u_hbuf1``'s write gate 58 um east of its buffer, beside nine near
  ones. The ECO's repeat step looks for far loads over 90 ps at SS and
  left this net. ``4cdfad3`` sets that bound to sign-off's 60 ps.

Run 052's base was stopped while it wrote its views, before sign-off, so
that both outlines could take the two changes at one commit. Its ECO log
showed SRAM leads of 53.8 to 80.9 ps after the SRAM step and a routed hold
round at +3.35 ps.

3. Runs 054 and 055: the ECO of 4cdfad3
=======================================

``make signoff FLOW_ROUTE_CORES=7`` (run 054, base) and ``make
NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7`` (run 055, derivative) in
the same clones at ``4cdfad3``. The stage stamps redid only the closing
ECO and what follows it, from the detailed routes of runs 052 and 053.

Run 054 (base) ended::

    SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` exited 0, so every own script passed on its final
database (``RESET XSIM PASS``, ``CLOCK ROUTE PASS``, ``FANOUT PASS``,
``VT PASS: SLVT is 1.7% of cells``, ``STAGE PASS``, ``FLOORPLAN PASS``,
``CLOCK PASS``, ``SCAN SHIFT PASS``). ``make views-check`` on its views
ended ``VIEWS PASS``, ``VIEW PASS SS`` and ``VIEW PASS FF``. Its
``--record`` rows are the ``nsp`` rows of ``runs/signoff.csv``.

=================================  ===========  ===========  ==========
figure (base)                      run 021      run 054      limit
=================================  ===========  ===========  ==========
power at TT, workload              74.57 mW     56.29 mW     60 mW
setup at SS                        +2.66 ps     +4.64 ps     0
hold at FF                         +2.92 ps     +2.56 ps     0
clock slew at TT                   50.1 ps      44.8 ps      60 ps
port registers from the clk mean   24.5 ps      23.1 ps      47.05 ps
worst slew (FF)                    319.1 (SS)   313.5 ps     320 ps
static drop VDD / VSS              0.86/0.78%   0.85/0.73%   2%
SRAM lead on the clk mean          49.1-71.4    46.4-73.1    40-80 ps
reg_clk mean after the clk mean    0.1 ps       15.0 ps      30 ps
clk register spread at SS          83.0 ps     98.5 ps      (aim 60)
wire length                        885,564 um   880,711 um
=================================  ===========  ===========  ==========

The closing ECO of run 054 added five clock repeaters and five SRAM delay
buffers; its routed hold round 0 found -6.06 ps and rerouted 22 nets, and
round 1 ended at +3.23 ps.

Run 055 (derivative) ended::

    SIGNOFF FAIL nsp-small (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with two misses, one of sign-off and one of the own clock report:

* ``electrical``: the same 42 scan-enable pins of ``net22960`` at 324.9 ps
  at TT and 342.1 ps at FF. The ECO's design step repaired no net at all
  (``Nets repaired 0``) after ``[WARNING EST-0027] no estimated
  parasitics. Using wire load models.``: repair_design in the ECO session
  does not see the extraction, so the 10% margin of ``4901375`` had no
  effect. The step has probably done nothing on a routed database since
  it was added; run 017's single pin was not checked against this.
* ``CLOCK FAIL: SRAM lead 23.9 ps outside 40 to 80 ps``. The ECO's last
  SRAM round estimated 49.0 to 70.3 ps, its lowest at ``u_hbuf1``, whose
  clock gate input now sits behind one of the six repeaters
  (``u_hbuf1.u_ram_gate.u_cell/CLK slew 83.0 ps on clknet_leaf_17_clk``).
  Which SRAM reads 23.9 ps on the final extraction was not traced.

Its power is 56.76 mW, setup +0.42 ps at SS, hold +3.74 ps at FF and the
clock slew 40.8 ps at TT. The other checks of run 055 passed, clock slew among them (the leaf of
``u_hbuf1``'s write gate got its repeater). The derivative is therefore not
closed at ``4cdfad3``, and its ``--record`` rows were not taken.

4. Not done
===========

* The derivative's two misses above. A fix needs a slew repair on the
  extraction (for example an own buffer split of the failing net, or
  repair_design after estimate_parasitics from the routes) and a look at
  the SRAM lead after the repeaters, then the ECO and sign-off again.
* ``signoff run --release`` ran on the base only (run 054's build, commit
  ``75e613f``: ``SIGNOFF PASS nsp: 29 passed``, all 16 recorded figures
  within 2%); the derivative's waits for its fix.
* The idle power and ``make power-groups`` were not run on these builds.
* Comments in ``flow/config.mk`` and ``flow/eco.tcl`` were corrected after
  ``4cdfad3``; the flow's commands are unchanged, but the ECO stage's stamp
  reads those files, so a build at a later commit redoes the ECO.
