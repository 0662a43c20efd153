.. ----------------------------------------------------------------------------
.. integration.rst  integration datasheet of the nsp block
.. ----------------------------------------------------------------------------

=====================================
Seamount-NSP integration datasheet
=====================================

1. Design
=========

``nsp`` is the null-space projection precoder of the radio unit, closed as
one flat ASAP7 block at 1.0625 GHz with seven ``fakeram7_64x256`` SRAMs. This
datasheet gives what the chip top needs to place, supply, clock, reset, test
and time it. Every figure is from run 020 (RTL commit ``b4d9f4e``, ``make
signoff`` at commit ``ec6b713`` from an empty build folder) and from the
hand-off views that the same ``make signoff`` wrote of it, unless it is
named as another run's. Figures marked *measured* were taken from those
views and their reports, and from the view comparison of ``make
views-check`` on them (record "Run 020", section 4). The others were read
from the report of run 020's sign-off and from the project's own checks on
the same final database. Figures that were not read again on run 020 keep
the run that they come from. Release 1.0.1 (run 021, ``make signoff`` at
commit ``226571c``) has the same layout up to the detailed route, and its
closing ECO lands within a fraction of a picosecond of run 020's. Section
13 gives its sign-off figures, and the rest of this datasheet holds for it.

Run 020 is signed off by the ``signoff`` command, which ended ``SIGNOFF
PASS nsp: 28 passed`` on its final database, and every own check of the
project passes on it (section 13).

Section 15 gives release 1.1, the same block in a smaller outline for the
front end that carries two instances (run 033, signed off), where its
outline, pins, power, clocks and two-instance placement differ from
release 1.0.1's.

The views are listed below. They are built under ``build/views`` and are
not kept in the repository.

=====================  =======================================================
view                   contents
=====================  =======================================================
``nsp.gds``            layout with metal fill, the flow's final GDS
``nsp.lef``            abstract: outline, pins, obstructions
``nsp_SS_setup.lib``   timing view at SS (0.63 V, 100 C) for setup (section 9)
``nsp_SS_hold.lib``    timing view at SS for hold
``nsp_FF_setup.lib``   timing view at FF for setup
``nsp_FF_hold.lib``    timing view at FF for hold
``nsp.v``              netlist without fill, tap and decap cells
``nsp_physical.v``     netlist with every cell and the supply connections
``nsp.spef``           extraction of the routed block (one rule corner)
``nsp_func.sdc``       functional constraints as sign-off reads them at SS
``nsp_shift.sdc``      scan shift constraints as sign-off reads them at SS
``reports/``           SLVT share, stage rule and fanout reports
=====================  =======================================================

2. Outline and origin
=====================

The die is 250.02 um west to east by 167.40 um south to north (41,853.3
um2), with its origin at the south-west corner. The LEF ``SIZE`` and the
GDS top cell ``nsp`` have the same outline, from (0, 0) to (250.02, 167.40)
um (*measured* on run 020's views by the view check, the same as in runs
009 to 016). The core is inset by 1.08 um on every side.

3. Pins
=======

Each interface sits on one edge, in bit order, with pins 0.24 um deep on
the die edge at a 0.048 um track pitch. The table below gives the pins by
interface (*measured* on run 014's LEF, the same as in runs 009 and 012).

================================================  =====  ======  =====  =======================
interface                                         pins   edge    layer  span along the edge, um
================================================  =====  ======  =====  =======================
``s_axis_`` stream in, with ``s_axis_tready``     131    west    M4     y 52.13 to 115.27
``m_axis_`` stream out                            130    east    M4     y 52.13 to 115.27
``s_axil_`` AXI4-Lite                             98     north   M5     x 38.64 to 104.04
``clk``                                           1      south   M5     x 124.99 to 125.02
scan inputs, test, resets, ``reg_clk``            21     south   M5     x 39.50 to 86.62
``scan_out``                                      16     south   M5     x 163.78 to 210.17
``VDD``, ``VSS``                                  24     top     M9     straps, section 5
================================================  =====  ======  =====  =======================

4. Blockages and keep-out
=========================

The abstract obstructs M1 to M7 over the whole outline, because the block
routes its signals on M2 to M7 everywhere. On M8 it obstructs only the
block's own 16 supply straps (1.6 um wide, 21.6 um pitch, running west to
east), and M9 holds only the supply pins. The top must therefore place no
cell and route no wire on M1 to M7 over the block. It may route on M8
between the block's straps and must land its supply on the M9 pins.

The block has no halo of its own: its SRAMs stand flush with the core edge
and its pins on the die edge. Top cells that drive or receive the pins
should be placed within the distance that the port budgets allow
(section 8).

5. Power
========

``VDD`` and ``VSS`` are 12 M9 straps each, 1.6 um wide, from y = 1.071 to
166.329 um. The table below gives their positions from the block origin,
for k = 0 to 11 (*measured* on run 014's LEF, the same as in runs 009 and
012).

=======  ========================  =========
net      left edge x, um           width, um
=======  ========================  =========
``VSS``  5.28 + 21.6 k             1.6
``VDD``  8.48 + 21.6 k             1.6
=======  ========================  =========

The block's grid runs from M1 and M2 rails through M5 and M6 straps and
sparse M7 landings to an M8 and M9 mesh at 21.6 um pitch. The top's grid
must join it on the M9 straps, with top M9 straps on the same x positions
and nets, because ASAP7 has no layer above M9.

The block's static drop in run 020's sign-off, with the workload currents
and 3 mW in each SRAM, is 6.00 mV on ``VDD`` (0.86% of 0.70 V, worst at
``u_hbuf0``) and 5.47 mV on ``VSS`` (0.78%, worst at ``u_pbuf``), with the
supply applied at the M9 straps. The drops of the block and of the top
add, so the block takes 43% of the 2% budget on ``VDD`` and 39% on
``VSS``, and the top's grid up to the M9 pins may drop at most 1.14% on
``VDD`` and 1.22% on ``VSS``. The SRAM currents in this analysis are
assumed, so both drops are estimates (section 12).

