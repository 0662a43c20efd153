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

Three properties of ``write_timing_model`` were suspected. Section 7 gives
what the tool's source and experiments showed, and the views that followed.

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

The installed OpenSTA writes no model with the derates applied and no
separate early and late arcs. Section 7 gets both from it by other means.

5. Check on a bad input
=======================

``make views-selftest`` runs the check on ``tests/cases/views``: a setup
and a hold view of a few ports, in which ``s_axis_tdata[0]`` reads 20 ps
better in setup and ``m_axis_tvalid`` 5 ps better in hold than the
committed block figures, ``reg_clk`` has no ``min_clock_tree_path`` and
``m_axis_tlast`` is missing::

    FAIL view has no min_clock_tree_path on reg_clk
    FAIL view has no port m_axis_tlast
    FAIL m_axis_tvalid hold: block 239.85 ps, view 244.85 ps
    FAIL s_axis_tdata[0] setup: block 381.47 ps, view 401.47 ps
    VIEW FAIL SS: 4 faults
    views-selftest: the bad views fail as they should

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
* The views in a real top: no top-level run has read them, and no timer
  but OpenSTA has read the setup and hold views as one corner's max and
  min libraries.
* Drivers and loads other than the SDC's, for which the views are not
  exact (integration datasheet, section 9).

7. Views with the block's OCV
=============================

The three suspected causes were read in the OpenSTA source of
``write_timing_model`` (``MakeTimingModel``) and tried on run 009's block at
SS. All three hold, and four more causes turned up. The views of commit
``bfd9661`` were written from run 009's saved results
(``VIEWS_SOURCE=build/run009/results/asap7/nsp/base``, with the flow's
``6_final.spef``), and ``make views views-check views-selftest`` took 10
minutes 9 seconds.

The model builder moves the port delays, the port loads, the derating
factors and the clock insertion delays into a spare SDC while it works. A
model written with the SDC's 0.95 and 1.05 and one written with every
derate at 1.0 were the same file, byte for byte. A top cannot add the OCV
back by derating the model's arcs, because a setup arc holds the data delay
less the capture latency, which take opposite derates: for 300 ps of data
and 450 ps of latency the arc would have to shrink. The block's delays are
therefore written as SDF from a session with the SDC as sign-off reads it,
scaled by 0.95 early and 1.05 late (0.90 and 1.10 on the SRAM arcs), and
read back into the model session, which has no derates. The top derates
the instance by 1.0.

For each clock-to-output arc the builder keeps the late arrival only. At SS
the late path to ``m_axis_tvalid`` starts at the core reset synchronizer and
runs through the handshake gating (850 ps), while the early path starts at
the port register (572 ps). Each corner now has a setup view and a hold
view, the second with every clock-to-output table moved by the early
arrival less the late one.

Every path end, a max delay among them, becomes an arc of data delay less
target clock delay plus margin. The reset's path to the first synchronizer
stage thus became a setup arc with the capture latency (388.1 ps at SS)
taken off, written as -353.6 ps where the delay to the synchronizer plus its
setup is 34.6 ps. The arc is now set to the latter, and the top bounds it
with the block's own exception (integration datasheet, section 7), as the
check does.

The further causes were these:

* The views were written without the SDC's drivers, so every pin had an
  ideal slew. The driver gives ``clk`` 108.5 ps into 16.5 fF, which slows
  the first tree buffer from 27.4 to 48.5 ps.
* OpenSTA writes a pin's driver and wire as one interconnect delay
  (``clk`` to ``clkbuf_0_clk/A``, 52.8 ps), while a top computes its driver
  into the pin's lumped capacitance (45.8 ps). The wire inside the block is
  now that difference, from a step that times the SDC's driver into a
  netlist of the pins alone. With the model's own wire delay the views read
  13 ps late on the clock and up to 17 ps better in hold on the scan inputs.
* A long output wire slows with its load (``scan_out[4]``: 161 ps of wire
  with 4 fF). The SDF holds the SDC's loads, and each clock-to-output table
  is taken back by what it adds for 4 fF.
