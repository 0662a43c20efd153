.. ----------------------------------------------------------------------------
.. 019_routed_hold.rst  hold repaired after the ECO's routing, run 017's route
.. ----------------------------------------------------------------------------

==========================================================================
Run 019: the ECO's hold round after routing, on run 017's route
==========================================================================

1. Run
======

``make signoff`` at commit ``ec6b713`` in the project's own checkout, with
the build folder of runs 017 and 018 linked as ``build/``, started at
09:09 UTC. The stamps of synthesis to detailed routing matched their
inputs, so those stages were run 017's, built from an empty folder at
``090e327``; the fill stage (closing ECO), the final stage, the views and
sign-off ran again. Against run 018 the closing ECO adds one thing: after
the routing of its changes it extracts the routed result, repairs hold
again at the same 3 ps margin, legalizes the new cells with every old cell
locked, destroys any wire on the new cells' nets, routes them, and
extracts again, for at most two rounds (``flow/eco.tcl``, FLW 1020 and
1021). ``make views-check`` ran after it on the same final database.

Alongside, ``make signoff`` at ``ec6b713`` from an empty build folder in
another checkout started at the same time (run 020).

2. ECO
======

From the fill stage's log (34 min 12 s, peak 22.5 GB, 14 threads):

* the steps up to the first routing as in run 018: reg_clk root one buffer
  shorter (reg_clk -1.8 ps from the clk mean), 10 SRAM delay buffers,
  ``u_hbuf1.u_write_gate.u_cell``'s clock input moved to an earlier tree
  net, 7 delay buffers at early port registers, 1 slew buffer, hold at 3 ps,
  4 reset-hold delay buffers; 253 cells, 493 nets routed; DRT-1231 at the
  same scan-enable pin, recovered as before;
* routed hold round 0: worst hold -1.66 ps on the extraction (run 018's
  figure, as expected from the same steps); ``repair_timing -hold`` found
  207 endpoints and inserted 207 buffers; 414 nets routed;
* routed hold round 1: worst hold +2.80 ps, so the loop ended;
* swaps: 903 and then 14 cells to SLVT (917, SLVT 2.5% of cells), setup
  from -51.4 ps to +2.7 ps on the ECO's extraction; no swap was taken back
  for hold.

The router's last report in the ECO session gave 167 markers, as in run
018; sign-off's routing check finds none (section 3).

3. Sign-off
===========

``make signoff`` at ``ec6b713``, with ``--record`` (its ``runs/signoff.csv``
was not committed; run 020's is)::

    SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=12739 wire_length_um=8.8556e+05 power_mw=74.569
      period_ns=0.941 setup_slack_ns=0.002651 hold_slack_ns=0.002799

* slack: setup +2.65 ps at SS (``u_hbuf0.read_data[189]`` to lane 1's
  operand), +151.5 ps at TT, +218.2 ps at FF; hold +6.4 ps at SS, +8.9 ps
  at TT, +2.8 ps at FF (``u_cbuf1.ram_write_data[69]`` to its SRAM's
  ``wd_in[69]``, the interface that missed in run 018).
* clocks: port registers 24.5 ps from the clk mean at SS (limit 47.05 ps;
  run 018: 45.0 ps), 20.7 ps at TT, 22.2 ps at FF; reg_clk's port registers
  9.0 ps at SS; clock slew 50.1 ps at TT.
* electrical: worst slew 319.1 ps at SS (limit 320 ps), capacitance 14.0 fF
  (limit 23.0 fF); every port buffered.
* routing: 0 violations, opens or shorts; 885,560 um of wire, 1,095,718
  vias. DRC and the layout trace pass; power 74.57 mW at TT on the
  workload; IR drop VDD 0.86% (6.0 mV), VSS 0.78% (5.47 mV).
* bench 14 of 14, gate-level simulation 20 of 20, equivalence and the RTL
  match (with ``scan_en`` and ``test_mode`` at 0), mutants 29 of 30 and 18
  of 20 (survivors 17, 90 and 101), coverage 99.3% of lines and 98.9% of
  branches.

The own scripts all pass on its final database: ``CLOCK PASS`` (clk
registers 390.2 to 473.2 ps, spread 83.0 ps; SRAM lead 49.0 to 71.4 ps;
reg_clk mean 0.1 ps after the clk mean), ``CLOCK ROUTE PASS``, ``STAGE
PASS``, ``FANOUT PASS``, ``VT PASS`` (SLVT 2.5% of cells), ``FLOORPLAN
PASS``, ``SCAN SHIFT PASS``, ``RESET XSIM PASS``. ``make views-check``:
``VIEWS PASS``, ``VIEW PASS SS`` (views at most 0.5 ps better, 0.0 ps
worse), ``VIEW PASS FF`` (0.2 ps better, 0.1 ps worse).

4. Cause and result
===================

Run 018's hold miss came from timing the hold step's new nets without
wires. Repairing hold on the extraction of the routed ECO result, and
routing only the new cells' nets, brought the worst hold at FF from
-1.66 ps to +2.80 ps, with setup unchanged within 0.1 ps after the swaps.
Since stages up to detailed routing repeat bit for bit at fixed thread
counts (runs 012 and 017), run 020 from an empty folder at the same commit
is expected to repeat these figures.

5. What failed or went unchecked
================================

* Nothing failed. The margins stay thin: setup +2.65 ps at SS, hold
  +2.8 ps at FF, worst slew 0.9 ps under its limit.
* The ECO still stops once on DRT-1231 at the same scan-enable pin and
  recovers by routing that net again; its router's 167 markers are not
  found by sign-off's routing check, which was not investigated further.
* The clock step still delays the reset synchronizers as early port
  registers, which the reset step then repairs (4 delay buffers).
* The routed hold round runs at most twice; a third round, if ever needed,
  would be left undone with only a log line, and sign-off would judge the
  result.
