.. ----------------------------------------------------------------------------
.. 005_full_flow.rst  synthesis to global route with placement repair
.. ----------------------------------------------------------------------------

==============================================
Run 005: synthesis to global route, first pass
==============================================

1. Run
======

The frozen RTL (commit ``b4d9f4e``) went from synthesis through every stage
with ``make``, in ``build/flow``, with the flow of commits ``298ff08`` to
``2dad91d``. Against run 003 and 004 the flow changed in four places:

* setup repair on the placed wires at the end of placement
  (``flow/place_repair.tcl``),
* scan chains stitched again after the tree, leaf net by leaf net
  (``flow/scan_reorder.tcl``),
* the SRAM branch aimed at 50 to 70 ps of lead, and early stream port
  registers given delay buffers on their clock (``flow/port_clock.tcl``),
* clock nets routed on M5 to M7.

2. Placement
============

Synthesis gave the same netlist as run 003 (79,914 cells, 20,938 um2 with
the SRAMs). The figures below are from the flow's reports and the own
report scripts on ``3_place.odb``.

=====================================  ============  ============
figure                                 run 003       run 005
=====================================  ============  ============
setup WNS, slow, ideal clocks          -77.3 ps      -3.8 ps
setup TNS                              -22.9 ns      -0.03 ns
utilization (cells and macros)         55.4%         55.4%
SLVT share                             0.0%          0.2%
largest flip-flop fanout               24            24
register groups below 612 ps           19            0
=====================================  ============  ============

The placement repair found 541 failing endpoints at -80.2 ps and closed
them in 7 minutes by sizing and Vt swaps::

    [INFO RSZ-0094] Found 541 endpoints with setup violations.
    [INFO RSZ-0051] Resized 242 instances: 67 up, 0 up match, 0 down, 175 VT

Detailed placement left -3.8 ps on 16 endpoints, with 84,901 cells. The
stage report now measures each rank of pipeline registers as one stage
(run 003 counted each register alone); with that, and with the launch
latency taken as zero before the tree, no stage of the lanes or the scalar
unit is below 612 ps.

3. Clock tree
=============

=========================================  ============  ============
figure                                     run 004       run 005
=========================================  ============  ============
clk register arrival, min / mean / max     396 / 450 / 491 ps   404 / 460 / 526 ps
reg_clk mean against clk mean              -2.9 ps       +10.1 ps
SRAM lead on the clk mean                  48 to 82 ps   58 to 73 ps
setup WNS after repair, estimated wires    -0.5 ps       -1.5 ps
hold endpoints before repair               4,480         1,892
hold buffers                               9,167         4,525
SLVT share                                 1.2%          1.1%
=========================================  ============  ============

Stitching the chains by leaf net cut the leaf changes along the chains from
8,027 to 2,037, and the hold buffers by half::

    [INFO FLW-0967] scan chains: leaf changes 8027 before, 2037 after
    [INFO RSZ-0032] Inserted 4525 hold buffers.

The stage report on this tree finds no stage below 612 ps and three that
miss setup by up to 1.5 ps. The clock report (``scripts/clock_report.tcl``)
passes. It
also shows that the 128 stream input registers behind their own clock gate
arrive 65 ps after the clk mean, beyond sign-off's port window of 5% of the
period. The delay buffers of ``flow/port_clock.tcl`` only treat early
registers. The closing ECO (``flow/eco.tcl``) moves that gate's clock input
to an earlier tree net.

4. Global route
===============

=========================================  =====================
figure                                     value
=========================================  =====================
global route overflow                      0 on every layer
usage M2 / M3 / M4 / M5 / M6 / M7          46 / 40 / 40 / 24 / 23 / 5%
wire length (global)                       1,055,424 um
setup WNS on global-route parasitics       -103.2 ps before repair, +0.14 ps after
hold endpoints repaired after routing      196, with 212 more buffers
design area                                23,539 um2, 57% utilization
stage time                                 59 minutes
=========================================  =====================

With the clock nets on M5 to M7 the miss before repair fell from -121 ps
(run 004) to -103 ps, and the hold repair after routing from 823 buffers
to 212.

5. ECO trial and end of the run
===============================

The closing ECO was tried on a copy of the clock-tree database, with
estimated wires (``ECO_TRIAL=1``). It took out the three delay buffers in
front of the stream input clock gate and moved the gate's clock input to
another tree net: the 128 registers then arrived 449.6 to 471.8 ps against
a clk mean of 459.4 ps, inside the port window, and the clock report passed.
The same trial repaired 5 setup endpoints and added 23 hold buffers. Its
detailed-route part did not run there.

Detailed routing was in its first iteration when the machine that held the
build was replaced, and the build folder was lost with it. No routed
database or GDS of run 005 exists. Run 006 repeats the flow from synthesis
with the clock-tree script corrected, so that no delay buffer goes in
front of a clock gate in the first place.