* Three faults of the tool were met on the way. ``read_sdf -cond_use
  min_max`` stops on its own argument check (``expected boolean value but
  got " [operating_condition_analysis_type] == "single" "``), so the reader
  is called directly; without it the conditional arcs of OA21, OA22, MAJ and
  OA222 cells took the unconditional early delay, up to 1.3 ps late. The
  reader merges the conditions of timing checks, scan enable among them, so
  the checks are left out of the SDF and computed by the model. A second
  ``write_sdf`` after ``set_load`` in the same session kept the old wire
  delays (``scan_out[4]`` 130.9 against 153.4 ps), so the SDF is written
  once, with the loads.

The check reads each corner's two views as that corner's max and min
libraries and derates the instance by 1.0, under the block's SDC with its
reset exceptions. A view may read at most 2 ps better and 8 ps worse than
the block, and the clock latency must agree within 2 ps. The table below
gives, for each interface and check, the largest difference of one port
before (section 3) and the largest amounts by which the new views read
better and worse (view less block, ps).

===============  ======  =========  ===========  =========  ===========
interface        check   SS before  SS after     FF before  FF after
===============  ======  =========  ===========  =========  ===========
s_axis\_ in      setup   +23.0      +0.3 / 0.0   +15.1      +0.1 / 0.0
s_axis\_ in      hold    +46.6      +0.5 / 0.0   +22.9      +0.2 / 0.0
s_axis_tready    setup   +8.5       0.0 / 0.0    -1.8       0.0 / 0.0
s_axis_tready    hold    +78.3      +0.3 / 0.0   +72.9      +0.1 / 0.0
m_axis\_ out     setup   +10.3      0.0 / 0.0    -4.2       0.0 / 0.0
m_axis\_ out     hold    +186.9     +0.3 / 0.0   +143.3     +0.1 / 0.0
s_axil\_ in      setup   +41.1      +0.4 / 0.0   +22.7      +0.2 / 0.0
s_axil\_ in      hold    +30.7      +0.4 / 0.0   +17.9      +0.2 / 0.0
s_axil\_ out     setup   -9.3       0.0 / 0.0    -4.1       0.0 / 0.0
s_axil\_ out     hold    +112.3     +0.4 / 0.0   +64.3      +0.2 / 0.0
scan\_ in        setup   +27.2      +0.3 / -5.1  +20.3      +0.1 / -3.8
scan\_ in        hold    +47.6      +1.5 / -0.7  +23.0      +1.1 / 0.0
scan\_ out       setup   +12.0      0.0 / 0.0    -3.8       0.0 / 0.0
scan\_ out       hold    +20.6      +0.4 / 0.0   +14.4      +0.1 / 0.0
resets           setup   +453.6     0.0 / -0.1   +272.4     0.0 / 0.0
clk latency      min     +4.6       +0.3         +7.7       +0.1
clk latency      max     -44.0      0.0          -19.8      0.0
reg_clk latency  min     +20.0      +0.4         +12.5      +0.2
reg_clk latency  max     -26.2      0.0          -15.6      0.0
===============  ======  =========  ===========  =========  ===========

Both corners now end in ``VIEW PASS``. The worst slacks of the block and of
the views agree within 1 ps on every interface, for example::

    interface        check  ports   block ps    view ps   better    worse   over
    m_axis_ output   hold     130      87.01      87.33     +0.3     +0.0      0
    s_axis_ input    setup    130      57.81      58.13     +0.3     +0.0      0
    s_axis_ input    hold     130      11.51      11.77     +0.5     +0.0      0
    scan_ input      hold      16       5.34       6.27     +1.5     -0.7      0
    clk latency      min              296.08     296.40     +0.3               0
    VIEW PASS SS

Two residues are left in the direction of optimism. The scan inputs' hold
reads up to 1.5 ps better at SS and 1.1 ps at FF, because the model
computes the timing checks at its own slews, and these pins have long,
unbuffered wires. Every early clock arrival reads 0.1 to 0.4 ps late, whose
cause was not found. The integration datasheet asks the top for 2 ps of hold
margin at the pins on that account. The worst pessimism is 5.1 ps on scan
input setup at SS.
