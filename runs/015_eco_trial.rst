.. ----------------------------------------------------------------------------
.. 015_eco_trial.rst  ECO steps for the SRAM clock lead and reg_clk's balance
.. ----------------------------------------------------------------------------

=====================================================================
Run 015: ECO steps for the SRAM clock lead and reg_clk's balance
=====================================================================

1. Run
======

Run 014 signed off, but the own clock report still fails on two
requirements of the specification: the SRAM clock lead (75.1 to 98.7 ps
on the clk mean, 5 of 7 SRAMs over 80 ps) and reg_clk's balance (its
register mean 36.3 ps after clk's, limit 30 ps). Both come from the tree
stage: the SRAM branch and reg_clk's root delay chain are set on the
estimate (``flow/cts_post.tcl``), and on the routed block the clk mean
comes out about 48 ps earlier than on the estimate.

The closing ECO (``flow/eco.tcl``) gains two steps and one rule, all in
the flow from the commit that adds this record:

* regclk: the first buffer of reg_clk's root chain comes out, one a round,
  while reg_clk's mean lies more than 15 ps after clk's, and not if that
  would turn the gap past -15 ps;
* sram: each SRAM whose clock leads the clk mean by more than 75 ps gets a
  BUFx4 delay buffer at its clock pin, one a round, toward 60 ps;
* a cell that keeps its footprint has only the nets of its changed pins
  routed again (runs 013 and 014 rerouted every net of a changed cell, so a
  hold buffer at a scan flip-flop took its scan-enable and clock nets
  along);
* the repeater's point is moved to the nearest place 1 um outside every
  SRAM (run 014's move out of one SRAM put it on the abutting one).

``flow/config.mk`` runs the steps ``repeat regclk sram hold reset ports``.

2. Trial without routing
========================

``make eco-route-trial`` with ``ECO_NO_ROUTE=1`` on run 012's detailed
route, the steps above, hold margin 3 ps. Figures are on the ECO's own
extraction, with the new nets unrouted (no parasitics)::

    [INFO FLW-0997] ECO: clknet_1_1__leaf_u_hbuf1.u_write_gate.gated_clk, 3 of 7 loads behind a repeater at (131.4, 49.4)
    [INFO FLW-1003] ECO: reg_clk mean +36.1 ps from the clk mean
    [INFO FLW-1004] ECO: reg_clk_delay_1022768 out (23.8 ps)
    [INFO FLW-1003] ECO: reg_clk mean +10.7 ps from the clk mean
    [INFO FLW-1007] ECO: 8 SRAM clock delay buffers
    [INFO RSZ-0046] Found 16 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    [INFO FLW-0979] ECO: 3 delay buffers on the reset ports' shift-mode hold paths
    [INFO FLW-0980] ECO: 1 input ports buffered
    [INFO FLW-0972] ECO: 40 cells added, 71 nets to route again

SRAM clock leads after the step, from ``FLW-1006``:

=================  ==========  ==========
SRAM               before      after
=================  ==========  ==========
``u_cbuf0``        98.6 ps     52.4 ps
``u_cbuf1``        94.8 ps     72.3 ps
``u_hbuf0``        98.1 ps     51.3 ps
``u_hbuf1``        74.9 ps     74.9 ps
``u_pbuf``         94.0 ps     71.6 ps
``u_ubuf``         85.5 ps     62.5 ps
``u_vbuf``         76.0 ps     53.7 ps
=================  ==========  ==========

Delaying the SRAM clocks and taking reg_clk earlier did not add hold
misses at 3 ps: 16 endpoints against 20 without those steps (run 014). The
same trial without the pin rule had listed 3,230 nets to route again,
every net of each SRAM whose clock pin changed.

3. Routed trial
===============

The same steps ran routed on a copy of run 012's detailed route
(``make eco-route-trial`` in ``build/flow/eco_route``, copies of the
scripts identical to this commit's but for comments and the path from
which ``eco_close.tcl`` sources ``eco.tcl``), then the final stage and the
GDS there (the ORFS targets ``do-5_route``, ``do-finish`` and ``do-gds``
with that folder as ``WORK_HOME``).
The first routing call went 1,093 -> 918 violations in its first two passes
and stopped in the third on DRT-1231 at
``u_hbuf0.read_data[4]$_DFF_P_/SE``, as in runs 013 and 014, although this
run routed only 71 nets and left every scan-enable net alone. The recovery
took out that net's wires, and the second call went 2,031 -> 1,835 ->
1,830 -> 932 -> 921 -> 917 and held there. Of the 917 markers, 915 are
metal spacing of nets with the trunks' double-spacing rule and 2 are
shorts (M7 at the repeater, M2 at a write-data pin of ``u_vbuf``). The
fill stage took 2 h 18 min; its last line stopped on moving a log that was
not there, after ``5_3_fillcell.odb`` had been written, so the remaining
steps were started by hand.

On the ECO's extraction before the swaps, setup read -38.30 ps and hold
+1.21 ps; 460 cells went to SLVT and setup came to +1.3 ps.

4. Sign-off of the trial
========================

``signoff run signoff/nsp.toml -D flow=build/flow/eco_route`` (no record),
at commit ``3c6240f``::

    SIGNOFF PASS nsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=12817 wire_length_um=9.1148e+05 power_mw=74.694
      setup_slack_ns=0.001342 hold_slack_ns=0.001209

The routing check found 0 violations and 0 shorts, as in run 014. The own
scripts, run by hand on the trial's final database and SPEF, all pass:
``CLOCK PASS``, ``STAGE PASS``, ``FANOUT PASS``, ``VT PASS`` (SLVT 2.0% of
cells), ``FLOORPLAN PASS`` and ``SCAN SHIFT PASS``.

=========================================  ==================  ==================
figure                                     run 014             run 015 (trial)
=========================================  ==================  ==================
setup at SS                                +1.4 ps             +1.3 ps
hold at FF                                 +3.5 ps             +1.2 ps
hold at SS                                 +5.6 ps             +8.7 ps
port registers from the clk mean (SS)      42.2 ps             45.4 ps
worst slew (SS)                            319.6 ps            319.6 ps
SRAM lead (own clock report)               75.1 to 98.7 ps     49.2 to 75.2 ps
reg_clk after clk (own clock report)       36.3 ps             12.5 ps
clk register spread (own clock report)     101.8 ps            101.9 ps
power at TT                                74.67 mW            74.69 mW
=========================================  ==================  ==================

The worst hold at FF moved to ``u_vbuf.ram_write_data[80]`` into the SRAM's
``wd_in[80]`` (+1.2 ps), since the delayed SRAM clock takes hold margin
from the SRAM inputs.

5. What failed or went unchecked
================================

* This is a trial: the database was made by ``make eco-route-trial`` and
  hand-started final steps, not by ``make signoff`` at a commit, and the
  sign-off ran without ``--record``. ``make signoff`` at this flow has not
  run.
* The margins are thinner still: hold +1.2 ps at FF, port skew 1.7 ps
  inside its window, the worst slew 0.4 ps under its limit.
* The four-state reset simulation runs on the RTL and was not rerun; the
  hand-off views and the view check were not made from this database.
* DRT-1231 at the same pin is still not understood.
