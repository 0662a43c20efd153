.. ----------------------------------------------------------------------------
.. views_009.rst  hand-off views of run 009 and their comparison
.. ----------------------------------------------------------------------------

================================================
Hand-off views of run 009 against the flat block
================================================

1. Run
======

``make views`` wrote the hand-off views of run 009's routed block
(``6_final.odb``, RTL commit ``b4d9f4e``, flow commit ``5d6f5ee``) with the
view scripts of commit ``d0cfe9e``, and ``make views-check`` compared them
with the flat block. The flow was not rebuilt (``make -o`` on
``6_final.odb`` and ``5_route.odb``). Each view is written in an openroad
session of its own on two threads, and the whole target took 5 minutes 12
seconds. The check took 2 minutes 43 seconds.

The SPEF is the flow's own ``6_final.spef``, which the final stage extracts
with the platform's rules after writing ``6_final.odb``. It equals
sign-off's ``SS``, ``TT`` and ``FF`` extractions of the same block except for
the date line, because the rule file has one corner and sign-off extracts
each corner alike. The same SPEF therefore serves both timing views.

2. What the stock abstract gave
===============================

``write_abstract_lef -bloat_occupied_layers`` obstructed every layer over
the whole block: M1 to M9 and the four threshold-voltage implant layers.
The M9 obstruction covered the 24 M9 supply pins, so a top could not have
joined them. ``scripts/write_views.tcl`` now rewrites the obstruction as M1
to M7 over the block (0, 0 to 250.02, 167.40 um) and the block's 16 M8
straps as drawn, and leaves M9 to the pins. The file check reads::

    views: LEF 250.02 x 167.4 at 0 0 with 399 pins (397 ports), GDS 0.0 0.0 250.02 167.4
    obstructions: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 16
    VIEWS PASS

Every signal pin stands on the side and layer of the floorplan (stream in
west on M4, stream out east on M4, AXI4-Lite north on M5, the rest south on
M5).

The earlier views wrote the SDC of each mode from a session without port
drivers. The mean-arrival helper then chose another reference register for
``clk`` (``u_scalar.stage3_table_carry_save[20]``) than sign-off's SS run
(``u_hbuf1.read_data[223]``). The SDC of each mode is now written from a
session with the constraints exactly as sign-off reads them, and names
sign-off's SS reference registers. The timing views are still written
without drivers, because ``write_timing_model`` counts a port's driver into
every arc (55 ps on ``clk`` at SS).

3. Comparison
=============

Each Liberty view was read alone, with only the driver cell of the
constraints beside it, as the model of one instance in a wrapper. The
wrapper was timed with the block's own ``nsp_func.sdc``, in which each
budget was moved from the reference register inside the block to the clock
port by that register's arrival at the corner (SS: ``clk`` 452.10 ps late,
394.48 ps early). The block was timed flat with its SPEF, the same SDC and
one corner's libraries. The tolerance is 8 ps, the hold uncertainty, so
that a view that passes cannot move a port path at the top by more than the
margin that the constraints already keep.

The table below gives, for each interface and check, the worst slack of
the block and of the view and the largest difference of one port (view
less block; positive means the view is optimistic). Latency is the clock
pin to the earliest (min) and latest (max) register clock pin, with the
constraints' port driver.

