.. ----------------------------------------------------------------------------
.. 006_full_flow.rst  synthesis to GDS and the first full sign-off run
.. ----------------------------------------------------------------------------

===========================================================
Run 006: synthesis to GDS and the first full sign-off run
===========================================================

1. Run
======

The frozen RTL (commit ``b4d9f4e``) went from synthesis to GDS with ``make``
in an empty build folder, with the flow of commit ``f1b68aa``. Against run
005 one script changed before the clock tree: the port step of the tree
(``flow/port_clock.tcl``) now leaves clock gates out of the port registers,
so no delay buffer goes in front of the stream input clock gate. The stages
ran one after another at a fixed thread count (8, and 14 for detailed
routing), each started as the one before it ended.

2. Placement
============

Synthesis and placement gave exactly the figures of run 005, so the flow
repeats at a fixed thread count: 79,914 cells and 20,938 um2 after
synthesis, 541 endpoints closed by the placement repair, and after detailed
placement::

    detailed place report_wns
    wns max -3.78
    detailed place report_tns
    tns max -33.43

3. Clock tree
=============

The figures below were read from the stage's log and from the own reports
on ``4_cts.odb`` (estimated wires, propagated clocks).

=========================================  ==================  ==================
figure                                     run 005             run 006
=========================================  ==================  ==================
clk register arrival, min / mean / max     404 / 460 / 526 ps  404 / 459 / 501 ps
reg_clk mean less clk mean                 +10.1 ps            +10.9 ps
SRAM lead on the clk mean                  58 to 73 ps         57 to 72 ps
stream input registers                     +65 ps late         450 to 472 ps
port delay buffers                         3                   0
setup endpoints before repair              not read            779
setup WNS after repair                     -1.5 ps             -1.5 ps
hold endpoints before repair               1,892               1,919
hold buffers                               4,525               3,880
SLVT share                                 1.1%                1.1%
cells                                      not read            87,370
stage time                                 71 minutes          55 minutes
=========================================  ==================  ==================

The clock report passes on this tree, the stream input registers included::

    group                                pins   min ps  mean ps   max ps  skew ps
    clk registers                       11810    403.7    459.4    500.9     97.3
    s_axis_ input registers               131    449.6    450.6    471.8     22.2
    m_axis_ output registers              130    462.8    464.7    475.3     12.5
    CLOCK PASS

The stage report finds no thin stage and three register groups that miss
setup by up to 1.5 ps on estimated wires (``lanes[2].u_lane.operand`` and
two scalar registers of ``u_scalar.float_entry``).

4. Global route
===============

The first attempt stopped after the repair of slew and capacitance, which
put 1,174 buffers on 613 nets. Legalization then left one of them unplaced::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire23645
    [ERROR DPL-0036] Detailed placement failed.

The stock reach of that legalization is 500 sites and 100 rows (27 um), less
than half an SRAM's height, so a long-wire buffer placed over a memory can
find no site. ``flow/grt_pre.tcl`` gives the stage's legalization a reach of
100 um, and the second attempt, identical up to that point, placed it::

    [INFO DPL-0005] Max displacement: +/- 1851 sites horizontally, +/- 370 rows vertically.
    Total Placement Failures:          0

The route itself needed 22 extra rounds to clear its overflow and came out
11% longer than in run 005, with more of it on M2 and M3.

=========================================  ==================  ==================
figure                                     run 005             run 006
=========================================  ==================  ==================
overflow after global route                0                   0
usage M2 / M3 / M4 / M5 / M6 / M7          46/40/40/24/23/5%   54/50/42/27/17/4%
wire length                                1,055,424 um        1,174,383 um
slew and capacitance repairs               not read            1,174 buffers
setup endpoints before repair              not read            1,707
setup WNS after repair                     +0.14 ps            -80.7 ps
setup TNS after repair                     0.0                 -7.19 ns
hold WNS / TNS after repair                not read            -30.2 ps / -0.11 ns
design area                                23,539 um2          23,866 um2
stage time                                 59 minutes          143 minutes
=========================================  ==================  ==================

The overflow reports of the early rounds name clock nets with a usage of
200 in one gcell (``delaynet_52_clk``, ``clknet_0_*``), a figure that the
clock layers cannot carry, and signal overflow where SRAM read data leaves
the memories' pin edges (``u_hbuf1.ram_read_data``, ``u_vbuf.ram_read_data``).
The worst setup path ends on ``lanes[1].u_lane.operand_addend_imaginary[15]``
and the worst hold path on a scan input of a cloned sequencer register. Why
the route grew against run 005, whose clock tree differed only by the three
port delay buffers and 645 more hold buffers, was not found: the paths and
the congestion map of run 006 were read only as far as these lines. The
repair is stuck on the same endpoint for hundreds of rounds
(``RSZ-0062 Unable to repair all setup violations``), so sizing alone does not
close it.

5. Detailed routing and state at the end of this record
=======================================================

Detailed routing started at 10:54 on 14 threads. In its first iteration,
at 50% of the design, it had 32,664 open violations and used 36 GB of memory.
Nothing after that point (detailed route, fill, GDS, the closing ECO, which
is left off by ``NSP_ECO``, and the sign-off run) is recorded here.

6. Weaknesses found in this run
===============================

* The route of run 006 is 11% longer than that of run 005 and misses setup
  by 81 ps, for a cause not yet found.
* The closing ECO has not run on a routed database. Its port-register part
  now finds nothing to do, since the clock-tree stage leaves clock gates
  alone.
* ``flow/eco.tcl`` and ``flow/port_clock.tcl`` share a procedure that finds
  the port registers and one that inserts delay buffers, and
  ``flow/scan_stitch.tcl`` and ``scripts/check_floorplan.tcl`` share their
  driver tracing. They were left apart so that the stages already built kept
  their input checksums.
* The stage report names some register groups by alias
  (``writeback[n].value``, the scalar sources as stage 2).
* Setting ``NSP_ECO`` does not enter the checksum of the route stage, so a
  kept build folder must have its ``5_route.odb`` removed to run the ECO.
