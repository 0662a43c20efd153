.. ----------------------------------------------------------------------------
.. 067_dependent_users.rst  thresholds for dependent users, both outlines
.. ----------------------------------------------------------------------------

===================================================================
Runs 067 to 069: routed slew in the ECO, both outlines from empty
===================================================================

1. Runs
=======

Commit ``217abe1`` replaces the copy bound of the pivot thresholds by a
lambda bound, a source bound, a span limit and a cap (specification,
section 7.4). The change lies in the sequencer's scalar command table (140
commands in phase G against 130) and adds 454 cells (81,066 synthesized
against 80,612). Latency, period, pass starts and every earlier test
vector are unchanged. Run 067 tried a change of the closing ECO on run
058's detailed route, and runs 068 and 069 built both outlines from empty
folders.

=====  ==========  ================================  ======================================  ==========
run    outline     commit                            result                                  whole run
=====  ==========  ================================  ======================================  ==========
067    base        ``44350e5`` on RTL ``0ff66ce``    ``SIGNOFF FAIL nsp``: lock only         1 h 24 min
068    base        ``217abe1``, ECO ``d456374``      ``SIGNOFF PASS nsp: 28 passed``         3 h 16 min
069    derivative  ``217abe1``, ECO ``d456374``      ``SIGNOFF PASS nsp-small: 28 passed``   2 h 57 min
=====  ==========  ================================  ======================================  ==========

Runs 068 and 069 are ``make signoff FLOW_ROUTE_CORES=7`` and ``make
NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7``, side by side from 23:25
UTC in clones at ``217abe1`` with empty build folders, the other stages at
the flow's eight threads. During their global routes the clones were
brought to ``d456374``, which changes only the closing ECO's inputs
(``flow/eco.tcl`` and the ECO section of ``flow/config.mk``), so that
every stage read the files of ``d456374``; the stage stamps of the earlier
stages are those of that commit as well.

======================  ==============  ==============
stage                   run 068 (base)  run 069 (der.)
======================  ==============  ==============
synthesis               3 min           3 min
global placement        11 min 25 s     11 min 48 s
clock tree              37 min 44 s     27 min 44 s
global route            18 min 22 s     16 min 34 s
detailed route          37 min 16 s     36 min 23 s
closing ECO and fill    42 min 10 s     38 min 55 s
whole make signoff      3 h 16 min      2 h 57 min
======================  ==============  ==============

2. Run 067: the routed rounds split slow signal nets
====================================================

Run 065's miss, two loads of ``net32386`` at 322.6 ps at SS, came from the
ECO itself. The split step left the parent net ``net21328`` alone::

    [INFO FLW-1034] ECO: net21328 worst load slew 293.2 ps, a macro holds the point (120.7, 26.5); not split

and the design step's repair_design then put the BUFx2 ``wire32387`` on it
(``RSZ-0038 Inserted 4 buffers in 9 nets``). Its new net, routed in the
ECO's main routing pass round the south SRAMs, first showed its slew on the
extraction of the routed rounds, which judged hold, SRAM leads and port
registers only. Commit ``44350e5`` lets each routed round also find signal
nets with a load over ``ECO_ROUTED_SLEW`` (300 ps) on that extraction and
put their slow loads behind a buffer, as the split step does, with a third
round for slew alone.

Run 067 is ``make signoff FLOW_ROUTE_CORES=7`` at that commit (RTL of
``0ff66ce``, the lock of that time) on a copy of run 058's build folder, so
that it redoes the closing ECO and what follows it (84 min 15 s)::

    [INFO FLW-1041] ECO: routed round 0, 6 signal nets with a load over 300 ps (worst 320.8 ps at _090997_/A2)
    [INFO FLW-1042] ECO: net32386 worst load slew 320.8 ps, 2 of 2 loads behind eco_split_30 at (114.8, 49.7)
    [INFO FLW-1020] ECO: routed round 1, worst hold 3.00 ps, 0 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 35.9 ps)
    [INFO FLW-1044] ECO: routed, worst signal load slew 297.9 ps at place25393/A, 0 signal nets over 300 ps

It ended ``SIGNOFF FAIL nsp (not signed off): 27 passed; failed: lock``,
because the locked testbench had meanwhile gained the cases of
``217abe1``. Every other check passed, electrical among them:

=========================  ===============  ===============
figure (base)              run 065          run 067
=========================  ===============  ===============
worst slew at SS           322.6 ps         297.9 ps
worst slew at TT / FF      298.6 / 289.9    289.0 / 285.1
setup at SS                +1.77 ps         +1.30 ps
hold at FF                 +2.70 ps         +3.00 ps
placed cells               93,871           93,890
wire length                899,874 um       899,696 um
=========================  ===============  ===============