================  ======  =====  ========  ========  =========  ========  ========  =========
interface         check   ports  SS block  SS view   SS diff    FF block  FF view   FF diff
================  ======  =====  ========  ========  =========  ========  ========  =========
s_axis\_ in       setup   130    57.8      80.9      +23.0      256.3     271.4     +15.1
s_axis\_ in       hold    130    11.5      41.4      +46.6      4.4       16.9      +22.9
s_axis_tready     setup   1      133.2     141.7     +8.5       277.0     275.2     -1.8
s_axis_tready     hold    1      241.5     319.8     +78.3      122.4     195.3     +72.9
m_axis\_ out      setup   130    -8.3      2.0       +10.3      138.2     136.9     -4.2
m_axis\_ out      hold    130    87.0      102.5     +186.9     37.0      48.9      +143.3
s_axil\_ in       setup   57     410.1     451.2     +41.1      601.0     623.6     +22.7
s_axil\_ in       hold    57     36.2      62.0      +30.7      10.1      26.0      +17.9
s_axil\_ out      setup   39     582.5     575.0     -9.3       693.9     691.3     -4.1
s_axil\_ out      hold    39     83.5      106.3     +112.3     39.8      51.6      +64.3
scan\_ in         setup   16     86.5      112.3     +27.2      204.3     224.6     +20.3
scan\_ in         hold    16     5.3       40.0      +47.6      10.7      25.7      +23.0
scan\_ out        setup   16     61.1      71.2      +12.0      195.8     195.0     -3.8
scan\_ out        hold    16     67.6      83.5      +20.6      25.4      37.0      +14.4
resets            setup   2      452.2     843.3     +453.6     654.3     896.5     +272.4
clk latency       min            296.1     300.7     +4.6       180.7     188.4     +7.7
clk latency       max            586.3     542.3     -44.0      367.7     347.9     -19.8
reg_clk latency   min            423.5     443.5     +20.0      258.6     271.1     +12.5
reg_clk latency   max            495.2     469.0     -26.2      300.7     285.1     -15.6
================  ======  =====  ========  ========  =========  ========  ========  =========

Both corners end in ``VIEW FAIL`` (24 faults each, 628 port figures at SS
and 586 at FF over 8 ps), and ``make views-check`` fails. The views cannot
be taken as sign-off quality timing of the block.

4. Cause
========

Three properties of ``write_timing_model`` account for the table.

* It sets the constraints' derates aside while it builds the model, so the
  view carries no OCV. The 5% on both sides of the internal data and clock
  paths is what the input setup and hold differences are (about 0.05 of
  the capturing clock latency plus the internal data path, 23 to 47 ps at
  SS). The same holds for the clock latencies: the view's max is 44 ps
  short of the block's late arrival at SS, about 5% of it with the driver's
  slew effect on top.
* An output arc carries one delay, the late one. Output setup therefore
  agrees within about 10 ps once the top derates the arc, but output hold
  is judged on the late clock-to-output, up to 187 ps optimistic at SS.
* The reset ports have a ``set_max_delay -ignore_clock_latency`` path and
  no setup check in the block. The model turns it into a setup arc against
  the clock with the clock latency in, which reads 391 to 454 ps better.

A view that would pass needs a model written with the derates applied and
with separate early and late arcs, which the installed OpenSTA does not
write. Until then the top must judge the ports by the budgets of the block's
SDC, as the integration notes say, and use the views for the port list,
capacitances and the order of magnitude of each arc only.

5. Check on a bad input
=======================

``make views-selftest`` runs the check on ``tests/cases/views``: a view of a
few ports whose ``s_axis_tdata[0]`` setup is 60 ps short of what the
committed block figures imply, whose ``reg_clk`` has no
``min_clock_tree_path`` and which lacks ``m_axis_tlast``::

    FAIL view has no min_clock_tree_path on reg_clk
    FAIL view has no port m_axis_tlast
    FAIL s_axis_tdata[0] setup: block 381.47 ps, view 321.47 ps
    VIEW FAIL SS: 3 faults
    views-selftest: the bad view fails as it should

6. Not compared
===============

* ``scan_en`` and ``test_mode``, which the functional SDC holds by case
  analysis, and ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, which are
  constant and have no path in either.
* The shift mode, and the TT corner, for which no view is written.
* The abstract and the GDS beyond outline, origin, pins, supply pins and
  obstructions; the netlists against each other; the SPEF beyond its
  source. The netlist and the GDS are those that sign-off passed in
  equivalence, layout against netlist and DRC.
* The views in a real top: no top-level run has read them.
