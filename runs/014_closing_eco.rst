.. ----------------------------------------------------------------------------
.. 014_closing_eco.rst  closing ECO in the flow, on run 012's route
.. ----------------------------------------------------------------------------

===================================================
Run 014: closing ECO in the flow, on run 012's route
===================================================

1. Run
======

Run 012's sign-off left four kinds of miss, each with one cause (run 012's
record, section 6): the leaf net ``clknet_1_1__leaf_u_hbuf1.u_write_gate.gated_clk``
routed 339.1 um against 150.3 um of Steiner length (port skew 130.4 ps,
3 slew pins at 342.6 ps), the shift-mode reset hold from ``rst_n``
(-9.8 ps), 4 reg_clk hold endpoints at FF (-1.1 ps), and ``scan_in[6]``
without a buffer. Commit ``2a059e4`` made the closing ECO
(``flow/eco_close.tcl``) the fill stage's hook, with the steps ``repeat
hold reset ports`` (``flow/config.mk``, section ECO), and ``make signoff``
ran from there on run 012's detailed route: the fill stage (closing ECO,
its routing, the threshold-voltage swaps on its own extraction, fill), the
final stage, the views and the sign-off run with the own scripts. Earlier
stages were reused (their inputs had not changed).

Before the run, a trial without routing (``make eco-route-trial`` with
``ECO_NO_ROUTE=1``) measured what the steps would change: 41 cells and 122
nets at a hold margin of 3 ps, against 1,065 cells and 2,593 nets at the
flow's 10 ps in run 013.

2. What the ECO changed
=======================

From the stage's log (``5_3_fillcell.log``)::

    [INFO FLW-0995] ECO: clkbuf_leaf_16_u_hbuf1.u_write_gate.gated_clk/A slew 342.6 ps on clknet_1_1__leaf_u_hbuf1.u_write_gate.gated_clk
    [INFO FLW-0997] ECO: clknet_1_1__leaf_u_hbuf1.u_write_gate.gated_clk, 3 of 7 loads behind a repeater at (124.0, 39.4)
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    [INFO FLW-0987] ECO: shift-mode reset hold -15.7 ps at u_core_reset_sync.sync_stage1$_DFF_P_/D
    [INFO FLW-0979] ECO: 5 delay buffers on the reset ports' shift-mode hold paths
    [INFO FLW-0988] ECO: input port scan_in[6] reaches 1 pins, not all on buffers
    [INFO FLW-0972] ECO: 41 cells added, 122 nets to route again

* repeat: the three leaf buffers east of the two south SRAMs went behind a
  BUFx12 repeater. The step asked for the midpoint between the driver and
  their centroid, which lay on ``u_hbuf1``; its move out of the SRAM put
  the point on ``u_hbuf0``, which abuts it, and detailed placement then
  legalized the repeater north of the SRAMs. In the trial without routing
  the repeater's net took 78 um over the SRAM on M5 and M6.
* hold at 3 ps on both corners: 20 endpoints, 34 buffers.
* reset: 5 delay buffers in front of the core reset synchronizer.
* ports: one buffer on ``scan_in[6]``.

3. Routing
==========

The ECO routes in the fill stage's fresh session. That session's detailed
route reran its first passes over the whole die (17 to 18 minutes each on
14 threads, 41.5 GB at peak) and, as in run 013, stopped in its third pass
on DRT-1231 at ``u_hbuf0.read_data[4]$_DFF_P_/SE``. The recovery of
``2a059e4`` read the pin from the router's output this time, took out the
wires of its net (``net22262``, a scan-enable net) and routed again::

    [ERROR DRT-1231] Pin u_hbuf0.read_data\[4\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0985] ECO: detailed route stopped: DRT-1231
    [INFO FLW-1001] ECO: wires of net22262 taken out for u_hbuf0.read_data\[4\]$_DFF_P_/SE

The second call went 2,238 -> 1,870 -> 1,856 -> 966 -> 939 -> 935
violations and then spent no time in its later passes (the router's own
flow skips tiles once a pass brings no gain). Of the 935 markers left, 919
are metal spacing on M1 and M2 at the pins of clock nets with the trunks'
non-default rule (double spacing) against the supply rails and the cells'
own shapes; the rest are 2 shorts on M4 at ``u_hbuf1``'s read-data pins,
2 cut-spacing markers and 12 recheck markers, all on scan-enable nets and
the repeater's net. The stage took 1 h 53 min.

