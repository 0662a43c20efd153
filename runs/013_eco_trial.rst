.. ----------------------------------------------------------------------------
.. 013_eco_trial.rst  closing ECO trial on run 012's detailed route
.. ----------------------------------------------------------------------------

==============================================
Run 013: closing ECO trial on run 012's route
==============================================

1. Run
======

Run 012's sign-off left four kinds of miss that need a routed change:
the shift-mode reset hold (-9.8 ps), 4 reg_clk hold endpoints at FF
(-1.1 ps), two port registers below ``u_hbuf1``'s write gate 130.4 ps
after the clk mean with 3 slew pins on the same detoured leaf net, and
``scan_in[6]`` without a buffer. The trial ran ``flow/eco_close.tcl`` as
the fill stage's hook on a copy of run 012's detailed route (flow of
commit ``00e1b28`` plus that script, the same as ``make eco-route-trial
ECO_SCRIPT=flow/eco_close.tcl ECO_STEPS="clock hold reset ports"``), on
14 threads: the full ECO (``flow/eco.tcl``) with the steps clock, hold,
reset and ports, its routing in the same fresh session, then the
threshold-voltage swaps on the ECO's own extraction.

2. What the ECO changed
=======================

::

    [INFO FLW-0971] u_hbuf1.u_write_gate.u_cell: registers 129.9 ps late, clock input moved to clknet_2_0__leaf_clk at 158.3 ps (target 149.2)
    [INFO FLW-0973] ECO: 13 clock delay buffers for early port registers
    [INFO RSZ-0046] Found 374 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1048 hold buffers.
    [INFO FLW-0979] ECO: 5 delay buffers on the reset ports' shift-mode hold paths
    [INFO FLW-0980] ECO: 0 input ports buffered
    [INFO FLW-0972] ECO: 1065 cells added, 2593 nets to route again

The clock step took the late gate to an earlier tree net, and the reset
step brought the core reset synchronizer's shift-mode hold from -15.7 ps
to +8.4 ps on the ECO's extraction. The hold step, with the flow's 10 ps
margin on all corners, added 1,048 buffers for 374 endpoints, where
sign-off had found 4. The ports step did not take ``scan_in[6]``. This
record first put that down to a test that differs from sign-off's; the
likelier cause is that the hold step ran first: sign-off's run 012 listed a
hold slack of 6.3 ps from ``scan_in[6]`` to
``u_hbuf0.read_data[8]$_DFF_P_/SI``, under the 10 ps margin, so a hold
buffer stood on the port's net before the ports step looked at it. A trial
without routing on 2026-12-24 (hold margin 3 ps) buffered ``scan_in[6]`` in
the ports step. The routed result of run 013 was not kept, so this was not
read from it.

3. Routing
==========

The fresh session rerouted every net. Its first pass ended with 1,236
violations after 18.9 minutes (42.6 GB at peak). The second stopped at
40%::

    [ERROR DRT-1231] Pin u_hbuf0.read_data\[4\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0985] ECO: detailed route stopped: DRT-1231
    [ERROR FLW-0986] ECO: detailed route stopped and its message names no pin to route again

``flow/eco.tcl`` catches DRT-1231 and destroys the wires of the nets that
the message names, but the caught message holds only the code; the pin
name goes to the log. The recovery therefore never works, and the trial
ended there, without fill or sign-off.

4. What failed or went unchecked
================================

* The recovery from DRT-1231 must find the pin another way than from the
  caught message.
* The hold step's 10 ps margin on every corner asks for about 250 times
  as many endpoints as sign-off fails; a smaller margin, or repair only at
  the endpoints that sign-off names, would keep the change small.
* No figure of the ECO's result was measured; run 012 stays the best
  routed database.
