.. ----------------------------------------------------------------------------
.. 010_estimates_and_eco.rst  fitted wire estimates and post-route ECO trials
.. ----------------------------------------------------------------------------

==========================================================
Run 010: fitted wire estimates and post-route ECO trials
==========================================================

1. Run
======

Run 010 changed no stage result that later runs use. On run 009's routed
block (RTL ``b4d9f4e``) it fitted the flow's wire estimates to the
extraction, tried the full ECO on a copy of the detailed route, and
started a flow from the floorplan with the fitted estimates whose tree
stage failed. The flow of run 011 carries the fixes.

2. Wire estimates against the extraction
========================================

``scripts/wire_lengths.tcl`` read each of run 009's 92,071 routed nets
from ``6_final.odb``: its length on each layer and its vias from the
detailed wires, and the Steiner length that the placement estimate
(``estimate_parasitics -placement``) gives it. ``scripts/calibrate_rc.py``
matched every net in sign-off's SS extraction and fitted resistance and
capacitance per um of routed wire on M2 to M7, and per um of Steiner length
for each net class::

    layer    routed um  share  C old fF/um    C new  R old ohm/um    R new
    M2          173887  18.4%       0.1845   0.1540         46.23    29.71
    M3          274163  29.0%       0.1540   0.1544         36.33    31.28
    M4          232224  24.5%       0.1894   0.2042         20.31    18.02
    M5          140834  14.9%       0.1716   0.1709         19.30    18.99
    M6           93953   9.9%       0.1761   0.1828         11.86    11.87
    M7           31844   3.4%       0.1470   0.1640         12.53    12.50

    class          nets  Steiner um  routed/Steiner layer mix                 C old   C new   R old   R new
    signal        90343      838051            1.08 M2:18 M3:29 M4:25 M5:15 M6:10 M7:3  0.1733  0.2010   32.32   47.13
    clock_leaf     1238       26499            1.01 M2:34 M3:41 M4:22 M5:3   0.1716  0.1920   19.30   57.54
    clock_trunk     490       13318            1.16 M4:4 M5:47 M6:44        0.1716  0.1812   19.30   32.26
    clock          1728       39817            1.06 M2:22 M3:26 M4:15 M5:19 M6:16  0.1716  0.1884   19.30   49.08

The per-layer values stay close to the platform's; the relative residual of
the fit is 0.12 on capacitance and 0.001 on resistance. The placement
estimate was the optimistic one. Per um of Steiner length a signal net has
16% more capacitance and 46% more resistance than it assumed, the second
mostly from the vias (17 to 18 ohm a cut on V1 to V3). The clock estimate,
the M5 values since run 005, gave the leaf nets a third of their
resistance: they route on M2 to M4, not M5. The fitted values went into
``flow/wire_rc.tcl`` (generated, with its source named) and
``flow/parasitics.tcl`` reads them at every stage.

Runs 005 and 006 (+0.14 ps against -80.7 ps at global route with the same
RTL) differ in one script, the port step of the tree (commit ``f1b68aa``
leaves the stream input clock gate out of the port registers). Their logs
are no longer on the machine, so what took run 006's route 11% longer and
its setup 81 ps lower stays unexplained.

3. Repair bound
===============

Run 009's logs show what the bound of a tenth of the failing endpoints
cost. After placement all 541 failing endpoints were met (WNS +0.036 ps)
with 54 repaired; after the tree all 779 (WNS +0.066 ps) with 77. At global
route 901 of 1,707 were left failing with WNS -151.9 ps, after 300 moves
in 3 minutes. The comment that most endpoints fail by the depth of their
RTL stage had no run behind it. ``TNS_END_PERCENT`` is now 100 and global
route takes up to 1,500 moves.

4. Full ECO on a copy of the detailed route
===========================================

``make eco-route-trial ECO_STEPS="reset ports"`` ran ``flow/eco.tcl`` in a
fresh session on run 009's ``5_2_route.odb`` with the shift-mode reset hold
and the port buffers only::

    [INFO FLW-0987] ECO: shift-mode reset hold -36.9 ps at u_core_reset_sync.sync_stage1$_DFF_P_/D
    [INFO FLW-0979] ECO: 6 delay buffers on the reset ports' shift-mode hold paths
    [INFO FLW-0980] ECO: 4 input ports buffered
    [INFO FLW-0972] ECO: 10 cells added, 36 nets to route again

The detailed router then routed every net of the block once more, not the
36: track assignment took 425,628 vertical wires, and the first pass took
28 minutes on 8 threads and 37 GB::

    [INFO DRT-0199]   Number of violations = 1160.

The second pass had 951 left at 90% after 23 minutes and was stopped. A
fresh router session reads the routed wires and the guides of all nets,
and routes all of them. The router's own session follows each cell and
connection change through its database callbacks and routes again only
what changed, so the full ECO now runs there, after the stage's detailed
routing (``POST_DETAIL_ROUTE_TCL``, ``flow/route_eco.tcl``).

The shift-mode reset hold that the ECO read (-36.9 ps) is not sign-off's
(-90.8 ps). Sign-off refers the port budget to one register of the clk
tree (``u_hbuf1.read_data[223]``, 394.5 ps at SS), and the core reset
synchronizer is clocked at 481.0 ps, 86.5 ps after it, behind five delay
buffers of the ``clk_regs`` branch. The synchronizer's flip-flops are port
registers and belong on the mean: the tree stage and the ECO now count the
registers of every port with a budget, the reset ports among them, not only
the stream ports. Sign-off counted 292 port registers of clk, the ECO 261.

5. Tree stage with the fitted estimates
=======================================

The flow from the floorplan with the fitted estimates repaired all 777
failing endpoints at placement to WNS 0. In the tree stage the reg_clk
balance overshot (the slower clock estimate) and took a root buffer out
again with ``remove_buffers``::

    [WARNING STA-0349] instance 'reg_clk_delay_2' not found.
    [WARNING STA-0349] instance '' not found.
    [INFO RSZ-0026] Removed 13134 buffers.

``insert_buffer -buffer_name`` appends a number to the name it is given
(``reg_clk_delay_018676`` in run 009), so the name matched no cell, and
``remove_buffers`` given no cell strips every buffer of the block, the
clock tree among them. The run was stopped. The balance now takes the root
buffer out through the database, found on the port net.

6. Clock nets at global route
=============================

``make check-clock-route`` compares each clock net's global route with its
Steiner length. On run 009's global route it fails 12 of 1,728 nets, the
first nets below clock gates and the ``clk_regs`` root::

    clknet_0_clk_regs                           70.2        265.5    3.78
    clknet_0_u_gram.storage_row\[6\]...entry_clock  61.1        254.9    4.17
    clknet_0_lanes\[3\].u_lane.stage1_clock     48.5        150.5    3.10

7. What was not run or checked
==============================

* The fitted values rest on one routed block; they were not checked
  against a second one.
* The full ECO in the router's session has not run before run 011.
* The fresh-session ECO trial was stopped in its second pass, so its
  timing after routing was not read.
