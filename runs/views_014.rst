.. ----------------------------------------------------------------------------
.. views_014.rst  hand-off views of run 014 and their comparison
.. ----------------------------------------------------------------------------

================================================
Hand-off views of run 014 against the flat block
================================================

1. Run
======

``make signoff`` at commit ``2a059e4`` wrote the hand-off views of run
014's final block (``6_final.odb`` in ``build/flow``, RTL commit
``b4d9f4e``, run 012's route with the closing ECO) right after the final
stage, with the view scripts as they stand since commit ``bfd9661``. By the
times of their files the views took about 9 minutes, of which each corner's
SDF, driver and model steps took about 3 minutes. The SPEF is the flow's
own ``6_final.spef``, as in runs 009 and 012. The sign-off run at commit
``e739640`` read the same database and did not write the views again.

``make views-check`` was run on its own after that sign-off run and took
about 3 minutes by the times of its files. The check does not take TT, and
the block step at TT was not run again for this run. The ``block_TT.txt``
kept beside the check's output is run 012's: its means (305.74 and
339.17 ps) are those of run 012's sign-off, not run 014's (305.72 and
339.56 ps). The TT row of the integration datasheet's clock table
therefore takes its means from run 014's sign-off and its minimum and
maximum from run 012.

2. Files and reset arcs
=======================

The file check reads the same outline, pins and obstructions as on run
012::

    views: LEF 250.02 x 167.4 at 0 0 with 399 pins (397 ports), GDS 0.0 0.0 250.02 167.4
    obstructions: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 16
    VIEWS PASS

