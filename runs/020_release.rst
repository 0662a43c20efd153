.. ----------------------------------------------------------------------------
.. 020_release.rst  make signoff from an empty build folder, release 1.0
.. ----------------------------------------------------------------------------

===================================================================
Run 020: make signoff from an empty folder at ec6b713 (release 1.0)
===================================================================

1. Run
======

``make signoff`` at commit ``ec6b713``, in a fresh clone beside the
locked files, with ``build/`` a link to an empty folder, started at
09:09 UTC and ended at 12:30 UTC (3 h 21 min, with run 019's fill stage,
final stage and sign-off running beside it for its first 80 minutes).
Every stage ran in this one invocation, at the flow's fixed thread counts
(8, and 14 for detailed routing and the fill stage). The make log ended
without an error. ``make views-check`` then ran on the same build folder
at the next commit, which adds only the view check's block step at TT
(``Makefile``).

Stage times from the flow's log: synthesis 3 min 40 s, floorplan 1 min
22 s, global placement 15 min 29 s, placement repair 9 min 30 s, detailed
placement 2 min 14 s, clock tree 37 min 41 s, global route 19 min 13 s,
detailed routing 25 min 36 s (violations 40,866, 7,018, 5,884, 191, 1, 3,
0), fill stage with the closing ECO 40 min 41 s (peak 22.6 GB), final
report 8 min 10 s; then the views, the own scripts and sign-off.

2. Repeatability
================

The databases of synthesis to the tree stage have the same checksums in
the flow's log as in run 017 (``090e327``). The global route's database
differs in its checksum, while its log differs from run 017's only in run
times; detailed routing gave the same violation counts at every
iteration. The closing ECO did not repeat run 019's figures exactly (run
019 ran it on run 017's route): its first routing started from 586
markers instead of 577, the routed hold round found the same 207
endpoints and ended at +2.47 ps instead of +2.80 ps, and the swaps took
920 cells to SLVT instead of 917. Where the difference enters was not
traced further.

3. ECO
======

From the fill stage's log: reg_clk's root one buffer shorter, 10 SRAM
delay buffers, ``u_hbuf1.u_write_gate.u_cell``'s clock input moved to an
earlier tree net, 7 delay buffers at early port registers, 1 slew buffer,
hold at 3 ps (192 endpoints, 233 buffers), 4 reset-hold delay buffers; 253
cells and 493 nets routed, with the DRT-1231 stop at the same scan-enable
pin recovered as before; routed hold round 0 at -1.66 ps (207 endpoints,
207 buffers, 414 nets routed), round 1 at +2.47 ps; 920 swaps to SLVT
(2.6% of cells), setup +2.6 ps on the ECO's extraction. The ECO's router
ended with 169 markers; sign-off's routing check finds none.

4. Sign-off and own checks
==========================

``make signoff`` ran ``signoff run signoff/nsp.toml --record``, which
wrote ``runs/signoff.csv`` (committed with this record)::

    SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_subband_cycles=8691 synth_cells=79907 die_area_um2=41853 core_area_um2=40956
      cell_area_um2=12739 wire_length_um=8.8558e+05 power_mw=74.57 period_ns=0.941
      setup_slack_ns=0.002636 hold_slack_ns=0.002467 timed_endpoints=52172 exceptions=7
      excepted_endpoints=8 max_delays_ns=2.823

* slack: setup +2.64 ps at SS (``u_hbuf0.read_data[189]`` to lane 1's
  operand), +151.6 ps at TT, +218.3 ps at FF; hold +6.4 ps at SS, +8.9 ps
  at TT, +2.47 ps at FF (``u_cbuf1.ram_write_data[114]`` to its SRAM's
  ``wd_in[114]``). The shift mode has the same hold figures and setup of
  at least 1.6 ns.
* clocks: port registers 24.5 ps from the clk mean at SS, 20.7 ps at TT,
  22.2 ps at FF (limit 47.05 ps), 0 of 292 over; reg_clk's 9.0 ps at SS;
  clock slew 50.1 ps at TT (limit 60 ps).
