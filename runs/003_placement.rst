.. ----------------------------------------------------------------------------
.. 003_placement.rst  placement after the first timing fixes
.. ----------------------------------------------------------------------------

======================================
Run 003: placement after timing fixes
======================================

1. Run
======

The RTL of commit ``b4d9f4e`` (four-multiplier lane, sequencer look-ahead, see
run 002) with the flow settings of commit ``a416a55`` went through
``make place`` into its own work folder, with 8 threads. The scan enable had
two clk periods in the flow's constraints. Timing is at the slow corner with
ideal clocks, 5% derates and 28 ps setup uncertainty, after ``repair_design``
and before ``repair_timing``, LVT cells only.

2. Result
=========

The flow's reports give the figures below, against run 002.

================================  ===========  ===========
figure                            run 002      run 003
================================  ===========  ===========
synthesized cells                 80,939       79,914
WNS, clk (slow)                   -319.0 ps    -77.3 ps
TNS (slow)                        -352.8 ns    -22.9 ns
failing setup endpoints           3,904        536
minimum clk period                1,260 ps     1,018 ps
utilization (cells and macros)    56.8%        55.4%
================================  ===========  ===========

The failing endpoints now group as below (worst slack in ps).

===========================================  =====  ======
register group                               count  worst
===========================================  =====  ======
lanes.u_lane.writeback.value                 57     -77.3
lanes.u_lane.accumulator.value               80     -77.3
u_scalar.float_entry.scalar_register         312    -73.7
u_scalar.integer_entry.exponent_register     7      -59.4
lanes.u_lane.scalar_sources                  34     -46.8
u_scalar.stage2_table_square                 3      -37.1
u_scalar.stage1_add_smaller                  10     -28.6
u_gram stored values                         14     -18.4
===========================================  =====  ======

The worst path runs from ``lanes[2].u_lane.stage1_base_accumulator[0]`` (a
cloned select) through the stage-2 compression and the 44-bit adder into
``lanes[2].u_lane.writeback[1].value[30]``.

Hold at the slow corner with ideal clocks showed 1,295 failing endpoints, the
worst -782 ps from ``scan_en`` into the register file's holding registers on
``reg_clk``. The multicycle on the scan enable had moved its hold check onto
the wrong edge for the ``reg_clk`` endpoints.

3. Diagnosis and next fix
=========================

The lane and sequencer changes took 242 ps off the worst path and 93% of the
failing endpoints away. What is left sits in two places: stage 2 of the lane
(compression, post-add and accumulate) and the scalar unit's register file,
whose read, one-cycle operation and write-back take about 1 ns. Both are about
8% of the period, within reach of ``repair_timing`` with SLVT cells, which
this stage does not run. The target for placement, -47 ps, is missed by 30 ps.

The scan enable now has a false hold path in the flow's constraints, since it
never changes within a clocked cycle and sign-off holds it by case analysis.

Not run: clock tree, routing, hold repair, IR drop, the stage, fanout and SLVT
reports on this placement.
