.. ----------------------------------------------------------------------------
.. 051_eco_repeat_trial.rst  clock repeaters at a 90 ps bound, on run 040
.. ----------------------------------------------------------------------------

=====================================================================
Run 051: the ECO's clock repeaters at a bound of 90 ps, on run 040's route
=====================================================================

1. Run
======

As run 050 (``make eco-route-trial`` on run 040's detailed route, base
outline, ``flow/eco.tcl`` of ``051dbde``), with ``ECO_REPEAT_SLEW=90`` in
place of 250; then ``signoff run ... --only clocks,slack,electrical`` on
its result, without fill and final report. It is a trial.

2. Results
==========

The repeat step put six repeaters on clock nets whose far loads saw more
than 90 ps at SS on the extraction, among them the leaf of the three slow
``lanes[0]`` flip-flops (117.7, 116.5 and 117.6 ps) and the two detoured
gated roots of ``lanes[0]``::

    [INFO FLW-0997] ECO: clknet_1_1__leaf_u_hbuf1.u_write_gate.gated_clk, 3 of 6 loads behind a repeater at (90.4, 12.0)
    [INFO FLW-0997] ECO: clknet_4_9__leaf_clk_regs, 4 of 13 loads behind a repeater at (151.2, 82.6)
    [INFO FLW-0997] ECO: clknet_2_3_0_lanes\[1\].u_lane.stage1_clock, 2 of 8 loads behind a repeater at (126.9, 88.3)
    [INFO FLW-0997] ECO: clknet_3_3__leaf_lanes\[0\].u_lane.operand_clock, 3 of 12 loads behind a repeater at (153.9, 69.0)
    [INFO FLW-0997] ECO: clknet_0_lanes\[0\].u_lane.accumulator\[1\].accumulator_clock, 4 of 5 loads behind a repeater at (155.8, 61.0)
    [INFO FLW-0997] ECO: clknet_0_lanes\[0\].u_lane.accumulator\[0\].accumulator_clock, 4 of 5 loads behind a repeater at (155.7, 60.0)

The SRAM step then left the same leads as in run 050. The routed hold
round read -6.73 ps and routed 106 nets, then +2.86 ps.

=================================  ============  ============  ============
figure                             run 046       run 050       run 051
=================================  ============  ============  ============
clock slew, TT (limit 60)          111.8 ps      111.8 ps      43.0 ps
setup, SS                          +1.97 ps      +0.60 ps      +1.12 ps
hold, FF                           +0.95 ps      +3.28 ps      +2.86 ps
port registers from clk mean, SS   30.1 ps       22.7 ps       22.9 ps
=================================  ============  ============  ============

``signoff`` ended ``PASS clocks 16 of 16``, ``PASS slack 36 of 36`` and
``PASS electrical 13 of 13``; the other checks, the own scripts and the
views were not run on this trial. Commit ``flow/config.mk`` sets
``ECO_REPEAT_SLEW`` to 90 for the flow.

3. Still open
=============

The own clock route check reads the global route, before the ECO, so the
detour of ``clknet_0_lanes[0].u_lane.accumulator[0].accumulator_clock``
(135.1 um against a bound of 134.6 um) is not changed by these runs and
will fail that check in the next base build unless its cause is found at
the tree stage or global route. Whether the six repeaters keep the own
clock report's SRAM window and spread was not measured.
