.. ----------------------------------------------------------------------------
.. 011_full_flow.rst  fitted estimates, full repair and the ECO in the router
.. ----------------------------------------------------------------------------

=================================================================
Run 011: fitted estimates, full repair and the ECO in the router
=================================================================

1. Run
======

The frozen RTL (``b4d9f4e``) went from the floorplan to detailed routing
in ``build/flow``, on 8 threads and 14 for detailed routing, with
synthesis reused from run 009 (its inputs did not change). Floorplan and
placement ran with the flow of commit ``2e2d434``, the tree stage and
global route with ``9a6a470``, and detailed routing with ``aff78b5``; its
ECO sourced ``flow/eco.tcl`` as committed in ``b941cf4``. Against run 009 the flow changed in five places:

* the wire estimates fitted to run 009's extraction (``flow/wire_rc.tcl``,
  run 010), read at every stage;
* repair of every failing endpoint (``TNS_END_PERCENT`` 100, 1,500 moves at
  global route);
* the port registers of every port with a budget, the reset synchronizers
  among them, in the tree stage and the ECO;
* detailed routing to its own end (64 iterations at most);
* the full ECO in the detailed router's session (``flow/route_eco.tcl``).

The balance step of the ECO (``ECO_STEPS`` balance) was not run; its trial
is described in section 5.

2. Placement and clock tree
===========================

With the fitted estimates the placement repair found 777 failing endpoints
(541 in run 009) and met all of them. The tree stage started from 1,346
failing endpoints at WNS -131.5 ps and repaired them in 23 minutes::

    [INFO RSZ-0094] Found 1346 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 1346 out of 1346 (100.00%) violating endpoints...
    [INFO RSZ-0032] Inserted 4425 hold buffers.
    tns max -3.49
    wns max -0.95

The own clock report on the tree, with the fitted estimate::

    group                                pins   min ps  mean ps   max ps  skew ps
    clk registers                       11810    422.9    510.2    573.8    151.0
    reg_clk registers                     159    501.1    506.7    511.2     10.2
    SRAM lead on clk mean                   7     63.3     72.2     80.9     17.5
    reg_clk mean less clk mean              -3.5 ps
    CLOCK FAIL: SRAM lead 80.9 ps outside 40 to 80 ps

On the fitted estimate the tree shows the spread that run 009 showed only
after routing (151 ps here, 97 ps on run 009's estimate, 214 ps routed).
The builder balances gated branches coarsely, so the cause is unchanged.
The tree was not redesigned in this run.

3. Global route
===============

==========================================  ==================  ==================
figure                                      run 009             run 011
==========================================  ==================  ==================
overflow                                    0                   0
wire length                                 not read            1,094,868 um
setup endpoints before repair               1,707               402
setup WNS / TNS after all repair            -131.4 ps / -33.6 ns  -21.4 ps / -0.086 ns
failing endpoints after setup repair        901                 7
hold buffers                                not read            2,140
stage time                                  41 minutes          35 minutes
==========================================  ==================  ==================

``make check-clock-route`` fails 5 clock nets (12 in run 009), all of them
the first net below a clock gate::

    clknet_0_u_gram.storage_row\[5\].storage_column\[3\].stored.entry_clock  67.5  184.7  2.74
    clknet_0_lanes\[3\].u_lane.result\[0\].kept_clock                      30.9   87.8  2.84

4. Detailed routing and the ECO
===============================

Detailed routing ran to its end, with no violation left, in 98.5 minutes::

    [INFO DRT-0199]   Number of violations = 42890.
    [INFO DRT-0199]   Number of violations = 7823.
    [INFO DRT-0199]   Number of violations = 6194.
    [INFO DRT-0199]   Number of violations = 301.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The ECO then ran in the router's session on the extraction of the routed
block. It moved 12 port registers and one clock gate to earlier tree nets
(the core reset synchronizer among them, 48.1 ps late), put 17 delay
buffers on early port registers, buffered 147 nets for slew, and repaired
setup and hold::

    [INFO RSZ-0094] Found 140 endpoints with setup violations.
           0* | ... |  -62.973 |    -1809.2 |    -1881.3 |    140 | lanes\[2\].u_lane.operand_real\[3\]$_SDFF_PP0_/D
        final | ... |    0.141 |        0.0 |        0.0 |      0 | ...
    [INFO RSZ-0032] Inserted 894 hold buffers.
    [INFO FLW-0979] ECO: 1 delay buffers on the reset ports' shift-mode hold paths
    [INFO FLW-0972] ECO: 1021 cells added, 3584 nets to route again

The setup figures after repair count the new nets without wires. The
router's second run in the same session did not stay with the changed
nets: its track assignment again took every net (426,905 vertical wires),
and its first pass had 6,246 violations at 30%. The callbacks keep the
router's view of the cells and connections current, but the pass itself
is a full one.

5. Balance step trial
=====================

The ECO's balance step (groups of registers below one clock gate or leaf
buffer brought to the clk mean) was tried three times on run 009's routed
block without routing. The first trial brought the group means, counted
without wires on the new connections, from 348.6-488.0 ps to
396.7-462.9 ps with 229 moves and about 50 delay buffers. The second
crashed in ``dbITerm::connect`` on a net that an earlier buffer removal had
destroyed. The third made about 200 moves, some of them onto other groups'
leaf nets, and then ran for over an hour on one core without ending; it
was stopped. The step stays out of the default steps.

