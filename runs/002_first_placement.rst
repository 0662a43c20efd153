.. ----------------------------------------------------------------------------
.. 002_first_placement.rst  first placement of the full netlist
.. ----------------------------------------------------------------------------

==============================
Run 002: first full placement
==============================

1. Run
======

The netlist of run 001 (RTL at ``c9dc5de``) went through ``make place``:
floorplan with the macros placed by query, power grid, scan swap, timing-driven
global placement with scan stitching and register cloning, detailed placement.
Timing is at the slow corner with ideal clocks, 5% derates and 28 ps setup
uncertainty, after ``repair_design`` and before any ``repair_timing``. Only
LVT cells were mapped.

2. Result
=========

The flow's detailed-placement report gives the figures below.

=================================  =============
figure                             value
=================================  =============
WNS, clk (slow)                    -319.0 ps
TNS, all clocks (slow)             -352.8 ns
failing setup endpoints            3,904
hold, failing endpoints (ideal)    1,090
instances                          93,894
utilization (cells and macros)     56.8%
core                               247.86 x 165.24 um
=================================  =============

The worst path runs from ``lanes[0].u_lane.operand_a_source[1]`` into
``lanes[0].u_lane.stage1_products[107]``:

.. code-block:: text

   143.70 ^ lanes[0].u_lane.operand_a_source[1]$_DFF_P__clone1/QN (SDFHx1_ASAP7_75t_L)
   643.60 v _115369_/Y (AO21x1_ASAP7_75t_L)
   838.09 ^ place20735/Y (BUFx2_ASAP7_75t_L)
  1203.67 ^ lanes[0].u_lane.stage1_products[107]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
  -319.00   slack (VIOLATED)

Failing endpoints grouped by register (worst slack in ps):

==========================================  =====  =======
register group                              count  worst
==========================================  =====  =======
lanes.u_lane.stage1_products                597    -319
u_sequencer.op_word_element                 20     -265
u_sequencer.op_word_source, element_source  109    -249
lanes.u_lane.scalar_sources                 262    -231
lanes.u_lane.writeback.value                195    -230
u_scalar.float_entry.scalar_register        312    -230
lanes.u_lane.operand_combined               45     -224
lanes.u_lane.accumulator.value              137    -212
u_sequencer memory addresses                30     -206
u_scalar.stage1_add_smaller                 18     -201
u_sequencer.pipe_*                          172    -192
==========================================  =====  =======

3. Diagnosis
============

Three causes account for most of the misses.

* In the lane, the operand-A source select was a binary register decoded in
  stage 1, and the three-multiplier product put a 17-bit pre-add ahead of the
  Booth encoders. Mux, pre-add and Booth selection took 840 ps before the
  compression tree started.
* In the sequencer, the next row, end-of-pass flags and table reads were
  computed from the cycle counter in one cycle, and the scalar operand selects
  left it binary and were decoded in the top.
* Many sequencer and lane endpoints failed only at scan-enable pins, driven
  from the ``scan_en`` port with the full 470 ps input delay in the flow's
  constraints, where the scan enable is left free for hold repair.

4. Fix
======

Commit ``b4d9f4e`` changes the RTL without moving any cycle: four 16-bit
multipliers with one-hot operand selects registered in the operand cycle,
the accumulator base joined at the last compression level, table look-ahead
and registered row flags in the sequencer, one-hot scalar selects. Quick
timings of the units alone moved stage 1 of the lane from -481 to +2 ps and
the sequencer's row logic from -618 to -48 ps. The flow's constraints give the
scan enable two clk periods, since it changes only between shift and
capture. The scalar unit's register-file read and write paths (about -230 ps)
are not yet changed. Run 003 places the changed RTL.