Power at TT on the workload bench run (``+test=workload``, 196.6 us) is
74.57 mW in run 020's sign-off: 42.01 mW in the SRAMs, 7.69 mW in the
clock network and 1.05 mW of leakage. The SRAM share rests on the SRAM's
typical-only model, so it and the total are estimates (section 12).

6. Clocks
=========

``reg_clk`` must be ``clk`` divided by two, with every rising edge of
``reg_clk`` on a rising edge of ``clk``. The two are timed as synchronous.
Their ports may arrive at most 40 ps apart in either direction (``clk``
before ``reg_clk`` or after it), counted at the input of the driver that
the constraints assume on each port (section 8), because the block's trees
are balanced from there (section 11.2). The constraints add
these 40 ps to the uncertainty of every path between the clocks (68 ps
setup, 48 ps hold).

The table below gives the insertion delay from each clock port to the
register clock pins, with the ``BUFx2_ASAP7_75t_L`` driver that the
constraints assume on the port. Mean is the mean register arrival that the
port budgets refer to, and the minimum includes the SRAM clock pins, which
the tree clocks early (*measured* on run 020 by the view check's block
step at SS, TT and FF, with the OCV derates of the constraints; the means
equal sign-off's).

===========  ======  =============  ========  =============
clock        corner  min, ps        mean, ps  max, ps
===========  ======  =============  ========  =============
``clk``      SS      341.1          433.8     504.5
``clk``      TT      249.1          317.6     368.5
``clk``      FF      196.8          252.1     292.2
``reg_clk``  SS      398.7          433.8     470.3
``reg_clk``  TT      299.7          325.5     352.1
``reg_clk``  FF      241.8          262.3     283.1
===========  ======  =============  ========  =============

The block has no timing view at TT; the view check's block step gives the
TT figures from the block alone. Against run 016 the ``clk`` mean rose by
17.0 ps at SS and its spread fell from 191.4 to 163.4 ps: the tree is
built without the trunks' non-default rule from commit ``090e327`` on, so
that its roots no longer detour (record "Run 017").

The top must balance its own tree to the block's mean. The timing views
give the insertion delay from the pin, with the block's OCV and the slew of
the assumed driver but without the driver's own delay. With the driver
added by the top, they give the minimum and maximum of the table above
within 0.4 ps at SS and FF (run 020's view check, section 9). The own
clock report of run 020 puts the ``reg_clk`` mean 0.1 ps after the ``clk``
mean at SS (433.8 ps both), inside the 30 ps of the clock plan. Runs 012,
014 and 016 had 35.8, 36.3 and 12.5 ps.

7. Resets
=========

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Each is active low, asserted and released synchronously through a
two-stage synchronizer in its own domain. Both clocks must run continuously,
in reset as at any other time. The minimum lengths below are those of the
Seamount-NSP interface datasheet, section 6.2.

=============  =============================  ========
port           minimum low time               ps
=============  =============================  ========
``rst_n``      3 ``clk`` cycles               2,823
``reg_rst_n``  2 ``reg_clk`` cycles           3,764
=============  =============================  ========

The reset wire is bounded to one period of its domain, 941 ps for
``rst_n`` and 1,882 ps for ``reg_rst_n``, from the reset's source to the
first synchronizer stage, without clock latency and without a hold check.
The top must constrain each reset exactly so, from its own source through
the block's pin:

.. code-block:: tcl

   set_max_delay -ignore_clock_latency 941  -from RST_SOURCE -through [get_pins u_nsp/rst_n]
   set_max_delay -ignore_clock_latency 1882 -from REG_RST_SOURCE -through [get_pins u_nsp/reg_rst_n]
   set_false_path -hold -through [get_pins {u_nsp/rst_n u_nsp/reg_rst_n}]

The timing views hold each reset as a setup arc to its clock pin. The arc
is the delay from the pin to the first synchronizer stage plus that
stage's setup time, with the block's OCV and without clock latency, so
that the exception above bounds the whole path. The table below gives the
arcs of run 020's views (*measured*, from the model sessions' logs).

=============  ======  ============  ============
port           corner  rising, ps    falling, ps
=============  ======  ============  ============
``rst_n``      SS      129.9         131.1
``reg_rst_n``  SS      110.4         101.8
``rst_n``      FF      69.1          70.6
``reg_rst_n``  FF      61.3          62.5
=============  ======  ============  ============

A top that times the resets as ordinary synchronous inputs instead reads
them pessimistic by the synchronizer's clock latency (419.2 ps for
``rst_n`` at SS in run 012's shift-mode hold report, which times the same
tree). The shift-mode hold reports of runs 014 and 016 no longer list that
path (those of runs 017 to 020 were not read for it), so the figure is run
012's. The ``rst_n`` arcs are 12 to 29 ps
longer than run 016's: the closing ECO's clock step delays the
synchronizers' clocks as early port registers, and its reset step then
puts four delay buffers on the reset ports' paths to keep shift-mode hold
(records "Run 018" and "Run 019"). In scan shift ``test_mode`` bypasses
the synchronizers
and the reset ports act on the registers directly.

8. Port budgets and boundary conditions
=======================================

Every port lands in or leaves from a register next to it. The budgets
below are the time outside the block, counted from the block's mean
register arrival of the port's clock (section 6), which the SDC names as a
reference register.

==========================================  ===========  ========  ========
ports                                       clock        max, ps   min, ps
==========================================  ===========  ========  ========
``s_axis_`` inputs                          ``clk``      420       0
``s_axis_tready``                           ``clk``      420       0
``m_axis_`` outputs                         ``clk``      470       0
``s_axil_`` inputs and outputs              ``reg_clk``  1,030     0
``scan_in[0:14]``, ``scan_out[0:14]``       ``clk``      470       0
``scan_in[15]``, ``scan_out[15]``           ``reg_clk``  941       0
==========================================  ===========  ========  ========

