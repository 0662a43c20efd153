.. ----------------------------------------------------------------------------
.. 058_pivot_thresholds.rst  both outlines from empty with the pivot thresholds
.. ----------------------------------------------------------------------------

=====================================================================
Runs 058 to 060: both outlines with the pivot thresholds
=====================================================================

1. Runs
=======

Commit ``0ff66ce`` replaces the pivot floor of the specification, section
7.4, by the pivot thresholds (floor, copy bound and residue allowance).
The change is in the scalar command table of the sequencer alone (130 new
commands in phase G) and adds 804 cells (80,612 synthesized against
79,808). Latency, period, pass starts and every earlier test vector are
unchanged.

``make signoff FLOW_ROUTE_CORES=7`` (run 058, base) and ``make
NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7`` (run 059, derivative) ran
side by side from 11:42 UTC, each in a clone of its own at ``0ff66ce`` with
an empty build folder. The flow's files were those of release 1.2
(``313fc8b``) with the comments of ``flow/config.mk`` rewritten at
``c318308``. Detailed routing and the closing ECO's routing ran at seven
threads each, the other stages at the flow's eight.

======================  ==============  ==============
stage                   run 058 (base)  run 059 (der.)
======================  ==============  ==============
synthesis               4 min 41 s      4 min 32 s
global placement        13 min 54 s     15 min 25 s
clock tree              42 min 49 s     37 min 54 s
global route            28 min 6 s      23 min 36 s
detailed route          54 min 49 s     52 min 29 s
closing ECO and fill    56 min 37 s     58 min 22 s
whole make signoff      (see 3)         4 h 6 min
======================  ==============  ==============

Global route ended with setup at -0.25 ps (base) and +0.04 ps (derivative)
at SS on the flow's estimate, against -0.05 and +0.23 ps in runs 052 and
053, and both detailed routes with 0 violations.

2. Run 059: the derivative
==========================

Run 059 ended::

    SIGNOFF PASS nsp-small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make NSP_VARIANT=small signoff`` exited 0, so every own script passed
on its final database (``RESET XSIM PASS``, ``CLOCK ROUTE PASS``, ``FANOUT
PASS``, ``VT PASS: SLVT is 2.1% of cells``, ``STAGE PASS``, ``FLOORPLAN
PASS``, ``CLOCK PASS``, ``SCAN SHIFT PASS``).

=================================  ===========  ===========  ==========
figure (derivative)                run 057      run 059      limit
=================================  ===========  ===========  ==========
power at TT, workload              56.76 mW     57.74 mW     60 mW
setup at SS                        +0.60 ps     +1.81 ps     0
hold at FF                         +4.93 ps     +3.47 ps     0
clock slew at TT                   40.8 ps      53.98 ps     60 ps
port registers from the clk mean   24.8 ps      31.7 ps      47.05 ps
worst slew                         285.7 ps     278.5 ps     320 ps
static drop VDD / VSS              0.94/0.78%   0.88/0.84%   2%
SRAM lead on the clk mean          45.9-65.5    42.1-60.5    40-80 ps
reg_clk mean from the clk mean     +1.6 ps      -3.1 ps      30 ps
clk register spread at SS          73.8 ps      103.5 ps     (aim 60)
wire length                        824,069 um   842,071 um
=================================  ===========  ===========  ==========

The closing ECO's first routing ended with 479 router markers, and its
routed round 0 found hold at -4.60 ps and two SRAM leads outside 42 to
78 ps (``u_hbuf0`` 85.7 ps, ``u_vbuf`` 42.2 ps) and rerouted 32 nets;
round 1 ended at +3.47 ps with every lead inside.

3. Run 058: the base
====================