* electrical: worst slew 319.2 ps at SS (limit 320 ps); every port
  buffered.
* routing: 0 violations, opens or shorts; 885,581 um of wire. DRC and the
  layout trace pass; power 74.57 mW at TT; IR drop VDD 0.86% (6.0 mV), VSS
  0.78% (5.47 mV); both rest on the SRAM's assumed power.
* bench 14 of 14, gate-level simulation 20 of 20, equivalence and the RTL
  match (with ``scan_en`` and ``test_mode`` at 0), mutants 29 of 30 and 18
  of 20 (survivors 17, 90 and 101, as in runs 016 to 019), coverage 99.3%
  of lines and 98.9% of branches; the lock check passed.

The own scripts of the same invocation all passed: ``CLOCK PASS`` (clk
registers 390.2 to 473.2 ps, spread 83.0 ps; SRAM lead 49.0 to 71.4 ps;
reg_clk mean 0.1 ps after the clk mean), ``CLOCK ROUTE PASS`` (0 of 1,761
clock nets), ``STAGE PASS``, ``FANOUT PASS`` (largest fanout 24), ``VT
PASS`` (SLVT 2.6% of cells, 2.7% of area), ``FLOORPLAN PASS``, ``SCAN
SHIFT PASS``, ``RESET XSIM PASS``.

``make views-check`` on its views: ``VIEWS PASS`` (LEF and GDS 250.02 x
167.40 um at the origin, 399 pins), ``VIEW PASS SS`` (views at most
0.5 ps better, at ``s_axis_`` input hold, and 0.0 ps worse),
``VIEW PASS FF`` (0.2 ps better, 0.1 ps worse at the scan inputs' setup).
The block step at TT gave the clock insertion delay of the integration
notes: ``clk`` 249.1 to 368.5 ps (mean 317.6 ps), ``reg_clk`` 299.7 to
352.1 ps (mean 325.5 ps).

The routed picture ``doc/images/layout_route.png`` was made from this
run's ``6_final.odb`` by the picture script of ``make flow-picture`` (the
DEF writer and ``scripts/layout_picture.py``, run directly).

5. Release run
==============

``signoff run signoff/nsp.toml --release`` at commit ``b2d7048`` (which
holds this run's ``runs/signoff.csv``), in the project's own checkout with
run 020's build folder linked as ``build/``, 12:38 to 12:58 UTC::

    SIGNOFF PASS nsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_subband_cycles=8691 synth_cells=79907 die_area_um2=41853 core_area_um2=40956
      cell_area_um2=12739 wire_length_um=8.8558e+05 power_mw=74.57 period_ns=0.941
      setup_slack_ns=0.002636 hold_slack_ns=0.002467 timed_endpoints=52172 exceptions=7
      excepted_endpoints=8 max_delays_ns=2.823

Its figures equal those of the ``--record`` run, and its record check
passed (16 of 16 figures within 2% of ``runs/signoff.csv``). The lock
check passed. This names release 1.0.

6. What failed or went unchecked
================================

* Nothing failed. The margins are thin: setup +2.6 ps at SS, hold +2.5 ps
  at FF, the worst slew 0.8 ps under its limit.
* The routed clk registers spread 83.0 ps at SS (390.2 to 473.2 ps, the
  own clock report), above the 60 ps that the clock design aimed at; the
  port-register window (24.5 ps of 47.05 ps) and every timed path pass with
  it.
* The SRAM view is typical only: SRAM paths, the SRAM clock lead, power
  and IR drop are estimates.
* The three surviving mutants are argued equivalent by simulation traces
  (``doc/verification.rst``, section 2), not proved.
* The closing ECO stops once on DRT-1231 at a scan-enable pin and recovers
  by routing that net again; its router's 169 markers are not found by
  sign-off's routing check, and were not investigated.
* The clock step delays the reset synchronizers as early port registers,
  which the reset step then repairs with delay buffers.
* The ECO is not repeatable to the picosecond across two invocations on
  equal inputs up to the tree stage (section 2).
* The timing views have not been read by a top-level run; the two-instance
  rules of the integration notes have not been routed.
