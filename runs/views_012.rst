.. ----------------------------------------------------------------------------
.. views_012.rst  hand-off views of run 012 and their comparison
.. ----------------------------------------------------------------------------

================================================
Hand-off views of run 012 against the flat block
================================================

1. Run
======

``make signoff`` wrote the hand-off views of run 012's routed block
(``6_final.odb`` in ``build/flow``, RTL commit ``b4d9f4e``, flow commit
``2d0dfe4``) right after the final stage, with the view scripts as they
stand since commit ``bfd9661``. The target took about 10 minutes, of which
each corner's SDF, driver and model steps took 3 to 4 minutes. The SPEF is
the flow's own ``6_final.spef``, as in run 009.

``make views-check`` was run on its own at commit ``14a036e``, beside the
sign-off run, and took 2 minutes 39 seconds. The block figures at TT, which
the check does not take, were written by the check script's block step
alone (``STEP=block CORNER=TT``) in 1 minute 16 seconds. They feed the TT
row of the integration datasheet's clock table and are compared with no
view.

2. Files and reset arcs
=======================

The file check reads the same outline, pins and obstructions as on run
009::

    views: LEF 250.02 x 167.4 at 0 0 with 399 pins (397 ports), GDS 0.0 0.0 250.02 167.4
    obstructions: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 16
    VIEWS PASS

The reset arcs (delay from the pin to the first synchronizer stage plus
its setup time, with the block's OCV) are longer than in run 009, as the
model sessions' logs give them below. They stay far inside the bounds of
941 and 1,882 ps that the top applies, and the path was not traced
further.

=============  ======  ====================  ====================
port           corner  run 009, rise / fall  run 012, rise / fall
=============  ======  ====================  ====================
``rst_n``      SS      34.6 / 25.8           47.2 / 37.4
``reg_rst_n``  SS      75.0 / 67.8           112.6 / 103.9
``rst_n``      FF      17.0 / 16.6           24.2 / 24.7
``reg_rst_n``  FF      43.6 / 46.4           62.8 / 64.6
=============  ======  ====================  ====================

3. Comparison
=============

The check reads each corner's setup and hold views as that corner's max
and min libraries in a one-instance wrapper, derates the instance by 1.0
and times it under the block's own SDC with its reset exceptions. A view
may read at most 2 ps better and 8 ps worse than the flat block, and the
clock latency must agree within 2 ps. Both corners pass::

    interface        check  ports   block ps    view ps   better    worse   over
    s_axis_ input    hold     130       7.29       7.75     +0.5     +0.0      0
    scan_ input      setup     16     101.79     102.11     +0.4     -3.3      0
    scan_ input      hold      16       6.28       5.82     +0.4     -0.5      0
    clk latency      min              299.34     299.66     +0.3               0
    VIEW PASS SS
    scan_ input      setup     16     252.74     252.87     +0.2     -3.7      0
    scan_ input      hold      16       5.19       5.35     +1.1     +0.0      0
    VIEW PASS FF

The table below gives the worst slack of the flat block on each interface
in run 009 and run 012, and the largest amounts by which run 012's views
read better and worse than the block (ps).

===============  ======  ========  ========  ===========  ========  ========  ===========
interface        check   SS 009    SS 012    SS view      FF 009    FF 012    FF view
===============  ======  ========  ========  ===========  ========  ========  ===========
s_axis\_ in      setup   57.8      88.7      +0.3 / 0.0   256.3     270.8     +0.1 / 0.0
s_axis\_ in      hold    11.5      7.3       +0.5 / 0.0   4.4       1.1       +0.2 / 0.0
s_axis_tready    setup   133.2     220.2     0.0 / 0.0    277.0     337.0     0.0 / 0.0
s_axis_tready    hold    241.5     192.2     +0.3 / 0.0   122.4     94.8      +0.1 / 0.0
m_axis\_ out     setup   -8.3      130.6     0.0 / 0.0    138.2     257.4     0.0 / 0.0
m_axis\_ out     hold    87.0      89.3      +0.3 / 0.0   37.0      40.3      +0.1 / 0.0
s_axil\_ in      setup   410.1     414.0     +0.4 / 0.0   601.0     609.4     +0.2 / 0.0
s_axil\_ in      hold    36.2      44.8      +0.4 / 0.0   10.1      16.0      +0.2 / 0.0
s_axil\_ out     setup   582.5     577.3     0.0 / 0.0    693.9     697.7     0.0 / 0.0
s_axil\_ out     hold    83.5      84.1      +0.4 / 0.0   39.8      40.0      +0.2 / 0.0
scan\_ in        setup   86.5      101.8     +0.4 / -3.3  204.3     252.7     +0.2 / -3.7
scan\_ in        hold    5.3       6.3       +0.4 / -0.5  10.7      5.2       +1.1 / 0.0
scan\_ out       setup   61.1      170.5     0.0 / 0.0    195.8     248.0     0.0 / 0.0
scan\_ out       hold    67.6      93.1      +0.4 / 0.0   25.4      43.0      +0.1 / 0.0
resets           setup   452.2     426.8     0.0 / 0.0    654.3     648.9     0.0 / 0.0
clk latency      min     296.1     299.3     +0.3         180.7     170.5     +0.1
clk latency      max     586.3     583.0     0.0          367.7     375.7     0.0
reg_clk latency  min     423.5     416.8     +0.4         258.6     251.9     +0.2
reg_clk latency  max     495.2     489.5     0.0          300.7     294.3     0.0
===============  ======  ========  ========  ===========  ========  ========  ===========

``m_axis_tvalid`` no longer misses setup at SS (-8.3 ps in run 009), and
the ``m_axis_`` outputs keep 130.6 ps. The path was not traced in this
record. The own clock report of run 012 puts the output port registers
within 39.2 ps of each other (77.5 ps in run 011). The thinnest port margin
is now hold on the ``s_axis_`` inputs at FF, 1.1 ps.

The residues are of the same kind as run 009's. The scan inputs' hold reads up to
1.1 ps better at FF, because the model computes the timing checks at its
own slews on these long, unbuffered wires, and every early clock arrival
reads 0.1 to 0.4 ps late. The worst pessimism is 3.7 ps on scan input
setup at FF.

4. What failed or went unchecked
================================

Nothing failed in the view check. The following went unchecked:

* ``make views-selftest`` was not run again for this record. CI runs it.
* ``scan_en`` and ``test_mode``, held by case analysis in the functional
  SDC, and the constant ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``.
* The shift mode and the TT corner, for which no view is written.
* The abstract and the GDS beyond outline, origin, pins, supply pins and
  obstructions, the netlists against each other and the SPEF beyond its
  source.
* The views in a real top, and drivers and loads other than the SDC's.

The check compares the views with the block and does not judge the
block. The block's own misses are those of run 012's sign-off (integration
datasheet, section 13). Among the figures above, the ``reg_clk`` mean lies
35.8 ps after the ``clk`` mean at SS (block figures, 452.5 against
416.7 ps), beyond the 30 ps of the clock plan, while run 011 had 14.4 ps.