Run 058 ended, after 4 h 20 min::

    SIGNOFF FAIL nsp (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with 57.04 mW, setup +1.79 ps at SS and hold +2.20 ps at FF. Every own
script passed (the own clock report with SRAM leads of 56.7 to 70.6 ps).
The two misses::

    fail slew/func/SS: 3 pins over; worst _132583_/A 0.3518 ns (at most 0.32), eco_split_3132383/A 0.3496 ns (at most 0.32)
    fail slew/func/TT: 133.89 ps (at most 60), u_ubuf.ram_address[1]$_DFFE_PP_/CLK; 2 of 11991 pins over
    fail port_skew/func/SS/clk: 0.059118 ns (at most 0.04705), u_ubuf.ram_address[1]$_DFFE_PP_/CLK at 0.4935, mean 0.4344; 3 of 291 port registers over

All three trace to steps of the closing ECO that place a cell or move a
pin before its wire exists, read on run 058's final database:

* ``net25393`` (a BUFx10 at (80.9, 17.6) um driving ten scan-enable pins)
  read 291.3 ps at its one far load, east of an SRAM. The split step's
  point halfway lay on the SRAM, and the nearest free point was the SRAM's
  east edge, beside the load, so the BUFx12 cut no wire and added its
  input to the long one (349.6 ps at SS after the ECO).
* ``hold32494`` and ``hold32648`` are BUFx2 hold buffers of the ECO's hold
  repair, put at their drivers west of the same SRAM. They drive INVx1
  loads 72.2 and 66.9 um away (351.8 and 326.7 ps at SS).
* The clock step moved the clock pins of ``u_ubuf.ram_address[1]`` and
  ``[5]`` (43.9 ps after the clk mean at SS on the ECO's extraction) to
  ``clknet_leaf_192_clk_regs`` by its driver's arrival. Routed, the new
  wire made 133.9 ps of clock slew at TT and put the register 59.1 ps
  after the mean.

Three commits mend these steps. ``1403bb6`` moves a new hold buffer that
stands more than 40 um from its loads beside them, after each hold
repair, when its input's driver is at least as strong (FLW-1035). Tried
on run 058's final database, it finds and moves both hold buffers.
``d8b5fa7`` lets a late port register move its clock pin only to a tree
net within 20 um. The move of a clock gate's input, which brought
``u_hbuf1``'s write gate 85.5 ps earlier in this run, keeps its reach.
``4439fd1`` splits a net whose buffer point an SRAM holds only when it
reads 304 ps or more (5% under the limit). ``1403bb6`` had left every
such group whole, and its ECO session on run 058's detailed route then
kept ``net22596`` and ``net22727`` (350.6 and 366.6 ps) unsplit, which run
058's buffers on the SRAM's north edge had mended. Where the buffer lands
on such an edge cannot tell the split of ``net25393`` from those, so the
rule goes by the net's own slew: ``net25393`` (291.3 ps) stays whole.

4. Run 060: the base through the mended ECO
===========================================

``make signoff FLOW_ROUTE_CORES=7`` in a third clone at ``4439fd1``, with a
copy of run 058's build folder, so that the stage stamps redo the closing
ECO and what follows it from run 058's detailed route. Two earlier starts
at ``1403bb6`` and ``d8b5fa7`` were stopped within their first ECO steps.
It started at 16:05 UTC and was stopped in its closing ECO, so it has no
result. Its log showed the mended steps at work: 12 nets left whole with
their buffer point on an SRAM (``net25393`` among them, at 291.3 ps) and
115 hold buffers moved beside their loads, whose drivers now take the
long wires.

5. Not done
===========

* At ``ce04951``, on run 059's build, ``signoff run --release`` (with the
  derivative's ``-D`` options) ended ``SIGNOFF PASS nsp-small: 29
  passed``, all 16 recorded figures within 2%. It did not run on the base,
  whose ``nsp`` rows of ``runs/signoff.csv`` are still run 056's.
* ``make NSP_VARIANT=small eco-markers`` on run 059 ended ``ECO MARKERS
  PASS: none of 479 markers is real`` and ``ECO MARKERS GDS PASS``.
* ``make idle-power`` and ``make power-groups`` did not run on runs 058
  and 059. ``make views-check`` ran on run 059's views only (``VIEWS
  PASS``, ``VIEW PASS SS``, ``VIEW PASS FF``).