Sign-off's routing check judges those nets at the LEF's spacing, as it
states ("nets with a non-default rule were held to the LEF's spacing, not
to that rule's"), and found 0 violations, 0 opens and 0 shorts. It did
not find the router's two M4 shorts in the written layout either; why the
two checkers differ there was not traced.

The same pin stopped run 013 (1,065 new cells) and run 015 (40 new cells,
with only the nets of changed pins routed again), so the cause is neither
the size of the change nor the scan-enable net's own reroute. The one
change that all three share is a new net at the scan input of
``u_hbuf0.read_data[8]``, the flip-flop directly above the one named
(``scan_in[6]``'s hold buffer in run 013, its port buffer in runs 014 and
015). That is an observation, not a traced cause.

4. Timing on the ECO's extraction and the swaps
===============================================

::

    tns max -941.62
    wns max -38.33
    [INFO FLW-0990] ECO swap: 0 endpoints miss hold before, SLVT 1.5%
    [INFO FLW-0991] ECO swap: round 0, 461 cells to SLVT, WNS -4.3 ps, TNS -12.0 ps
    [INFO FLW-0991] ECO swap: round 1, 6 cells to SLVT, WNS 1.4 ps, TNS 0.0 ps
    [INFO FLW-0993] ECO swap: 467 cells swapped to SLVT, SLVT 2.0%

5. Sign-off
===========

``make signoff`` at ``2a059e4`` (log kept as ``build/run014/make_signoff.log``)::

    SIGNOFF FAIL nsp (not signed off): 25 passed; failed: slack, clocks, electrical

Each of the three failed only on its pending row: "nothing fails under
the pending row nsp:slack: remove the row", and the same for clocks and
electrical. Commit ``e739640`` removed the rows, and ``make signoff-run``
ran sign-off again on the same database:

``make signoff-run`` at ``e739640`` (``build/run014/signoff``)::

    SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_subband_cycles=8691 synth_cells=79907 die_area_um2=41853 core_area_um2=40956
      cell_area_um2=12817 wire_length_um=9.1149e+05 power_mw=74.673 period_ns=0.941
      setup_slack_ns=0.001389 hold_slack_ns=0.003519 timed_endpoints=52172 exceptions=7
      excepted_endpoints=8 max_delays_ns=2.823

==========================================  ==================  ==================
figure (sign-off)                           run 012             run 014
==========================================  ==================  ==================
setup at SS                                 +1.0 ps             +1.4 ps
hold, func, FF                              -1.1 ps, 4 ends     +3.5 ps
hold, func and shift, SS                    -9.8 ps (shift)     +5.6 ps
port registers from the clk mean (SS)       130.4 ps, 2 over    42.2 ps (limit 47.05)
slew, worst pin (SS)                        342.6 ps, 3 over    319.6 ps (limit 320)
clock slew (TT)                             met                 43.5 ps (limit 60)
input ports without a buffer                scan_in[6]          none
routing (sign-off)                          no violation        no violation
SRAM lead (own clock report)                75.2 to 98.9 ps     75.1 to 98.7 ps, 5 over 80
reg_clk after clk (own clock report)        35.8 ps             36.3 ps
power at TT                                 74.7 mW             74.67 mW
IR drop VDD / VSS                           0.86% / 0.78%       0.86% / 0.78%
==========================================  ==================  ==================

The worst setup path at SS runs from ``lanes[2].u_lane.stage1_base_accumulator[0]``'s
third clone to ``lanes[2].u_lane.accumulator[0].value[75]``; the worst
hold at SS is the new port buffer's path from ``scan_in[6]`` (5.6 ps), at
FF ``u_regs.frame_error_count[12]`` into ``u_regs.s_axil_rdata[12]``
(3.5 ps). The worst slew, 319.6 ps at SS, is a scan-enable pin of an
``engine_pair`` clone, 0.4 ps under the limit.

The own scripts on the final database: stage rule, fanout, SLVT (2.0% of
cells), floorplan, scan shift simulation and four-state reset simulation
pass. The own clock report reads the clk registers at 379.1 to 480.9 ps
(101.8 ps of spread, against 378.6 to 547.1 ps in run 012), since the
repeater brought the east leaf groups back. The own clock report fails on the SRAM lead (5 of 7 over 80 ps) and
on reg_clk's balance (36.3 ps after clk). ``make check-clock-route`` fails
the same 7 nets as in run 012: it judges the global route stage's database
(``5_1_grt.odb``), which the ECO comes after. Read from the final
database's wires, the repeated leaf net now runs 100.5 um and the
repeater's net 73.8 um, against 334.5 um for the one net in run 012 (sum
of wire segments, read with a short OpenROAD query, not a committed
script).

6. What failed or went unchecked
================================

* The margins are thin: setup +1.4 ps at SS, hold +3.5 ps at FF, the
  worst slew 0.4 ps under its limit, port skew 4.9 ps under.
* The repeater's placement went through an SRAM (the move out of one SRAM
  put it on its neighbour); legalization fixed it.
* The router left 16 markers that are not the trunks' rule, sign-off found
  none in the layout; the difference was not traced.
* The clock route check judges the global route only; no committed check
  compares the final wires of clock nets with their Steiner length.
* The own clock report still fails; the ECO had no SRAM or reg_clk step in
  this run (run 015 adds them).
* DRT-1231 at the same pin in runs 013, 014 and 015 is not understood; the
  recovery costs a second routing call (about 60 minutes here).
* The hand-off views were written from this database by ``make signoff``;
  ``make views-check`` on them passed at SS and FF (``VIEWS PASS``,
  ``VIEW PASS SS``, ``VIEW PASS FF``; record "Hand-off views of run 014
  against the flat block").
