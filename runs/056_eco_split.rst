.. ----------------------------------------------------------------------------
.. 056_eco_split.rst  both outlines through the ECO of 313fc8b
.. ----------------------------------------------------------------------------

=====================================================================
Runs 056 and 057: slew split and routed SRAM leads in the closing ECO
=====================================================================

1. Cause of run 055's two misses
================================

Run 055 (derivative) failed sign-off's ``electrical`` check on the 42
scan-enable pins of ``net22960`` (342.1 ps at FF, limit 320 ps) and the own
clock report on one SRAM lead (23.9 ps, window 40 to 80 ps). Both were
traced on run 055's databases before any change was made.

* ``net22960``: an OpenSTA session on sign-off's final database, FF
  Liberty and FF extraction read 19.9 ps of slew at the BUFx24's output
  (``wire22961/Y``, at (127, 91) um) and 321.3 to 342.1 ps at its loads,
  which lie over 32 by 25 um east of it. The net has 30.8 fF of wire and
  8.7 kOhm of resistance in 242 segments, so the wires on the lower layers,
  not the driver, make the slew. The ECO's own extraction gives the same
  net the same capacitance and resistance as sign-off's. The ECO's design
  step (repair_design) warns EST-0027 in that session and times with
  wire-load models, so it sees no slew on any routed net. The base outline's
  like net (``net22741``, 42 loads) read 313.5 ps at FF in run 054.
* SRAM lead: the ECO's repeat step put a BUFx12 in front of
  ``u_hbuf1``'s clock gate (``u_hbuf1.u_ram_gate.u_cell/CLK slew 83.0 ps
  on clknet_leaf_17_clk``). The SRAM step then timed the repeater's new net
  with no wire: it read the lead as 79.6 ps, added a delay buffer and
  estimated 49.0 ps; routed, the lead was 23.9 ps.

2. Changes (commit 313fc8b)
===========================

* A new ECO step, ``split``, on the extraction at the start of the ECO.
  Each signal net that has a load over ``ECO_SPLIT_SLEW`` (280 ps, 12.5%
  under the limit, at SS and FF) puts its slow loads (over 210 ps) behind
  a BUFx12. The buffer stands halfway between the driver and a compact
  group of loads, and at the centroid of a group as wide as its distance
  from the driver. A group of more than 24 loads is split in two across
  its wider side.
* The SRAM step defers, on its first pass, an SRAM whose clock gate input
  net has no wires yet. The ECO's routed rounds, which until now repaired
  only hold, also judge every SRAM lead on the extraction of the routed
  result. A lead outside 42 to 78 ps gets a delay buffer, has the step's
  own delay buffer taken out, or has its gate input moved, and the changed
  nets are routed again.
* The repeat step's message now gives the net's load count before the
  repeater (run 055 printed ``11 of 3 loads``).

Before the runs, ``make eco-route-trial`` with ``ECO_NO_ROUTE=1`` ran on
runs 052 and 053's detailed routes (steps ``repeat regclk sram sinks split
hold``). It gave 48 and 13 split buffers and deferred ``u_hbuf1``, and was
stopped before fill.

3. Runs
=======