The six split nets read 27.7 to 83.9 ps on the final extraction, and the
loads of ``net32386`` 34.2 and 34.3 ps. Every own script passed.

3. Runs 068 and 069: both outlines from empty
=============================================

Run 068 ended::

    SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and run 069::

    SIGNOFF PASS nsp-small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and both ``make`` commands exited 0, so every own script passed on the
final databases (``RESET XSIM PASS``, ``CLOCK ROUTE PASS``, ``FANOUT
PASS``, ``VT PASS``, ``STAGE PASS``, ``FLOORPLAN PASS``, ``CLOCK PASS``,
``SCAN SHIFT PASS``). The bench, run on the RTL, the synthesized and the
final netlists, passed the new edge cases in each.

The routed rounds of the closing ECO read::

    run 068  [INFO FLW-1020] ECO: routed round 0, worst hold -14.25 ps, 3 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 22.0 ps)
    run 068  [INFO FLW-1041] ECO: routed round 0, 3 signal nets with a load over 300 ps (worst 310.8 ps at _091330_/A2)
    run 068  [INFO FLW-1020] ECO: routed round 1, worst hold 1.60 ps, 0 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 22.0 ps)
    run 068  [INFO FLW-1043] ECO: net25452 worst load slew 300.7 ps, a macro holds the point (108.1, 29.4); not split
    run 069  [INFO FLW-1020] ECO: routed round 0, worst hold -3.61 ps, 1 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 19.9 ps)
    run 069  [INFO FLW-1044] ECO: routed, worst signal load slew 280.2 ps at _093173_/A, 0 signal nets over 300 ps

The base's net over 300 ps reads 300.7 ps at SS at sign-off, under the
limit of 320 ps. The figures against those of the thresholds of
``0ff66ce`` (runs 065 and 066, detailed routes of runs 058 and 059):

==================================  ===========  ===========  ===========  ===========  ==========
figure                              065 (base)   068 (base)   066 (der.)   069 (der.)   limit
==================================  ===========  ===========  ===========  ===========  ==========
power at TT, workload               57.03 mW     57.50 mW     57.74 mW     58.23 mW     60 mW
setup at SS                         +1.77 ps     +0.81 ps     +1.81 ps     +0.53 ps     0
hold at FF                          +2.70 ps     +2.29 ps     +3.47 ps     +3.04 ps     0
clock slew at TT                    57.1 ps      43.4 ps      54.0 ps      40.7 ps      60 ps
port registers from the clk mean    35.9 ps      22.0 ps      31.7 ps      21.6 ps      47.05 ps
worst slew at SS                    322.6 ps     300.7 ps     278.5 ps     280.2 ps     320 ps
static drop VDD / VSS               0.79/0.66%   0.81/0.68%   0.88/0.84%   0.81/0.85%   2%
SRAM lead on the clk mean           48.2-70.7    44.8-68.4    42.1-60.5    46.7-71.5    40-80 ps
reg_clk mean from the clk mean      -0.1 ps      +14.2 ps     -3.1 ps      -16.3 ps     30 ps
clk register spread at SS           227.8 ps     105.0 ps     103.5 ps     128.0 ps     (aim 60)
SLVT share                          2.3%         2.6%         2.1%         3.4%         32%
wire length                         899,874 um   902,832 um   842,071 um   853,926 um
==================================  ===========  ===========  ===========  ===========  ==========

On both builds at ``d456374``, ``signoff run --release`` ended ``SIGNOFF
PASS nsp: 29 passed`` and ``SIGNOFF PASS nsp-small: 29 passed``, with all
16 recorded figures within 2%, and ``make views-check`` (with
``NSP_VARIANT=small`` for the derivative) ended ``VIEWS PASS``, ``VIEW PASS
SS`` and ``VIEW PASS FF`` for each.

4. Own scripts and what is not settled
======================================

* ``make power-groups`` ended ``result PASS`` on both builds, ``make
  idle-power`` gave 8.14 mW (base) and 8.13 mW (derivative) from cells and
  SRAM views at TT, and ``make eco-markers`` found no router marker in
  either closing ECO.
* Setup is +0.81 ps (base) and +0.53 ps (derivative) at SS, thinner than
  in runs 065 and 066. The ECO's SLVT swap took 1,372 cells in run 069
  (WNS 0.5 ps on its extraction).
* Run 067's verdict is a fail of the lock check alone: its clone held the
  testbench before ``217abe1``, while the lock already held the new one.
