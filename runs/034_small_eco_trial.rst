.. ----------------------------------------------------------------------------
.. 034_small_eco_trial.rst  closing ECO with the SRAM lead and branch-net steps
.. ----------------------------------------------------------------------------

==========================================================================
Run 034: the closing ECO's new steps on run 032's detailed route
==========================================================================

1. Run
======

``make NSP_VARIANT=small eco-route-trial ECO_SCRIPT=flow/eco_close.tcl
ECO_STEPS="repeat regclk sram sinks clock design hold reset ports"`` on a
copy of run 032's detailed route (the same database as run 031's), at
commit ``b55d746`` and 6 routing threads: the closing ECO as the flow runs
it, with the SRAM step's new branch (``db69be0``) and the new step
``sinks`` (``b55d746``). Then ``signoff run ... --only
clocks,electrical,slack`` on its result, without fill, and the own clock
report on it with sign-off's SS extraction. It is a trial: no fill, no
final report, no other check.

2. Results
==========

The ECO log::

    [INFO FLW-1022] ECO: u_hbuf0.u_ram lead 39.3 ps, clock buffer input moved from 295.7 ps to delaynet_35_clk at 282.5 ps
    [INFO FLW-1007] ECO: 4 SRAM clock delay buffers, 1 SRAM clock buffer inputs moved
    [INFO FLW-1024] ECO: u_cbuf0.read_data\[90\]$_DFF_P_ on branch net clknet_2_2__leaf_u_cbuf0.read_clk, clock moved to clknet_leaf_29_u_cbuf0.read_clk (buffer 12.5 um away)
    [INFO FLW-1024] ECO: lanes\[1\].u_lane.stage1_addend\[13\]$_SDFF_PP0_ on branch net clknet_2_3_0_lanes\[1\].u_lane.stage1_clock, clock moved to clknet_leaf_10_lanes\[1\].u_lane.stage1_clock (buffer 4.8 um away)
    [INFO FLW-1025] ECO: 2 flip-flops moved from branch nets to a leaf

Its routed hold round 0 read -1.81 ps and round 1 +3.24 ps; the swaps
took 243 cells to SLVT (1.6%) for a setup WNS of +2.9 ps. The stage took
39 min 23 s at 6 threads (run 031's fill stage: 15 min at 14).

=================================  ===========  ===========
figure                             run 032      run 034
=================================  ===========  ===========
clock slew at TT (limit 60 ps)     94.2 ps      52.0 ps
setup, SS                          +2.96 ps     +2.92 ps
hold, FF                           +3.35 ps     +3.24 ps
signal slew, SS                    288.3 ps     288.3 ps
SRAM lead (own report, 40 to 80)   39.3 ps      51.1 to 74.4 ps
clk registers, SS                  339.5 to     358.7 to
                                   446.0 ps     446.4 ps
own clock report                   CLOCK FAIL   CLOCK PASS
=================================  ===========  ===========

``signoff`` ended ``PASS clocks 16 of 16``, ``PASS electrical 13 of 13``
and ``PASS slack 36 of 36`` (the other checks were not run). The worst
clock pin is now ``u_hbuf1.ram_write_data[255]`` at 52.0 ps.

3. State
========

Both misses of runs 031 and 032 are answered on the same detailed route.
Run 033 builds the commit from empty.