``make signoff FLOW_ROUTE_CORES=7`` (run 056, base, clone with run 052's
build) and ``make NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7`` (run 057,
derivative, clone with run 053's build) ran side by side at ``313fc8b``
from 07:06 UTC. The stage stamps redid only the closing ECO and what
follows it. The base ended at 08:47 and the derivative at 08:56.

==========================================  ==============  ==============
ECO (from the run logs)                     run 056 (base)  run 057 (der.)
==========================================  ==============  ==============
clock repeaters                             5               6
split buffers                               48              13
SRAM delay buffers (first pass)             5               5
SRAMs deferred to the routed rounds         0               1 (u_hbuf1)
routed round 0: worst hold, SRAMs outside   -9.89 ps, 0     -8.93 ps, 0
routed round 1: worst hold, SRAMs outside   +3.22 ps, 0     +4.93 ps, 0
cells to SLVT (swap stage)                  639             175
ECO stage (eco_close.tcl)                   52 min          62 min
==========================================  ==============  ==============

The ECO's detailed router ended each routing pass with router markers
(263 in run 057, 236 in run 055) that sign-off's routing and DRC checks
do not find in the final layout; run 055 showed the same.

Run 056 (base) ended::

    SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 057 (derivative) ended::

    SIGNOFF PASS nsp-small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited 0 in both, so every own script passed on each
final database: ``RESET XSIM PASS``, ``CLOCK ROUTE PASS``, ``FANOUT PASS``,
``VT PASS`` (SLVT 1.6% and 1.2% of cells), ``STAGE PASS``, ``FLOORPLAN
PASS``, ``CLOCK PASS`` and ``SCAN SHIFT PASS``. ``make views-check`` passed
on each build's views (``VIEWS PASS``, ``VIEW PASS SS``, ``VIEW PASS FF``).
The ``--record`` rows of both runs are in ``runs/signoff.csv``.

=================================  ===========  ===========  ===========  ==========
figure                             run 054      run 056      run 057      limit
                                   (base)       (base)       (derivative)
=================================  ===========  ===========  ===========  ==========
power at TT, workload              56.29 mW     56.29 mW     56.76 mW     60 mW
setup at SS                        +4.64 ps     +4.54 ps     +0.60 ps     0
hold at FF                         +2.56 ps     +2.72 ps     +4.93 ps     0
worst slew                         313.5 (FF)   287.6 (SS)   285.7 (SS)   320 ps
worst slew at FF                   313.5 ps     277.9 ps     260.2 ps     320 ps
clock slew at TT                   44.8 ps      44.8 ps      40.8 ps      60 ps
port registers from the clk mean   23.1 ps      22.9 ps      24.8 ps      47.05 ps
SRAM lead on the clk mean          46.4-73.1    46.3-73.2    45.9-65.5    40-80 ps
reg_clk mean after the clk mean    15.0 ps      13.7 ps      1.6 ps       30 ps
clk register spread at SS          98.5 ps      99.6 ps      73.8 ps      (aim 60)
static drop VDD / VSS              0.85/0.73%   0.85/0.73%   0.94/0.78%   2%
wire length                        880,711 um   880,808 um   824,069 um
=================================  ===========  ===========  ===========  ==========

The SRAM lead, reg_clk and spread rows are from the own clock report
(``build/flow*/checks/clocks.log``), the rest from sign-off's report.

4. Release runs and own figures
===============================

At commit ``a9db540``, which holds both runs' ``--record`` rows, each
clone ran the release bars on its build: ``signoff run signoff/nsp.toml
--release`` (base) and the same with ``-D variant=small -D suffix=-small
-D flow=build/flow-small`` (derivative)::

    SIGNOFF PASS nsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nsp-small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In both, ``record`` passed 16 of 16 items (every recorded figure within
2%). ``.ci/run`` in a fresh clone at ``a9db540`` with an empty HOME passed
in 15 min 20 s beside the release runs.

``make NSP_VARIANT=small eco-markers`` on run 057 ended ``ECO MARKERS PASS:
none of 263 markers is real`` and ``ECO MARKERS GDS PASS``. 227 of the
markers lie on an ECO router tile edge or halo line. They are the first
router call's, kept after it stopped on DRT-1231 at
``lanes[3].u_lane.scalar_sources[82]$_DFF_P_/SE``, as in run 020.

``make power-groups`` (``scripts/power_groups.py`` on sign-off's power
table) passed on both builds, agreeing with sign-off's totals: the
sequencer takes 5.63 mW in the base and 5.54 mW in the derivative, and the
``clk`` tree 3.86 and 3.80 mW. ``make idle-power`` (an own gate-level run
of 10,000 idle cycles, with OpenSTA's power on sign-off's TT extraction)
gave 7.77 mW (base) and 7.70 mW (derivative) from the cells and SRAM views
at TT, and 28.77 and 28.70 mW with the 21 mW SRAM budget; 2.0% of the pins
took no activity from the idle trace.

5. Not done
===========

* The derivative's setup margin is +0.60 ps at SS.
* The ECO's design step (repair_design) still sees no routed slew; the
  split step now does that work. It is kept, since it also bounds
  capacitance, but it has not been seen to repair a net on a routed block.
* The two builds were not repeated from empty at ``313fc8b``. Their stages
  up to the detailed route are those of runs 052 and 053 at ``0747ea4``,
  whose flow inputs before the ECO are the same as ``313fc8b``'s, since
  the stage stamps redid only the ECO and what follows it.
