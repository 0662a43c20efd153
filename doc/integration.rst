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
the run that they come from.

Run 020 is signed off by the ``signoff`` command, which ended ``SIGNOFF
PASS nsp: 28 passed`` on its final database, and every own check of the
project passes on it (section 13).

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
Their ports may arrive at most 40 ps apart at the block boundary, in either
direction (``clk`` before ``reg_clk`` or after it). The constraints add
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
domain. Each is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Both clocks must run while either
reset is low. The minimum lengths below are those of the Seamount-NSP
interface datasheet, section 6.2.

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
buffer, so both keep their streams west to east. The rules below follow
from the pins and the supply straps. No top has been built with them.

* Orientation R0 or MX only. MX keeps the streams on their sides and the
  M9 straps on the same x. MY and R180 would put the input stream east and
  swap the order of the ``VDD`` and ``VSS`` straps.
* The instances stand one above the other with their west edges on the
  same x, and that x places the block's ``VSS`` straps on the top's
  ``VSS`` straps (a multiple of 21.6 um from the top's grid origin).
* The lower instance in MX and the upper in R0 puts both ``clk`` pins at
  x = 125.0 um across one channel, so that one branch of the top's tree
  feeds both with equal wire. The register interfaces then face outward.
* The channel between them carries the clocks, resets, test and scan of
  both (76 pins). It should be at least one grid pitch (21.6 um) high, so
  that the top's M8 and M9 grid runs through it unbroken. This spacing has
  not been routed.

12. SRAM model
==============

The seven SRAMs use the platform's ``fakeram7_64x256`` view, which exists
at a typical corner only and carries no drawn layout beyond its LEF. The
constraints derate its delays by 10% either way. Every figure that rests on
it is an estimate: the memory read and write paths, the SRAM clock lead
(49.0 to 71.4 ps in run 020), its 42.01 mW of power, and the 3 mW per
SRAM of the drop analysis. Run 009's hold misses on its write-data pins at
FF do not appear in runs 012 to 016, 019 and 020; run 020's worst hold at
FF, +2.5 ps, is at the write data of ``u_cbuf1``'s SRAM, whose clock the
closing ECO delays most (run 018 missed there by 1.66 ps before the ECO
repaired hold after its routing).

13. Sign-off and open items
===========================

``make signoff`` at commit ``ec6b713`` built run 020 from an empty build
folder, from synthesis to the hand-off views, and ran sign-off on the final
database with ``--record``. Sign-off ended with this line::

    SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in both modes at every corner, routing is clean,
and power, IR drop and the layout against the netlist pass. DRC passes as
the command judges it. The margins are thin, and the table below gives
the smallest of them.

==================================  ========  ========  ========
figure                              run 020   run 016   limit
==================================  ========  ========  ========
setup at SS                         +2.6 ps   +1.3 ps   0
hold at SS                          +6.4 ps   +8.7 ps   0
hold at FF                          +2.5 ps   +1.2 ps   0
port registers from the clk mean    24.5 ps   45.4 ps   47.05 ps
worst slew (SS)                     319.2 ps  319.6 ps  320 ps
clock slew (TT)                     50.1 ps   43.5 ps   60 ps
SRAM clock lead on the clk mean     49.0 to   49.2 to   40 to
                                    71.4 ps   75.2 ps   80 ps
reg_clk mean after the clk mean     0.1 ps    12.5 ps   30 ps
==================================  ========  ========  ========

``signoff run signoff/nsp.toml --release`` on the same build at commit
``b2d7048`` ended ``SIGNOFF PASS nsp: 29 passed``, with its record check
finding every recorded figure within 2%. This is release 1.0.

Every own check of the project passes on the same database: the clock
report, the clock route check of its global route (0 of 1,761 clock nets
longer than twice their Steiner length plus 20 um), the stage rule, fanout,
SLVT share, floorplan, scan shift and four-state reset simulation.

The timing views reproduce the flat block at both corners within the
limits of section 9. They have not been read by a top-level run, and the
shift mode and the TT corner have no view.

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
