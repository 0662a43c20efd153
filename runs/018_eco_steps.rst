.. ----------------------------------------------------------------------------
.. 018_eco_steps.rst  design and clock steps of the ECO on run 017's route
.. ----------------------------------------------------------------------------

=======================================================================
Run 018: the ECO's slew and port-register steps on run 017's route
=======================================================================

1. Run
======

``make signoff`` at commit ``6224a10`` in the project's own checkout, with
the build folder of run 017 linked as ``build/``. The stamps of synthesis
to detailed routing matched their inputs (commit ``6224a10`` differs from
``090e327`` only in the ECO's section of ``flow/config.mk`` and in
``flow/eco.tcl``), so those stages were run 017's, built from an empty
folder; the fill stage, the final stage, the views and sign-off ran again.
Against run 017 the closing ECO runs two more steps:

* design: slew and capacitance repair on the ECO's extraction, only at pins
  over their limits (``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN`` 0);
* clock: a port register more than 25 ps after the clk mean has its clock
  gate's input (or its own clock pin, if ungated) moved to an earlier tree
  net, and one more than 25 ps before it gets a delay buffer.

A second invocation, ``make signoff`` at ``6224a10`` from an empty folder
in another checkout, was started at 07:14 UTC and stopped in its placement
stage once this run's ECO had shown the hold miss of section 3.

2. ECO
======

From the fill stage's log (18 min 46 s):

* regclk and sram as in run 017 (reg_clk -1.8 ps from the clk mean; 10
  SRAM delay buffers, leads 54.5 to 74.0 ps);
* clock: ``u_hbuf1.u_write_gate.u_cell``'s registers 46.9 ps late, its
  clock input moved to ``clock_balance_21_net22746`` (255.6 ps against a
  target of 244.6 ps); 7 delay buffers for early port registers;
* design: 1 slew violation, 1 buffer;
* hold at 3 ps: 192 endpoints, 233 buffers, repaired with the new nets
  unrouted (the timer warns that it uses wire load models for them);
* reset: the shift-mode reset hold read -37.1 ps (run 017: -13.0 ps),
  since the reset synchronizers are port registers and took delay buffers
  in the clock step; 4 delay buffers brought it to 10 ps;
* 253 cells, 493 nets routed again.

Detailed routing stopped on DRT-1231 at the same scan-enable pin as in run
017 and ended with 167 markers after the recovery. On the ECO's extraction
setup read -51.5 ps and hold -1.66 ps (71 endpoints) before the swaps; the
swaps took 920 cells to SLVT (2.6% of cells) and setup to +2.7 ps. They
do not repair hold.

3. Sign-off
===========

``make signoff`` at ``6224a10``, with ``--record`` (its ``runs/signoff.csv``
was not committed; the file keeps run 016's figures)::

    SIGNOFF FAIL nsp (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=12724 wire_length_um=8.8527e+05 power_mw=74.568
      setup_slack_ns=0.002658 hold_slack_ns=-0.001662

* slack: hold at FF misses by 1.66 ps, from ``u_cbuf1.ram_write_data[179]``
  into the SRAM's ``wd_in[179]``; 71 endpoints miss, 62.2 ps in all, in
  both modes. Setup passes at every corner.
* clocks passes: the port window is met again (run 017 missed it by
  0.12 ps at ``u_hbuf1.ram_write_data[61]``).
* electrical passes: the slew pin of run 017 is repaired.
* routing, DRC, the layout trace, power (74.57 mW), IR drop, bench,
  gate-level simulation, equivalence, mutants and coverage pass; setup is
  +2.7 ps at SS.

The own scripts all pass on its final database: ``CLOCK PASS``, ``CLOCK
ROUTE PASS``, ``STAGE PASS``, ``FANOUT PASS``, ``VT PASS`` (SLVT 2.6% of
cells), ``FLOORPLAN PASS``, ``SCAN SHIFT PASS``, ``RESET XSIM PASS``.

4. Cause and next step
======================

The hold misses lie at the write data of the SRAM whose clock the sram
step delays most (``u_cbuf1``: lead 101.0 -> 54.5 ps, two delay buffers).
The ECO repairs hold to 3 ps before it routes its new nets, timing them
without wires, and the routed result lands up to 4.7 ps below that
target; run 017, with the same SRAM delays, ended at +0.5 ps. What the
flow lacks is a hold repair after the ECO's routing. The swap stage
(``flow/eco_swap.tcl``) runs there on the ECO's own extraction and changes
only cells of the same footprint; taking a cell on a failing hold path to
its slower threshold-voltage twin, where setup allows, would repair hold
without routing. It has not been written or tried.

5. What failed or went unchecked
================================

* Hold at FF misses by 1.66 ps (section 3); the block at this commit is
  not signed off. Run 016 remains the signed-off database.
* The clock step delays the reset synchronizers as early port registers,
  which the reset step then has to repair.
* The router left 167 markers in the ECO's session that sign-off's routing
  check does not find, as in run 017.
* The invocation from an empty folder at this commit was stopped and has
  no result.
