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
which ``eco_close.tcl`` sources ``eco.tcl``), then fill, the final
stage and the GDS there. The first routing call went 1,093 -> 918
violations in its first two passes and stopped in the third on DRT-1231 at
``u_hbuf0.read_data[4]$_DFF_P_/SE``, as in runs 013 and 014; the recovery
took out that net's wires and routed again.

The routed trial had not ended when this record was written, so no figure
of its routed, extracted or signed-off result is given here.

4. What failed or went unchecked
================================

* The figures of section 2 are on unrouted new nets; the delay of the
  SRAM and repeater buffers' wires is not in them.
* Delaying the SRAM clocks shortens the SRAMs' read paths; no setup figure
  after the steps is given here beyond the ECO's own report.
* The routed result, its sign-off and its own clock report are not in this
  record.
