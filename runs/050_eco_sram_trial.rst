.. ----------------------------------------------------------------------------
.. 050_eco_sram_trial.rst  SRAM step with delays at the gate, on run 040
.. ----------------------------------------------------------------------------

=====================================================================
Run 050: the SRAM step with its delays at the gate, on run 040's route
=====================================================================

1. Run
======

``make eco-route-trial ECO_SCRIPT=flow/eco_close.tcl ECO_STEPS="repeat
regclk sram sinks clock design hold reset ports"`` on run 040's detailed
route (base outline), with the SRAM step of ``flow/eco.tcl`` changed in
two ways: a delay goes in at the SRAM gate's clock input, where a
``BUFx4`` drives one pin, and a move goes only to a tree net whose driver
stands within 40 um of the gate, one SRAM to a net. Then ``signoff run
signoff/nsp.toml -D flow=... --only clocks,slack,electrical`` on its
result, without fill and final report. It is a trial.

2. Results
==========

The step's three rounds (FLW-1006) gave these leads on the ECO's
extraction, with six delay buffers and no move::

    round 1: u_cbuf0 71.5, u_cbuf1 98.6, u_hbuf0 67.9, u_hbuf1 87.9, u_pbuf 80.4, u_ubuf 77.7, u_vbuf 77.8 ps
    round 2: u_cbuf0 70.6, u_cbuf1 76.8, u_hbuf0 67.0, u_hbuf1 69.0, u_pbuf 57.4, u_ubuf 56.6, u_vbuf 57.2 ps
    round 3: u_cbuf0 70.6, u_cbuf1 52.8, u_hbuf0 67.0, u_hbuf1 69.0, u_pbuf 57.4, u_ubuf 56.6, u_vbuf 57.2 ps

=================================  ============  ============
figure                             run 046       run 050
=================================  ============  ============
ECO cells added                    195           71
nets routed again after the steps  384           131
routed hold round 0                -16.61 ps     -0.88 ps
nets routed again in the round     2,883         64
routed hold round 1                +0.95 ps      +3.28 ps
setup, SS (sign-off)               +1.97 ps      +0.60 ps
hold, FF (sign-off)                +0.95 ps      +3.28 ps
clock slew, TT (limit 60)          111.8 ps      111.8 ps
=================================  ============  ============

``signoff`` ended ``PASS slack 36 of 36``, ``PASS electrical 13 of 13``
and ``FAIL clocks 14 of 16``: the clock slew at
``lanes[0].u_lane.operand_addend_shift[4]`` is 111.8 ps at TT in both
runs, so it does not come from the routed hold round. That flip-flop
hangs 33 um west of its leaf buffer
(``clkbuf_3_3__f_lanes[0].u_lane.operand_clock`` at 171.1, 67.4 um, 14
loads), and ``operand_addend_shift[3]`` on the same leaf 35 um west, in
the region where global route detoured the same lane's gated roots (run
046, section 4); the third pin over the limit was not looked up. The ECO's repeat step did not act, since its bound
(``ECO_REPEAT_SLEW``, 250 ps at SS) was set for run 012's signal-slew
miss and lies far above a clock slew of 111.8 ps at TT. Run 051 tries
the step with a bound of 90 ps. The own clock report was not run on this
trial.
