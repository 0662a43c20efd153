.. ----------------------------------------------------------------------------
.. 031_small_signoff.rst  derivative outline, make signoff from an empty folder
.. ----------------------------------------------------------------------------

==========================================================================
Run 031: derivative outline, make signoff from an empty folder
==========================================================================

1. Run
======

``make NSP_VARIANT=small signoff`` at commit ``be865c4`` (the floorplan of
run 030, ``fcb66e5``, and README changes only after it), in a fresh clone
beside the locked files, with ``build/`` a link to an empty folder, from
04:42 UTC. Every stage ran in this one invocation at the flow's thread
counts (8, and 14 for detailed routing and the fill stage).

Stage times from the flow's logs: synthesis 3 min 0 s, floorplan 1 min,
global placement 10 min 59 s, placement repair 6 min 24 s, detailed
placement 2 min 16 s, clock tree 27 min 50 s, global route 14 min 21 s,
detailed routing 21 min 12 s (violations 37,671, 6,908, 6,123, 160, 14, 3,
3, 0), fill stage with the closing ECO 15 min 4 s, final report 5 min
30 s. The build reproduced run 030 up to global route (placement and tree
databases of the same size, a global-route log that differs only in its
file paths), and its detailed route and
closing ECO gave the same databases as run 032, which routed run 030's
global route at 6 threads: ``5_2_route.odb`` and ``5_route.odb`` have
equal checksums in both folders.

The closing ECO: 4 SRAM clock delay buffers, 5 clock delay buffers for
early port registers, 1 slew buffer, 7 hold buffers, 9 delay buffers on
the reset ports' shift-mode hold paths, routed hold round 0 at +3.35 ps,
243 cells to SLVT (1.6%).

2. Own scripts
==============

Run on the final database by the same ``make``: ``RESET XSIM PASS``,
``CLOCK ROUTE PASS`` (its global route), ``FANOUT PASS``, ``VT PASS:
SLVT is 1.6% of cells``, ``STAGE PASS``, ``FLOORPLAN PASS``. The own clock
report failed::

    group                                pins   min ps  mean ps   max ps  skew ps
    clk registers                       11810    339.5    405.6    446.0    106.5
    reg_clk registers                     159    402.0    413.2    423.4     21.4
    SRAM lead on clk mean                   7     39.3     63.0     74.6     35.2
    reg_clk mean less clk mean               7.6 ps
    CLOCK FAIL: SRAM lead 39.3 ps outside 40 to 80 ps

The SRAM is ``u_hbuf0``. Its clock buffer hangs on a delay net of the tree
stage's clock balance, and the closing ECO's SRAM step only delayed SRAMs
that lead by more than 75 ps; it read 39.3 ps and left it.

3. Sign-off
===========

The hand-off views were written. The run was stopped by hand during
``signoff run`` and the scan shift simulation, before they ended, once
run 032 had shown the sign-off verdict on the same routed database; no
``--record`` was written. Run 032 is the sign-off reading of this layout.

4. State
========

Two misses: the own clock report (SRAM lead of ``u_hbuf0``) and, from
run 032, the clock slew at one flip-flop. Commits ``db69be0`` and
``b55d746`` add the closing ECO's answers to both (run 034).
