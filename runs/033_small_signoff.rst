.. ----------------------------------------------------------------------------
.. 033_small_signoff.rst  derivative outline signed off, release 1.1
.. ----------------------------------------------------------------------------

============================================================================
Run 033: derivative outline, make signoff from an empty folder (release 1.1)
============================================================================

1. Run
======

``make NSP_VARIANT=small signoff`` in a fresh clone beside the locked
files, with ``build/`` a link to an empty folder, from 06:44 to 09:10 UTC
(2 h 27 min), every stage in this one invocation at the flow's thread
counts (8, and 14 for detailed routing and the fill stage).

The clone was made at commit ``db69be0``. While its placement ran, its
checkout was moved to ``b55d746``, which adds the closing ECO's ``sinks``
step and changes nothing else: ``git diff db69be0 b55d746`` touches
``flow/eco.tcl`` and the ECO section of ``flow/config.mk`` only. The stage
stamps of both commits were computed and are equal for every stage but
the closing ECO's (``eco.sha``), which the run reached at 08:12 and
computed from ``b55d746``. Every file that the run read is therefore that
of ``b55d746``, and the build is the one that ``b55d746`` makes from
empty. Its checkout then moved to ``1d6f4d3`` (``runs/signoff.csv`` and
run records only) for the release run.

Stage times from the flow's logs: synthesis 3 min 6 s, floorplan 53 s,
global placement 10 min 59 s, placement repair 6 min 31 s, detailed
placement 1 min 58 s, clock tree 24 min 54 s, global route 14 min 56 s,
detailed routing 21 min 34 s (violations 37,671, 6,908, 6,123, 160, 14, 3,
3, 0; peak 17.1 GB), fill stage with the closing ECO 24 min 19 s (peak
20.6 GB), final report 6 min 4 s. Up to the detailed route the databases
equal run 031's (``5_2_route.odb`` by checksum), and the closing ECO's
log equals run 034's line for line.

The closing ECO: ``u_hbuf0``'s clock buffer input moved from 295.7 to
282.5 ps, 4 SRAM clock delay buffers, 2 flip-flops moved from branch nets
to a leaf, 5 clock delay buffers for early port registers, 1 slew buffer,
6 hold buffers, 9 delay buffers on the reset ports' shift-mode hold
paths, routed hold round 0 at -1.81 ps and round 1 at +3.24 ps (1 more
hold buffer), 243 cells to SLVT (1.6%), setup WNS +2.9 ps.

2. Sign-off
===========

``signoff run signoff/nsp.toml -D variant=small -D suffix=-small -D
flow=build/flow-small --record`` (the ``make`` target ``signoff-run``)
ended::

    SIGNOFF PASS nsp-small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============================================
item                            run 033
==============================  ==============================================
die area (goal at most 34,600)  34,520.7 um2; core 33,706.7 um2
setup, SS / TT / FF             +2.92 ps / +176.4 ps / +229.9 ps
hold, SS / TT / FF              +7.5 ps / +6.7 ps / +3.24 ps
shift mode, setup SS / hold FF  +1,664 ps / +3.24 ps
port registers (clk, SS)        18.6 ps (at most 47.05)
clock slew, TT                  52.0 ps (at most 60)
signal slew, SS / FF            288.3 ps / 295.8 ps (at most 320)
capacitance                     14.95 fF (at most 23.04)
IR drop VSS / VDD               1.08% (7.59 mV) / 0.94% (6.55 mV)
power, TT, workload             74.90 mW (SRAMs 42.02, clock 7.70, leakage 1.05)
routing                         0 violations, 0 opens, 0 shorts, 834 mm
DRC                             258 rules, pass
LVS                             pass (traced; the kit has no LVS deck)
gate-level simulation           20 of 20
equivalence                     pass, with ``scan_en`` and ``test_mode`` at 0
mutants, all / control          96.7% / 90.0%
coverage, lines / branches      99.3% / 98.9%
cells                           79,907 synthesized
==============================  ==============================================

Its ``--record`` wrote 14 ``nsp-small`` rows into ``runs/signoff.csv``
beside release 1.0's ``nsp`` rows, committed in ``1d6f4d3``.

3. Own scripts
==============

Run on the final database by the same ``make``: ``RESET XSIM PASS``,
``CLOCK ROUTE PASS`` (its global route), ``FANOUT PASS``, ``VT PASS:
SLVT is 1.6% of cells``, ``STAGE PASS``, ``FLOORPLAN PASS``, ``CLOCK
PASS``, ``SCAN SHIFT PASS``. The clock report (SS)::

    group                                pins   min ps  mean ps   max ps  skew ps
    clk registers                       11810    358.7    405.7    446.4     87.7
    reg_clk registers                     159    402.0    413.2    423.4     21.4
    SRAM lead on clk mean                   7     51.1     64.5     74.4     23.3
    reg_clk mean less clk mean               7.4 ps

``make NSP_VARIANT=small views-check`` on the same build: ``VIEWS PASS``
(LEF 226.692 x 152.28 um with 399 pins, GDS outline equal; obstructions
M1 to M7 whole, M8 14 straps), ``VIEW PASS SS`` and ``VIEW PASS FF``,
every view at most 0.4 ps better and 0.0 ps worse than the block. Clock
latency from the ports with the assumed driver, block step (ps):

=========  ======  ======  ======  ======
clock      corner  min     mean    max
=========  ======  ======  ======  ======
clk        SS      311.98  405.74  475.77
reg_clk    SS      377.02  413.15  450.80
clk        TT      225.74  295.63  345.47
reg_clk    TT      284.23  311.11  338.85
clk        FF      177.89  234.26  277.41
reg_clk    FF      229.99  251.58  273.78
=========  ======  ======  ======  ======

4. Against the aims
===================

The clk registers' mean arrival at SS is 405.7 ps against release 1.0.1's
433.8 ps, and their range 358.7 to 446.4 ps against 390.2 to 473.2 ps:
the insertion delay is lower, as aimed. Their spread is 87.7 ps, above
the aim of 60 ps (release 1.0.1: 83.0 ps); the aim is not a bar, and the
port-register window (18.6 ps of 47.05) and every path pass with it.

5. State
========

Release 1.1 is cut from this run (section 6).

6. Release
==========

``signoff run signoff/nsp.toml -D variant=small -D suffix=-small -D
flow=build/flow-small --release`` in the same clone and build, at commit
``1d6f4d3``, from 09:11 UTC, ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nsp-small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found every recorded figure within 2% of the
``nsp-small`` rows. This is release 1.1. The two-instance fixture on its
views is recorded in ``runs/top2_033.rst``.
