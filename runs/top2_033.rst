.. ----------------------------------------------------------------------------
.. top2_033.rst  two-instance top on release 1.1's views
.. ----------------------------------------------------------------------------

=====================================================================
Two instances of release 1.1
=====================================================================

1. Run
======

``make top2 TOP2_VIEWS=FOLDER TOP2_WORK=FOLDER2`` with run 033's
hand-off views (``build/views-small`` of that build, after ``make
NSP_VARIANT=small views-check``, whose block figures the timing step
reads), then ``make top2-bad`` with the same folders. The fixture is that
of ``runs/top2_020.rst`` unchanged: it takes the block's size and pin
positions from the LEF. A first try before the view check stopped with
``no block figures .../check/block_SS.txt``, as it should; a trial on run
027's views (same outline and pins) before it had routed and timed
cleanly too.

2. Results
==========

::

    top2: u_nsp_lower MX at (4.320, 4.320) to (231.012, 156.600)
    top2: u_nsp_upper R0 at (4.320, 178.224) to (231.012, 330.504)
    top2: die 235.332 x 334.824 um, channel 21.624 um from y 156.600 to 178.224
    top2: block M9 supply pins on a top grid strap of their net: 44, off the grid: 0
    top2: routed violations: 0

Worst slack of either instance by interface (ps):

=========================  =======  =======  =======  =======
interface                  SS       SS       FF       FF
                           setup    hold     setup    hold
=========================  =======  =======  =======  =======
``s_axis_`` inputs         144.0    30.0     301.0    7.8
``s_axis_tready``          209.7    143.4    330.5    71.5
``m_axis_`` outputs        79.6     68.3     229.9    31.9
``s_axil_`` inputs         403.7    27.8     597.6    8.1
``s_axil_`` outputs        599.5    83.9     709.3    39.8
``scan_in[0:14]``          79.7     24.9     260.1    11.3
``scan_out[0:14]``         161.5    87.8     270.8    45.7
``scan_in[15]``            726.2    24.9     806.1    9.8
``scan_out[15]``           666.8    198.8    747.9    137.2
=========================  =======  =======  =======  =======

``reg_clk`` less ``clk`` at the lower instance, late arrivals: pins
-50.5 ps, ports -3.0 ps at SS; pins -24.0 ps, ports -1.8 ps at FF (the
upper instance within 0.05 ps). ``clk`` at the two instances' pins differs
by 0.04 ps. Insertion from the roots' outputs to the registers, ``clk``,
SS: 412.0 to 587.6 ps, mean 511.5 ps.

``make top2-bad``: ``top2_grid_shifted``, ``top2_channel_one_pitch``
(``DRT-0073``) and ``top2_reg_clk_late`` (more than 40 ps apart at the
ports) each fail as they should.

3. Not covered
==============

As for release 1.0: functional mode only, at SS and FF; no scan shift, TT,
DRC, LVS or IR drop of the top. A top with one instance of each release
was not built.
