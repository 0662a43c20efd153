.. ----------------------------------------------------------------------------
.. 032_small_route.rst  run 030's global route routed and signed off
.. ----------------------------------------------------------------------------

==========================================================================
Run 032: run 030's global route, routed, closed and judged
==========================================================================

1. Run
======

Run 030's folder taken on from its global route through detailed
routing, the closing ECO, fill and the final report (``make
NSP_VARIANT=small final`` with ``FLOW_ROUTE_CORES=6``, beside run 031),
at the flow files of commit ``be865c4``, then ``signoff run
signoff/nsp.toml -D variant=small -D suffix=-small -D flow=FOLDER -j 2``
without ``--record``. It is not a build from empty; run 031 built the same
routed database (``5_2_route.odb`` and ``5_route.odb`` with equal
checksums) from empty. Detailed routing at 6 threads gave the same
violation counts per iteration as run 031's at 14.

2. Sign-off
===========

::

    SIGNOFF FAIL nsp-small (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` fails because no ``--record`` was asked for. The one failing
check of the design is the clock slew at TT, in both modes::

    fail slew/func/TT: 94.199 ps (at most 60), lanes[1].u_lane.stage1_addend[13]$_SDFF_PP0_/CLK; 1 of 11969 pins over

Every other check passed (from its ``report.json``):

==============================  ==============================================
item                            run 032
==============================  ==============================================
die area (goal at most 34,600)  34,520.7 um2
setup, SS / TT / FF             +2.96 ps / +176.1 ps / +229.9 ps
hold, SS / TT / FF              +8.7 ps / +6.8 ps / +3.35 ps
port registers (clk, SS)        18.7 ps (at most 47.05)
signal slew, SS / FF            288.3 ps / 295.8 ps (at most 320)
capacitance                     14.94 fF (at most 23.04)
IR drop VSS / VDD               1.08% / 0.94%
power, TT, workload             74.90 mW
routing                         0 violations, 0 opens, 0 shorts
wire                            834 mm
DRC                             258 rules, pass
gate-level simulation           20 of 20
mutants, all / control          96.7% / 90.0%
==============================  ==============================================

The data net round ``u_hbuf0`` of run 029 (332.0 ps) is gone: the worst
signal slew is 288.3 ps at SS.

3. Cause of the clock slew
==========================

Read in ``6_final.odb``: the flip-flop hangs on
``clknet_2_3_0_lanes[1].u_lane.stage1_clock``, a level-2 net of the tree
whose ``BUFx8`` driver at (114.48, 37.12) drives 11 leaf buffers from
y = 34.7 to 96.8 um and x up to 152.9 um, and a dummy load. The flip-flop
stands 14 um from the driver but shares the whole branch net's slew. It
was there already in ``4_cts.odb``: the tree builder put it on the branch,
not the relocation (which moved nothing) nor the ECO. A second flip-flop,
``u_cbuf0.read_data[90]``, hangs on a branch net of 5 leaf buffers under
the limit. Release 1.0's routed block (run 021) has no flip-flop on a
branch net; run 027's derivative had one.

4. State
========

The derivative meets every sign-off check but the clock slew at one pin,
and the own clock report misses the SRAM lead of ``u_hbuf0`` (run 031).
Run 034 tries the ECO's answers to both on this detailed route.