Every input is assumed driven by a ``BUFx2_ASAP7_75t_L`` and every output
to drive 4 fF (a neighbour's input through a short wire). The timing views
hold the block from each pin inward, without the input drivers, so that the
top counts its own drivers once (section 9).

The slack that the block keeps against these budgets is, for each
interface and corner, in the output of run 020's view check
(``build/views/check``, summed up in the record of run 020). For example,
the ``s_axis_`` inputs keep 108.1 ps of setup and 18.9 ps of hold at SS
and 7.6 ps of hold at FF, the ``m_axis_`` outputs keep 116.2 ps of setup
at SS (run 009: -8.3 ps on ``m_axis_tvalid``), and the scan inputs keep
33.4 ps of setup and 13.0 ps of hold at SS.

9. Timing views
===============

Each corner has two timing views of the cell ``nsp``: a setup view, whose
clock-to-output arcs are late delays, and a hold view, whose
clock-to-output arcs are early delays. Their input setup and hold arcs,
reset arcs, clock tree paths and pin capacitances are the same. Both carry
the block's own OCV (5% on cells and nets, 10% on the SRAMs) and the
block's clock tree from the pins. The table below gives the view that
serves each check.

======================  ===================================  =================
view                    read as                              serves
======================  ===================================  =================
``nsp_SS_setup.lib``    max library of the SS analysis       setup, latency
``nsp_SS_hold.lib``     min library of the SS analysis       hold
``nsp_FF_setup.lib``    max library of the FF analysis       setup, latency
``nsp_FF_hold.lib``     min library of the FF analysis       hold
======================  ===================================  =================

In OpenSTA the two views of a corner are read with ``read_liberty -max``
and ``read_liberty -min`` into the same analysis. A top that times setup
and hold in separate analyses reads the setup view in the one and the hold
view in the other. The top must apply the following to each instance
(``u_nsp``):

* Derate the instance's cell delays by exactly 1.0, early and late, because
  the views already hold the block's OCV. The top's own derates stay on its
  cells and nets, and no ``-cell_check`` derate is applied to the
  instance.

  .. code-block:: tcl

     set_timing_derate -early 1.0 -cell_delay [get_cells u_nsp]
     set_timing_derate -late  1.0 -cell_delay [get_cells u_nsp]

* Constrain the resets as section 7 gives.
* Keep 2 ps of hold margin on every path that starts or ends at the block's
  pins. Run 020's views read up to 0.5 ps better than the flat block in
  hold (``s_axis_`` inputs at SS, as in runs 014 and 016; 1.1 ps at FF in run 012
  and 1.5 ps at SS in run 009), because the model computes the block's timing checks again
  at its own slews, and their early clock arrivals read up to 0.4 ps late.

The views are exact for the drivers and loads of section 8 and for no
other. Each input pin's wire inside the block is held as the delay of the
block's driver and wire less the delay of that driver into the pin's
capacitance, which is what a top computes for it, and the input
constraints and clock tree paths are single values at that driver's slew
(91.7 ps rising on ``clk`` at SS in run 014). Clock-to-output arcs follow
the load through the block's output driver, but the long wires of the scan
outputs slow with their load more than the tables show. A top with another driver
or with loads far from 4 fF must not take the views' slack on those pins,
and must judge them by the budgets of section 8.

The view check (``make views-check``), described in the record
"Hand-off views of run 014 against the flat block", section 3, times each
view pair in a one-instance wrapper under the block's own constraints,
applied as above, and compares every port's setup and hold slack and the
clock latency with the flat routed block. It passed at both corners on
run 020. The table
below gives the result, as the largest amount by which
a view reads better (positive) or worse (negative) than the block
(*measured*).

==================  ============  ============  ============  ============
check               SS better     SS worse      FF better     FF worse
==================  ============  ============  ============  ============
input setup         +0.4          0.0           +0.2          -0.1
input hold          +0.5          0.0           +0.2          0.0
output setup        0.0           0.0           0.0           0.0
output hold         +0.4          0.0           +0.2          0.0
reset max delay     0.0           0.0           0.0           0.0
clock latency       +0.4          0.0           +0.1          0.0
==================  ============  ============  ============  ============

10. Scan
========

The block has 16 scan chains, each within one clock domain. The table
below gives them as run 020's scan shift simulation traced them on the
final layout (``SCAN SHIFT PASS``, with all 125 clock gates open during
the shift). They are the same as in runs 009 to 016.

=========================  ======  ==============  =========
chains                     count   flip-flops      clock
=========================  ======  ==============  =========
``scan_in/out[0:14]``      15      787 to 788      ``clk``
``scan_in/out[15]``        1       157             ``reg_clk``
=========================  ======  ==============  =========

Shift runs at 200 MHz on both clock ports, with ``test_mode`` and
``scan_en`` at 1. In function both must be 0. ``scan_en`` opens every clock
gate, and ASAP7's scan flip-flop has only an inverted output, so a chain
inverts its data at each flip-flop. The tester's budget in shift is 2,000
ps on either side of the block.

11. Two instances in the front end
==================================

The front end carries two instances, one per 100 MHz carrier. Both take
their input from the channel-estimation block and deliver to the weight
buffer, so both keep their streams west to east. The rules below were
tried on a two-instance top built from the release 1.0 views (``make
top2``, lower instance ``u_nsp_lower`` in MX, upper ``u_nsp_upper`` in R0,
both west edges at x = 4.32 um). It routed without violations and was
timed at SS and FF with the views. It is a test fixture with ports at its
edges, not a chip top. ``make top2-bad`` shows it failing on a grid one
strap pair off the blocks, on a channel of exactly one grid pitch and on
clocks more than 40 ps apart at the ports (section 11.2).

11.1 Placement and supply
-------------------------

* Orientation R0 or MX only. MX keeps the streams on their sides and the
  M9 straps on the same x. MY and R180 would put the input stream east and
  swap the order of the ``VDD`` and ``VSS`` straps.
* The instances stand one above the other with their west edges on the
  same x, and that x places the block's ``VSS`` straps on the top's
  ``VSS`` straps (a multiple of 21.6 um from the top's grid origin). In
  the trial all 48 supply pins of the two instances lay on top straps of
  their own net.
* Each instance's origin must be a whole number of M4 and M5 pitches
  (0.048 um) from the top's track origin, or its edge pins fall between
  tracks. The block is 167.40 um high, which is 3,487.5 pitches, so a
  channel of exactly 21.6 um leaves the upper instance off track, and
  detailed routing stops with ``No access point for
  u_nsp_upper/m_axis_tdata[0]`` (DRT-0073). The channel must therefore be
  an odd number of half pitches, 21.624 um for one grid pitch. The top's
  M8 and M9 grid then runs through it unbroken.
* The lower instance in MX and the upper in R0 puts both ``clk`` pins at
  x = 125.0 um from the common west edge (125.004 um to the pin's
  centre), facing each other across the channel, and both ``reg_clk``
  pins at x = 86.6 um. One branch in the channel feeds each pair with
  equal wire. In the trial the two ``clk`` pins received the clock within
  0.1 ps of each other at SS and FF. The register interfaces face outward.
* The channel carries 76 pins, 38 of each instance, on 70 nets of the
  top: the six shared inputs (``clk``, ``reg_clk``, ``rst_n``,
  ``reg_rst_n``, ``test_mode``, ``scan_en``) each reach both instances,
  and the 64 scan pins each have a net of their own.

The trial showed the following further points, which the top must
handle.

* pdngen takes each block for an obstruction on every layer. It stops the
  top's M9 straps about 0.93 um short of each block, short of the block's
  supply pins, which begin 1.07 um inside the block edge. The top must
  draw its M9 straps over the block's M9 pins itself.
* The top's M5 straps in the channel run onto the block's M5 pins at the
  channel edges (``scan_in[9]`` and ``test_mode`` in the trial). The top's
  grid below M8 must stop short of the block edges, 0.54 um in the trial.
* Each channel pin was given a ``BUFx2_ASAP7_75t_L`` next to it, the
  driver and load that the views assume (section 9). The scan wires in the
  channel are 44 to 91 um long, and without the buffers they would load
  the block's scan outputs far beyond 4 fF.

11.2 Clock branches
-------------------

Each clock port on the west edge feeds a trunk to a ``BUFx4_ASAP7_75t_L``
root, and each root drives a ``BUFx2_ASAP7_75t_L`` leaf next to each
instance's pin. The leaf is the driver that the block's constraints put on
the port (section 9). The two roots stand side by side in the middle of
the channel, halfway between the ``reg_clk`` pins and the ``clk`` pins, so
that both clocks have trunks of 110 um and root-to-leaf wires of 19 um.
The trunks and branches are routed at twice the minimum spacing. At
minimum spacing the two trunks ran on neighbouring M2 tracks, and the
``clk`` trunk took 3 fF more than the ``reg_clk`` trunk.

The 40 ps of section 6 count at the block's ports, that is, at the input
of the ``BUFx2_ASAP7_75t_L`` that the constraints assume on each, because
the block's trees are balanced from there. That driver is 42.6 ps slower
into the ``clk`` pin (16.2 fF) than into the ``reg_clk`` pin (0.8 fF) at
SS, and 19.9 ps at FF, so ``reg_clk`` must reach its pin earlier than
``clk`` by about as much. The difference at the ports is the pins'
difference less that of the drivers in the block's own sign-off. The table
below gives ``reg_clk`` less ``clk`` at the lower instance, from late
arrivals, in the first trial and in the present fixture. The upper
instance is within 0.1 ps of it, and early arrivals give the ports within
0.3 ps.

======  ==========  ==========  ==========  ==========  ==========  ==========  ==========
corner  pins,       pins,       ports,      ports,      reference   reference   reference
        first, ps   now, ps     first, ps   now, ps     registers,  registers,  registers,
                                                        first, ps   now, ps     alone, ps
======  ==========  ==========  ==========  ==========  ==========  ==========  ==========
SS      -70.0       -39.8       -27.5       +2.8        -24.0       +6.2        +3.5
FF      -37.4       -18.6       -17.5       +1.3        -5.3        +13.6       +12.2
======  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The first trial's 70.0 ps at the pins was therefore 27.5 ps at the ports,
within the rule. Most of it came from the roots, which stood at their own
pins, so that the ``clk`` trunk was 38 um longer than the ``reg_clk``
trunk. Bringing the two pins level instead, with a
``HB2xp67_ASAP7_75t_L`` delay cell ahead of the ``reg_clk`` root, left
them 1.6 ps apart at SS but put ``reg_clk`` 44.1 ps behind ``clk`` at the
ports, beyond the rule. A top must balance the two clocks at the drivers'
inputs and leave each pin to its own driver and load. The fixture's timing
run fails when the ports are more than 40 ps apart at any instance.

11.3 Port timing
----------------

The port budgets of section 8 count from a register inside the instance.
The fixture times them against clocks defined at the roots' outputs
(``clk_root`` and ``reg_clk_root``, generated from the ports' clocks with
a division of 1). These stand for the registers of an integrator's top
that exchange data with the instance, which hang on the same root through
leaves of their own. The launch of an input and its capture in the
instance then share the trunk and the root, and reconvergence pessimism
removal credits their late and early difference (10.6 ps on ``clk`` and
10.9 ps on ``reg_clk`` at SS). The leaves keep the top's derate, as the
block's driver kept it in the block's sign-off. Flip-flops of the top next
to the pins were not used, because their own clock-to-output and setup
time would have replaced the budgets of section 8.

The first trial referred the port delays to the instances' clock pins on
the clocks of the top's ports. OpenSTA removes no pessimism from a delay
referred to a pin unless its clock is generated (``clock reconvergence
pessimism 0.00`` in the first trial), so every input lost the whole
spread of the top's branch, 20.2 ps on ``clk`` at SS.

The port delays are the budgets of section 8 less the top's own wire and
buffer delay from each port to its pin, measured on the top's extracted
parasitics against a one-instance wrapper with the section 8 driver and
load. That delay is at most 1.3 ps on the streams and the register
interfaces, and 21 to 110 ps on the channel's scan ports.

The tables below give the worst slack of either instance by interface, in
the first trial, in the present fixture and in the view check of the block
alone (section 8), in ps.

=========================  =======  =======  =======  =======  =======  =======
SS                         setup    setup    setup    hold     hold     hold
interface                  first    now      block    first    now      block
=========================  =======  =======  =======  =======  =======  =======
``s_axis_`` inputs         92.7     105.9    108.1    3.3      16.5     18.9
``s_axis_tready``          183.8    183.8    183.8    215.9    215.9    215.6
``m_axis_`` outputs        116.2    116.2    116.2    88.9     88.9     88.5
``s_axil_`` inputs         401.7    412.2    414.5    34.9     45.4     47.9
``s_axil_`` outputs        578.6    578.6    578.6    84.3     84.3     84.0
``scan_in[0:14]``          17.8     31.0     33.4     -2.6     10.6     13.0
``scan_out[0:14]``         158.8    158.8    158.8    92.3     92.3     92.0
``scan_in[15]``            722.6    733.1    734.5    4.8      15.3     17.7
``scan_out[15]``           715.8    715.8    715.8    158.1    158.1    157.7
=========================  =======  =======  =======  =======  =======  =======

=========================  =======  =======  =======  =======  =======  =======
FF                         setup    setup    setup    hold     hold     hold
interface                  first    now      block    first    now      block
=========================  =======  =======  =======  =======  =======  =======
``s_axis_`` inputs         272.2    280.2    281.6    -1.8     6.2      7.6
``s_axis_tready``          314.2    314.2    314.2    110.3    110.3    110.2
``m_axis_`` outputs        249.6    249.6    249.6    41.8     41.8     41.6
``s_axil_`` inputs         601.5    607.7    609.1    10.0     16.1     17.6
``s_axil_`` outputs        695.2    695.2    695.2    40.0     40.0     39.9
``scan_in[0:14]``          208.8    216.8    218.3    1.2      9.2      10.2
``scan_out[0:14]``         237.1    237.1    237.1    43.3     43.3     43.2
``scan_in[15]``            793.3    799.5    801.0    6.0      12.2     13.2
``scan_out[15]``           787.1    787.1    787.1    101.9    101.9    101.7
=========================  =======  =======  =======  =======  =======  =======

Every interface now meets setup and hold at both corners, and the least
hold margin is 6.2 ps (``s_axis_`` at FF), above the 2 ps of section 9.
The inputs keep 1.0 to 2.5 ps less than the block alone, which is the
leaf's spread beyond that of the block's driver. The leaf is slower than the driver of the
block's sign-off (66.8 against 45.1 ps into the ``clk`` pin at SS),
because its input has a slew of 27 ps where the sign-off's driver has an
ideal edge. The outputs read as in the view check, as they did in the
first trial. The resets keep 710.7 ps (``rst_n``) and 1,691.1 ps
(``reg_rst_n``) of their bounds at SS. The worst input hold path at FF
reads as follows in the timing run::

    0.00    0.00   clock clk_root (rise edge)
   52.34   52.34   clock source latency
    0.00   52.34 ^ u_clk_root/Y (BUFx4_ASAP7_75t_L)
   31.34   83.69 ^ u_upper_clk/Y (BUFx2_ASAP7_75t_L)
    0.42   84.11 ^ u_nsp_upper/clk (nsp)
  216.38  300.49 v input external delay
    1.51  301.99 v upper_s_axis_tdata[100] (in)
    0.00  301.99 v u_nsp_upper/s_axis_tdata[100] (nsp)
          301.99   data arrival time

    0.00    0.00   clock clk_root (rise edge)
   58.49   58.49   clock source latency
    0.00   58.49 ^ u_clk_root/Y (BUFx4_ASAP7_75t_L)
   34.91   93.40 ^ u_upper_clk/Y (BUFx2_ASAP7_75t_L)
    0.46   93.87 ^ u_nsp_upper/clk (nsp)
    8.00  101.87   clock uncertainty
   -6.15   95.72   clock reconvergence pessimism
  200.06  295.78   library hold time
          295.78   data required time
            6.22   slack (MET)

11.4 Clock insertion
--------------------

The table below gives the insertion from the top's clock ports to the
leaves' inputs (the top's own branch up to the block's ports), to the
pins, and to the registers with the views' clock tree paths, in ps. The
mean is that of the reference register's late and early arrivals. The
block alone has it from an ideal port with the driver of section 6.

===========  ======  =============  ==============  =========  =========  =========  ===========
clock        corner  leaf input     pin             registers  registers  registers  block alone
                                                    min        mean       max        mean
===========  ======  =============  ==============  =========  =========  =========  ===========
``clk``      SS      92.0 to 103.0  152.5 to 170.1  453.1      552.1      629.5      433.8
``reg_clk``  SS      94.4 to 105.6  116.5 to 130.3  513.3      558.7      598.1      437.7
``clk``      FF      54.3 to 60.8   84.0 to 93.8    261.7      320.7      364.7      252.1
``reg_clk``  FF      55.5 to 62.1   67.2 to 75.2    308.0      333.9      356.9      264.0
===========  ======  =============  ==============  =========  =========  =========  ===========

The top's share of the mean insertion is 118.3 ps on ``clk`` at SS and
68.7 ps at FF. At SS the trunk from the port on the west edge, the root
and the branch wire make 97.5 ps of it, and the leaf's lag behind the
ideal driver of the block's sign-off the other 20.8 ps. In a chip the
top's clock tree would end at a root in this channel, halfway between the
``clk`` and ``reg_clk`` pins as here, but fed by the chip's tree rather
than by a trunk across half the die. The top's own registers that exchange
data with the instances are then balanced to the instances' mean register
arrival, which is 457 ps after the root's output at SS and 265 ps at FF.

11.5 Not covered
----------------

The fixture was timed in the functional mode only, at SS and FF. Scan
shift, the TT corner, crosstalk between the clock trunks, DRC, LVS,
antennas and the IR drop of the top were not checked. The registers that
the port budgets stand for are a constraint of the timing run, not cells
of the top. Nothing failed in the present runs.

12. SRAM model
==============

The seven SRAMs use the platform's ``fakeram7_64x256`` view, which exists
at a typical corner only and carries no drawn layout beyond its LEF. The
constraints derate its delays by 10% either way. Every figure that rests on
it is an estimate: the memory read and write paths, the SRAM clock lead
(49.0 to 71.4 ps in run 020), its 42.01 mW of power, and the 3 mW per
SRAM of the drop analysis. Run 009's hold misses on its write-data pins at
FF do not appear in runs 012 to 016 and 019 to 021. The worst hold at FF
is at an SRAM's write data: +2.5 ps at ``u_cbuf1``'s in run 020, whose clock
the closing ECO delays most (run 018 missed there by 1.66 ps before the ECO
repaired hold after its routing), and +2.9 ps at ``u_vbuf``'s in run 021.

13. Sign-off and open items
===========================

``make signoff`` at commit ``226571c`` built run 021 from an empty build
folder, from synthesis to the hand-off views, and ran sign-off on the final
database with ``--record``. Sign-off ended with this line::

    SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in both modes at every corner, routing is clean,
and power, IR drop and the layout against the netlist pass. DRC passes as
the command judges it. The margins are thin, and the table below gives
the smallest of them.

==================================  ========  ========  ========
figure                              run 021   run 020   limit
==================================  ========  ========  ========
setup at SS                         +2.7 ps   +2.6 ps   0
hold at SS                          +6.4 ps   +6.4 ps   0
hold at FF                          +2.9 ps   +2.5 ps   0
port registers from the clk mean    24.5 ps   24.5 ps   47.05 ps
worst slew (SS)                     319.1 ps  319.2 ps  320 ps
clock slew (TT)                     50.1 ps   50.1 ps   60 ps
SRAM clock lead on the clk mean     49.1 to   49.0 to   40 to
                                    71.4 ps   71.4 ps   80 ps
reg_clk mean after the clk mean     0.1 ps    0.1 ps    30 ps
==================================  ========  ========  ========

``signoff run signoff/nsp.toml --release`` on run 021's build at commit
``46b66be`` ended ``SIGNOFF PASS nsp: 29 passed``, with its record check
finding every recorded figure within 2%. This is release 1.0.1. Release
1.0 was run 020, released at commit ``b2d7048`` in the same way.

Every own check of the project passes on the same database: the clock
report, the clock route check of its global route (0 of 1,761 clock nets
longer than twice their Steiner length plus 20 um), the stage rule, fanout,
SLVT share, floorplan, scan shift and four-state reset simulation.

The timing views reproduce the flat block at both corners within the
limits of section 9. A two-instance top (section 11) read them at SS and
FF, routed without violations and met setup and hold at every interface.
The shift mode and the TT corner have no view.

14. Reports
===========

The reports in ``build/views/reports`` were written by ``make signoff`` on
run 020's final block with its SPEF (*measured*). The SLVT share by cells
and by area::

    flavour     cells   share     area um2
    LVT         87918   97.4%      12389.1
    SLVT         2303    2.6%        349.6
    RVT             0    0.0%          0.0
    total       90221
    VT PASS: SLVT is 2.6% of cells
    area share   LVT 97.3%, SLVT 2.7%

The stage rule of the lanes and scalar unit at SS, with the two groups of
least slack and the longest. Every group now closes (run 009 had 6 that did
not)::

    register                                                      bits   time ps  slack ps
    lanes[1].u_lane.operand                                         90     839.1       2.6
    u_scalar.float_entry[13].scalar_register                        26     856.9       3.7
    u_scalar.float_entry[6].scalar_register                         26     871.4      24.6
    stages 61, below 612.0 ps: 0, failing setup: 0
    STAGE PASS

The fanout after cloning::

    flip-flops           11969
    largest fanout          24   engine_pair$_SDFFE_PP1P_
    above 24                0
    FANOUT PASS

15. Release 1.1: the derivative outline
=======================================

Release 1.1 is the same block in a smaller outline, for the front end
that carries two instances (specification, section 14.5). Its netlist
comes from the same RTL (commit ``b4d9f4e``) and the same synthesis; only
the floorplan, the tree stage's two derivative steps and the closing ECO
differ. It is built by ``make NSP_VARIANT=small signoff`` into
``build/flow-small`` and ``build/views-small``, with the same views as
section 1, and judged as ``nsp-small``. Every figure of this section is
from run 033 (``make NSP_VARIANT=small signoff`` from an empty build
folder, at commit ``b55d746``) and its views, unless it names another run. Sections 6
to 10 and 12 hold for the derivative as written, with the figures below in
place of release 1.0's where they differ.

15.1 Outline and pins
---------------------

The die is 226.692 um west to east by 152.28 um south to north
(34,520.7 um2, 17.5% under release 1.0), with its origin at the
south-west corner and the core inset by 1.08 um on every side
(*measured* on run 033's LEF by the view check). Each interface keeps its
edge, layer and bit order, in shorter stretches (*measured* on run 033's
LEF):

================================================  =====  ======  =====  =======================
interface                                         pins   edge    layer  span along the edge, um
================================================  =====  ======  =====  =======================
``s_axis_`` stream in, with ``s_axis_tready``     131    west    M4     y 52.03 to 100.25
``m_axis_`` stream out                            130    east    M4     y 52.03 to 100.25
``s_axil_`` AXI4-Lite                             98     north   M5     x 38.59 to 92.47
``clk``                                           1      south   M5     x 113.33 to 113.35
scan inputs, test, resets, ``reg_clk``            21     south   M5     x 38.78 to 56.90
``scan_out``                                      16     south   M5     x 169.92 to 187.80
``VDD``, ``VSS``                                  22     top     M9     straps, section 15.2
================================================  =====  ======  =====  =======================

``reg_clk`` is at x = 56.88 to 56.904 um. The abstract obstructs M1 to M7
over the whole outline and M8 only at the block's 14 supply straps, as in
section 4.

15.2 Power
----------

``VDD`` and ``VSS`` are 11 M9 straps each, 1.6 um wide, from y = 1.071 to
151.209 um, on the same x positions as release 1.0's for k = 0 to 10:
``VSS`` at 5.28 + 21.6 k and ``VDD`` at 8.48 + 21.6 k um from the block
origin. The grid below them is release 1.0's: M5 and M6 straps at 5.4 um,
M7 to M9 at 21.6 um.

The static drop in run 033's sign-off, with the workload currents and
3 mW in each SRAM and the supply applied at the M9 straps, is 6.55 mV on
``VDD`` (0.94% of 0.70 V, worst at an SRAM clock delay buffer by
``u_vbuf``) and 7.59 mV on ``VSS`` (1.08%, worst at ``u_vbuf``'s clock
buffer). The block thus takes 47% of the 2% budget on ``VDD`` and 54% on
``VSS``, and the top's grid up to the M9 pins may drop at most 1.06% on
``VDD`` and 0.92% on ``VSS``, less than for release 1.0 (section 5),
because the same power flows through a smaller grid. Power at TT on the
workload bench run is 74.90 mW: 42.02 mW in the SRAMs, 7.70 mW in the
clock network and 1.05 mW of leakage. The SRAM currents and power are
estimates (section 12).

15.3 Clocks
-----------

The clock rules of section 6 hold: ``reg_clk`` is ``clk`` divided by
two, and the two ports may arrive at most 40 ps apart at the assumed
drivers' inputs. The table below gives the insertion delay from each
clock port to the register clock pins with the ``BUFx2_ASAP7_75t_L``
driver of the constraints (*measured* on run 033 by the view check's
block step; the minimum includes the SRAM clock pins).

===========  ======  =============  ========  =============
clock        corner  min, ps        mean, ps  max, ps
===========  ======  =============  ========  =============
``clk``      SS      312.0          405.7     475.8
``clk``      TT      225.7          295.6     345.5
``clk``      FF      177.9          234.3     277.4
``reg_clk``  SS      377.0          413.2     450.8
``reg_clk``  TT      284.2          311.1     338.9
``reg_clk``  FF      230.0          251.6     273.8
===========  ======  =============  ========  =============

The ``clk`` mean is 28.1 ps lower at SS than release 1.0's (433.8 ps),
and 17.8 ps at FF (252.1 ps), so a top that holds both releases must
balance each instance to its own mean. The own clock report of run 033
puts the ``reg_clk`` mean 7.4 ps after the ``clk`` mean at SS and the
SRAMs' clock lead at 51.1 to 74.4 ps. The views reproduce the flat block
within 0.4 ps better and 0.0 ps worse at SS and FF (run 033's view check,
``VIEW PASS SS`` and ``VIEW PASS FF``), and the port budgets of section 8
are unchanged. The block keeps, for example, 146.6 ps of setup and
32.6 ps of hold on the ``s_axis_`` inputs at SS and 9.4 ps of hold at
FF, and 79.6 ps of setup on the ``m_axis_`` outputs at SS.

15.4 Two instances
------------------

The rules of section 11 hold for release 1.1 as written, with these
figures. The block is 152.28 um high, which is 3,172.5 M4 and M5 pitches,
so the channel between two instances must again be an odd number of half
pitches; 21.624 um (one grid pitch and a half pitch) keeps both on track,
and the top's M8 and M9 grid runs through it unbroken. The 22 M9 supply
pins keep release 1.0's x positions and nets (section 15.2). With the
lower instance in MX and the upper in R0 and both west edges on one x, the
``clk`` pins face each other across the channel at x = 113.34 um from the
common west edge and the ``reg_clk`` pins at x = 56.89 um.

``make top2 TOP2_VIEWS=build/views-small`` builds the two-instance fixture
of section 11 from run 033's views (record "Two instances of release
1.1"): die 235.332 x 334.824 um, lower instance in MX at (4.32, 4.32),
upper in R0 at (4.32, 178.224), channel 21.624 um from y = 156.600 to
178.224 um. All 44 supply pins of the two instances lay on top straps of
their own net, and the top routed without violations. Timed with the views
at SS and FF, every interface of both instances meets setup and hold; the
least hold margins are 7.8 ps (``s_axis_`` inputs at FF) and 8.1 ps
(``s_axil_`` inputs at FF), above the 2 ps of section 9, and the least
setup margin is 79.6 ps (``m_axis_`` outputs at SS). ``reg_clk`` less
``clk`` at the ports, from late arrivals, is -3.0 ps at SS and -1.8 ps at
FF, within the 40 ps rule, and the two instances' ``clk`` pins received
the clock within 0.04 ps of each other. The insertion from the top's
roots to the instances' registers has a ``clk`` mean of 511.5 ps at SS.

A front end may carry one instance of each release. Their outlines,
pins and insertion delays differ, so each needs its own placement by
section 11 or by this section, and its own clock branch balanced to its
own mean; that mix was not tried.

15.5 Sign-off
-------------

``make NSP_VARIANT=small signoff`` at commit ``b55d746`` built run 033
from an empty build folder and ended::

    SIGNOFF PASS nsp-small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========  ==========  ========
figure                                 run 033     run 021     limit
=====================================  ==========  ==========  ========
setup at SS                            +2.9 ps     +2.7 ps     0
hold at SS                             +7.5 ps     +6.4 ps     0
hold at FF                             +3.2 ps     +2.9 ps     0
port registers from the clk mean (SS)  18.6 ps     24.5 ps     47.05 ps
worst slew (FF, SS)                    295.8 ps,   319.1 ps    320 ps
                                       288.3 ps    (SS)
clock slew (TT)                        52.0 ps     50.1 ps     60 ps
SRAM clock lead on the clk mean        51.1 to     49.1 to     40 to
                                       74.4 ps     71.4 ps     80 ps
reg_clk mean after the clk mean        7.4 ps      0.1 ps      30 ps
=====================================  ==========  ==========  ========

Every own check of the project passes on run 033's final database, the
view check passes on its views, and ``signoff run signoff/nsp.toml -D
variant=small -D suffix=-small -D flow=build/flow-small --release`` on the
same build at commit ``1d6f4d3`` ended ``SIGNOFF PASS nsp-small: 29
passed``, its record check finding every recorded figure within 2%. This
is release 1.1. The rules of sections 7 to 10 and 12 hold for release 1.1
unchanged: the resets and their constraints, the port budgets, the form
and use of the timing views, and the scan chains (15 ``clk`` chains of
787 to 788 flip-flops and one ``reg_clk`` chain of 157). Their figures
(reset arcs, view check slacks) are release 1.0's; release 1.1's are in
its views and in run 033's view check output (``build/views-small/check``).

16. Release 1.2: power and pivot floor
======================================

Release 1.2 clocks each SRAM only in the cycles in which it is accessed
(specification, sections 4 and 14.6) and gives a dependent or absent user
zero weights (specification, section 7.4). Outline, pins, straps, port
budgets, clocks and resets stay those of sections 2 to 10 for the base
outline and of section 15 for the derivative. The port timing, insertion
delay and report tables of those sections were measured on releases 1.0.1
and 1.1 and were not measured again for release 1.2.

The base outline of release 1.2 is run 056 and the derivative run 057
(RTL commit ``0747ea4``, flow commit ``313fc8b``). They ended ``SIGNOFF
PASS nsp: 28 passed`` and ``SIGNOFF PASS nsp-small: 28 passed``, and the
views of each pass ``make views-check``. At the release commit
``a9db540`` the release bars (``signoff run --release``) passed on both
builds, 29 checks each. The base's smallest margins are
setup +4.54 ps at SS and hold +2.72 ps at FF; its port registers lie
within 22.9 ps of the ``clk`` mean at SS, and its ``clk`` insertion delay
at TT is 242.6 to 375.0 ps (mean 311.2 ps) on the block. The derivative's
smallest margins are setup +0.60 ps at SS and hold +4.93 ps at FF; its
port registers lie within 24.8 ps of the ``clk`` mean at SS, and its
``clk`` insertion delay at TT is 237.6 to 351.7 ps (mean 302.8 ps) on the
block.

16.1 Workload power
-------------------

Power at TT on the workload bench run (``+test=workload``, 24 subbands in
196.6 us) is given below from the sign-off power reports, against release
1.0.1 (run 021).

=================================  ==============  ==============  ==============
part                               release 1.0.1   base, run 056   derivative, 057
=================================  ==============  ==============  ==============
SRAMs, with the 7 x 3.0 mW budget  42.01 mW        24.44 mW        24.45 mW
clock network                      7.69 mW         7.38 mW         7.53 mW
leakage                            1.05 mW         1.04 mW         1.04 mW
total                              74.57 mW        56.29 mW        56.76 mW
=================================  ==============  ==============  ==============

16.2 Idle and slot-average power
--------------------------------

With both clocks running, both resets released, the output scale written
and no subband in flight, the final netlists of release 1.2 take 7.77 mW
(base, run 056) and 7.70 mW (derivative, run 057) from their cells and
SRAM views at TT, and 28.77 and 28.70 mW with the 21 mW SRAM budget. Of the
base's figure, 3.86 mW is in the ``clk`` tree, 2.28 mW in the sequencer,
whose flip-flops run on the free clock, and 0.90 mW is SRAM leakage. The
figures are from an own run (``make idle-power``: a gate-level simulation
of 10,000 idle cycles and OpenSTA's power report with sign-off's TT
extraction), not from sign-off; 2.0% of the pins took no activity from the
idle trace. At 24 subbands in each 0.5 ms slot (196.6 us of work and
303.4 us idle) the slot average is 39.59 mW (base) and 39.73 mW
(derivative) with the SRAM budget, and 18.59 and 18.73 mW without it.

16.3 Static drop
----------------

With the workload currents and the 3 mW SRAM budget the base outline's
static drop in run 056 is 5.97 mV on ``VDD`` (0.85% of 0.70 V) and 5.14 mV
on ``VSS`` (0.73%), both worst at a ``clk`` tree buffer, so the top's share
of the 2% budget is at most 1.15% on ``VDD`` and 1.27% on ``VSS``. The
derivative's drop in run 057 is 6.57 mV on ``VDD`` (0.94%) and 5.43 mV on
``VSS`` (0.78%), so the top's share is at most 1.06% and 1.22%.

16.4 SRAM model
---------------

The SRAM power and the SRAM currents of the drop analysis rest on the
platform's typical-only view of ``fakeram7_64x256``, as in section 12:
its clock energy (1.345 pJ on each edge), the 3 mW budget for each SRAM,
and so every figure of this section that includes them, is an estimate.
The SRAM clock gate changes when the macro sees a clock edge, not what
the view charges for one.

17. Pivot thresholds
====================

The pivot thresholds of the specification, section 7.4, change only the
sequencer's scalar command table (RTL commit ``217abe1``, 140 commands in
phase G). Ports, registers, latency, outline, pins, straps, clocks and
resets stay those of sections 2 to 10, 15 and 16.

Both outlines with these thresholds are signed off at the layout files of
commit ``d456374`` (runs 068 and 069, from empty build folders), as the
table below gives. The clk insertion delay is the mean register arrival
at TT on the block.

===============================  ==================  ==================
figure                           base, run 068       derivative, run 069
===============================  ==================  ==================
verdict                          SIGNOFF PASS nsp    SIGNOFF PASS
                                                     nsp-small
workload power at TT             57.50 mW            58.23 mW
setup at SS                      +0.81 ps            +0.53 ps
hold at FF                       +2.29 ps            +3.04 ps
port registers from clk mean     22.0 ps             21.6 ps
clk insertion delay at TT        327.4 ps            328.6 ps
static drop VDD / VSS            5.65 / 4.77 mV      5.65 / 5.98 mV
===============================  ==================  ==================

18. Span unit
=============

The span unit of the specification, sections 6.4 and 7.4 (``nsp_span``,
RTL of commit ``1904c28``), is one lane with its own operand register,
scalar bus and a scratch of 36 entries in flip-flops, which decides in
phase G which users fall. Ports, registers, latency, outline, pins,
straps, clocks and resets stay those of sections 2 to 10, 15 and 16. The
synthesis grows from 81,066 to about 99,000 cells, and the placement
starts at 60.0% of the base core and 72.9% of the derivative's
(specification, section 14.4).

No finished layout with the span unit is recorded yet. Runs 077 (base)
and 078 (derivative) built the head from empty build folders through the
detailed route (0 violations) and did not reach sign-off within their
session. Until a layout of the head is signed off, the signed-off layouts are those of section 17, whose RTL
is not that of the head.