6. State at the end of this record
==================================

The ECO's routing converged to no violation, and the stage took 2 hours
55 minutes in all (4,566 s of it the ECO, 43.4 GB at peak). On the
extraction of its own result the ECO read::

    tns max -2049.02
    wns max -70.76
    worst slack min -37.51

This is worse than before its repair (-63.0 ps on 140 endpoints): the
router's second pass rerouted every net, so the repair's timing on the
old wires did not hold. The threshold-voltage ECO ahead of fill then
swapped 507 cells to SLVT (2.8% of cells) and read setup -54.5 ps and TNS
-0.65 ns on the same extraction.

A first ``make signoff`` of run 011 was stopped with the session while the
final stage ran, which left a new ``6_final.odb`` beside run 009's GDS and
made the next ``make`` take the stage for done. The final stage now ends
with a stamp written after the GDS (``flow/flow.mk``), and the stage was
run again in full before the sign-off below.

7. Sign-off
===========

``make signoff`` at ``5968e44`` on run 011 (``build/signoff/nsp``)::

    SIGNOFF FAIL nsp (not signed off): 24 passed; failed: routing;
      open: slack, clocks, electrical
    figures: ... wire_length_um=9.0934e+05 power_mw=74.793
      setup_slack_ns=-0.054461 hold_slack_ns=-0.049836

``routing`` failed only because its pending row had nothing left to hold:
detailed routing and the ECO's routing ended with no violation, and the
row is removed. The open classes, against run 009:

==========================================  ==================  ==================
figure (sign-off)                           run 009             run 011
==========================================  ==================  ==================
setup at SS                                 -92.0 ps, 68 ends   -54.5 ps, 26 ends
setup TNS at SS                             -2.37 ns            -0.65 ns
hold, func, FF                              -7.2 ps, 6 ends     -37.5 ps, 62 ends
hold, shift, SS                             -90.8 ps            -49.8 ps
port registers from the clk mean (SS)       113.9 ps, 13 over   83.3 ps, 4 over
clock slew over 60 ps (TT)                  none                4 pins, 170.2 ps
slew over 320 ps (SS)                       95 pins, 370.9 ps   50 pins, 420.1 ps
wire length                                 946,905 um          909,337 um
==========================================  ==================  ==================

``scripts/path_skew.tcl`` on the final database and the flow's SPEF splits
each failing setup path into launch clock, data and capture clock. All 26
run from the engine_pair clones 30 and 33, which sit on the ungated tree
(about 501 ps), into lane operand registers below their clock gates
(about 416 ps)::

    engine_pair$_SDFFE_PP1P__clone33  lanes[2].u_lane.operand_addend_imaginary[15]  501.1  415.9  838.0  -54.5
    failing register paths: 26, mean launch less capture 77.1 ps

``scripts/clock_groups.tcl`` on the same extraction gives the ungated
registers' mean at 508.7 ps, 71.5 ps after the mean of all clk registers,
and the gated groups' means from 346.4 ps (``u_hbuf1`` write gate) to
480.1 ps. Per group, the extraction is 30.6 to 99.3 ps earlier than the
tree stage's estimate (mean 73.1 ps, standard deviation 12.9 ps); the
ungated group moved least (33.2 ps). The shift-mode reset hold miss has
the same cause: the core reset synchronizer is on the ungated tree, 88 ps
after the reference register. Clock balance is the first fix of run 012.

The 50 slew misses at SS are on long data nets (the worst path's
``net17175``, 363 ps at ``_119918_/A``, among them) that repair at global
route passed on its estimate. The hold misses at FF are new against run
009; they appeared with the ECO's full reroute and were not traced
further. The own checks on the final database (``make final-checks``,
``check-clock-route``, the scan shift simulation) were not run on this
layout: the sign-off target also started the tree stage again, because
its inputs had changed since run 011 took them, and that was stopped.

8. What failed or went unchecked
================================

* The tree stage still balances gated branches coarsely (151 ps of spread
  on the fitted estimate). No run has redesigned it.
* The ECO's second detailed routing is a full pass; its time and its
  convergence decide whether the ECO fits a working session.
* The ECO's setup repair saw the new nets without wires.
* The stamp of the detailed-route stage was taken while ``flow/eco.tcl``
  still listed the balance step among its defaults; the session sourced
  the file as committed in ``b941cf4``, without it.