The reset arcs (delay from the pin to the first synchronizer stage plus
its setup time, with the block's OCV) are longer than in run 012. The
closing ECO placed 5 delay buffers on the reset ports' paths to mend the
shift-mode reset hold, which missed by 9.8 ps in run 012's sign-off. From
the fill stage's log::

    [INFO FLW-0987] ECO: shift-mode reset hold -15.7 ps at u_core_reset_sync.sync_stage1$_DFF_P_/D
    [INFO FLW-0987] ECO: shift-mode reset hold 9.5 ps at u_reg_reset_sync.sync_stage1$_DFF_P_/D
    [INFO FLW-0981] ECO: shift-mode reset hold round 3, 0 pins under 10 ps
    [INFO FLW-0979] ECO: 5 delay buffers on the reset ports' shift-mode hold paths

The table below gives the arcs as the model sessions' logs report them.
They stay far inside the bounds of 941 and 1,882 ps that the top applies.

=============  ======  ====================  ====================
port           corner  run 012, rise / fall  run 014, rise / fall
=============  ======  ====================  ====================
``rst_n``      SS      47.2 / 37.4           106.2 / 101.8
``reg_rst_n``  SS      112.6 / 103.9         154.6 / 147.6
``rst_n``      FF      24.2 / 24.7           56.7 / 57.6
``reg_rst_n``  FF      62.8 / 64.6           86.7 / 89.7
=============  ======  ====================  ====================

3. Comparison
=============

The check reads each corner's setup and hold views as that corner's max
and min libraries in a one-instance wrapper, derates the instance by 1.0
and times it under the block's own SDC with its reset exceptions. A view
may read at most 2 ps better and 8 ps worse than the flat block, and the
clock latency must agree within 2 ps. Both corners pass::

    interface        check  ports   block ps    view ps   better    worse   over
    s_axis_ input    hold     130      15.90      16.24     +0.5     +0.0      0
    scan_ input      setup     16      17.15      17.47     +0.4     +0.0      0
    scan_ input      hold      16       5.61       5.95     +0.4     +0.0      0
    reg_clk latency  min              417.18     417.55     +0.4               0
    VIEW PASS SS
    s_axis_ input    hold     130       6.51       6.67     +0.2     +0.0      0
    scan_ input      setup     16     202.96     203.09     +0.2     -0.1      0
    VIEW PASS FF

The table below gives the worst slack of the flat block on each interface
in run 012 and run 014, and the largest amounts by which run 014's views
read better and worse than the block (ps).

===============  ======  ========  ========  ===========  ========  ========  ===========
interface        check   SS 012    SS 014    SS view      FF 012    FF 014    FF view
===============  ======  ========  ========  ===========  ========  ========  ===========
s_axis\_ in      setup   88.7      89.0      +0.3 / 0.0   270.8     269.9     +0.1 / 0.0
s_axis\_ in      hold    7.3       15.9      +0.5 / 0.0   1.1       6.5       +0.2 / 0.0
s_axis_tready    setup   220.2     220.0     0.0 / 0.0    337.0     337.8     0.0 / 0.0
s_axis_tready    hold    192.2     192.4     +0.3 / 0.0   94.8      96.1      +0.1 / 0.0
m_axis\_ out     setup   130.6     130.3     0.0 / 0.0    257.4     258.2     0.0 / 0.0
m_axis\_ out     hold    89.3      89.8      +0.3 / 0.0   40.3      41.8      +0.1 / 0.0
s_axil\_ in      setup   414.0     413.7     +0.4 / 0.0   609.4     609.3     +0.2 / 0.0
s_axil\_ in      hold    44.8      45.0      +0.4 / 0.0   16.0      16.1      +0.2 / 0.0
s_axil\_ out     setup   577.3     577.5     0.0 / 0.0    697.7     697.5     0.0 / 0.0
s_axil\_ out     hold    84.1      84.1      +0.4 / 0.0   40.0      40.0      +0.2 / 0.0
scan\_ in        setup   101.8     17.2      +0.4 / 0.0   252.7     203.0     +0.2 / -0.1
scan\_ in        hold    6.3       5.6       +0.4 / 0.0   5.2       8.2       +0.2 / 0.0
scan\_ out       setup   170.5     170.4     0.0 / 0.0    248.0     248.9     0.0 / 0.0
scan\_ out       hold    93.1      93.3      +0.4 / 0.0   43.0      44.3      +0.1 / 0.0
resets           setup   426.8     367.7     0.0 / 0.0    648.9     615.0     0.0 / 0.0
clk latency      min     299.3     299.5     +0.3         170.5     170.5     +0.1
clk latency      max     583.0     513.0     0.0          375.7     307.9     0.0
reg_clk latency  min     416.8     417.2     +0.4         251.9     252.2     +0.2
reg_clk latency  max     489.5     490.0     0.0          294.3     294.6     0.0
===============  ======  ========  ========  ===========  ========  ========  ===========

The latest ``clk`` arrival fell by 70.0 ps at SS and 67.8 ps at FF. The
closing ECO put 3 of the 7 loads of the detoured leaf net below the write
gate of ``u_hbuf1`` behind a repeater, and sign-off's port registers now
lie at most 42.2 ps from the ``clk`` mean at SS (130.4 ps in run 012). The
resets lose 59.1 ps of setup at SS, about what the ``rst_n`` arc gained.

The scan inputs lost most of their setup margin at SS, from 101.8 to
17.2 ps (``scan_in[8]``, with ``scan_in[9]`` at 23.0 ps), while the same two
inputs now keep 230.3 and 215.8 ps of hold. Sign-off's worst setup paths at
TT and FF run from ``scan_in[8]`` to ``u_hbuf1.ram_write_data[61]``, a port
register on the repeated leaf net, whose clock arrived 130.4 ps after the
``clk`` mean at SS in run 012 and 42.2 ps after it in run 014. An earlier
capture clock fits both shifts, but the path was not traced in this record.

The thinnest port margins are now hold on the scan inputs at SS, 5.6 ps
(``scan_in[6]`` through its new port buffer), and hold on the ``s_axis_``
inputs at FF, 6.5 ps. The own clock report of run 014 puts the output port
registers within 39.1 ps of each other (39.2 ps in run 012).

The residues are smaller than run 012's. A view reads at most 0.5 ps
better than the block (``s_axis_`` input hold at SS), every early clock
arrival reads 0.1 to 0.4 ps late, and the worst pessimism is 0.1 ps on
scan input setup at FF (3.7 ps in run 012). Why the pessimism on the scan
inputs fell was not traced.

4. What failed or went unchecked
================================

Nothing failed in the view check. The following went unchecked:

* The block step at TT, whose figures in the check's folder are run 012's.
* ``make views-selftest`` was not run again for this record. Its log in the
  check's folder is older than run 014's views. CI runs it.
* ``scan_en`` and ``test_mode``, held by case analysis in the functional
  SDC, and the constant ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``.
* The shift mode and the TT corner, for which no view is written.
* The abstract and the GDS beyond outline, origin, pins, supply pins and
  obstructions, the netlists against each other and the SPEF beyond its
  source.
* The views in a real top, and drivers and loads other than the SDC's.

The check compares the views with the block and does not judge the
block. Run 014 is signed off by the ``signoff`` command, and the own clock
report's misses are listed in the integration datasheet, section 13. Among the
figures above, the ``reg_clk`` mean lies 36.3 ps after the ``clk`` mean at
SS (block figures, 453.0 against 416.7 ps), beyond the 30 ps of the clock
plan (35.8 ps in run 012).
