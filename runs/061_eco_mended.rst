.. ----------------------------------------------------------------------------
.. 061_eco_mended.rst  both outlines through the mended closing ECO
.. ----------------------------------------------------------------------------

==============================================================
Runs 061 to 066: both outlines through the mended closing ECO
==============================================================

1. Runs
=======

Each run is ``make signoff FLOW_ROUTE_CORES=7`` (base) or ``make
NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7`` (derivative) in a clone of
its own, with a copy of the build folder of run 058 (base) or run 059
(derivative). The RTL and every stage up to the detailed route are those of
``0ff66ce``, so the stage stamps redo the closing ECO and what follows it
from those runs' detailed routes. Two runs went side by side each time,
with seven routing threads each.

=====  ===========  =======  ====================================  ============
run    outline      commit   result                                whole run
=====  ===========  =======  ====================================  ============
061    base         f722aa4  ``SIGNOFF FAIL nsp``: electrical,     1 h 25 min
                             clocks
062    derivative   f722aa4  ``SIGNOFF PASS nsp-small: 28 passed`` 1 h 21 min
063    base         594aebb  ``SIGNOFF FAIL nsp``: electrical      1 h 24 min
064    derivative   594aebb  ``SIGNOFF PASS nsp-small: 28 passed`` 1 h 17 min
065    base         b7731e7  ``SIGNOFF FAIL nsp``: electrical      1 h 25 min
066    derivative   b7731e7  ``SIGNOFF PASS nsp-small: 28 passed`` 1 h 20 min
=====  ===========  =======  ====================================  ============

Commit ``f722aa4`` carries the ECO of ``4439fd1`` (section 3 of the record
of runs 058 to 060). Runs 062, 064 and 066 gave the derivative the same
figures as run 059, every recorded figure of the report equal but the RTL
simulation's time: the ECO's logs show no hold buffer more than 40 um
from its loads, no late ungated port register (the latest 31.7 ps after
the clk mean on the routed extraction) and the same routed rounds (hold
-4.60 ps, 32 nets, then +3.47 ps).

2. Run 061: hold buffers beside their loads
===========================================

Run 061 ended::

    SIGNOFF FAIL nsp (not signed off): 26 passed; failed: electrical, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 2 pins over; worst hold32860/A 0.398 ns (at most 0.32), hold32582/A 0.3364 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.07926 ns (at most 0.04705), u_ubuf.ram_address[1]$_DFFE_PP_/CLK at 0.5133, mean 0.434; 3 of 291 port registers over

with 57.01 mW, setup +0.95 ps at SS and hold +2.74 ps at FF. Read on its
final database:

* The hold step moved 115 hold buffers beside their loads (FLW-1035). In
  a chain, ``hold32558`` went first, then ``hold32860`` beside it, so that
  their first driver, a BUFx3, drove 96.5 um of wire; ``hold32582``'s
  BUFx3 driver drove 105 um.
* The clock step found no tree net within 20 um of the two u_ubuf address
  registers (43.9 ps late) that arrived earlier, and moved them between
  ``clknet_leaf_186_clk_regs`` and ``clknet_leaf_187_clk_regs``, which
  arrive with their own leaf (480.0 against 479.5 ps). Routed, they lay
  79.3 and 79.2 ps after the clk mean at SS.
* ``u_output.port_valid`` lay 47.3 ps after the mean (47.6 ps in run
  058). The ECO's port registers took, on the output side, only the start
  of each output port's worst path, and this register drives
  ``m_axis_tvalid`` behind another one's.

Commit ``557f52e`` put the hold buffers halfway between driver and loads
and sized up those whose own wire stayed over 40 um, let a late ungated
register's clock pin move only to a net that arrives 10 ps earlier, and
otherwise moves its leaf buffer's input to an earlier tree net within
80 um; the routed rounds judge the port registers at 40 ps after the
mean as well. Commit ``594aebb`` takes every register in the output
ports' fanin: on run 061's final database that set equals sign-off's 291
port registers of clk, but for the two reset synchronizers' first stages,
which the ECO keeps since the reset ports have budgets, and the stream
input's clock gate, whose registers count instead.

3. Run 063: hold buffers halfway
================================

Run 063 ended::

    SIGNOFF FAIL nsp (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 2 pins over; worst _090997_/A2 0.3201 ns (at most 0.32), _091585_/A2 0.3201 ns (at most 0.32)

with 57.03 mW, setup +1.78 ps at SS and hold +2.71 ps at FF. ``clocks``
passed: the port registers lay at most 35.9 ps after the clk mean at SS
(``u_output.port_valid``), as the ECO's last routed round had read on its
own extraction, and the clock slew was 57.1 ps at TT (limit 60).

The clock step moved ``u_output.port_valid`` to ``clknet_leaf_104_clk_regs``
and the input of ``clkbuf_leaf_186_clk_regs`` to an earlier tree net
(FLW-1040). Routed, the u_ubuf registers still lay 48.0 ps after the mean,
and the routed round moved that input once more, after which they came
inside 40 ps.

The two pins over the limit are the loads of ``net32386``, 91 um of wire
from ``wire32387``, a BUFx2 of the flow's repair. Read with sign-off's
extraction at SS, its wire grew from 29.7 fF in run 061 to 34.5 fF, and
the slew at its loads from 268.7 to 320.1 ps; the ECO touched none of its
cells. The halfway step had put 95 hold buffers at two points beside the
SRAMs along the net's path, (89, 35) and (125, 48) um, and these were
taken for the cause of the longer route. Commit ``b7731e7`` therefore
leaves each new hold buffer where repair put it and sizes one whose
farthest load stands more than 40 um away to a BUFx4: on run 058's final
database the step sizes the two hold buffers that missed there (72.2 and
66.9 um). Run 065 shows that the crowding was not the cause (section 4).

4. Runs 065 and 066
===================

Run 065 ended::

    SIGNOFF FAIL nsp (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 2 pins over; worst _090997_/A2 0.3226 ns (at most 0.32), _091585_/A2 0.3225 ns (at most 0.32)

with 57.03 mW, setup +1.77 ps at SS, hold +2.70 ps at FF, clock slew
57.1 ps at TT and the port registers within 35.9 ps of the clk mean at
SS. Every own script passed on its final database (``RESET XSIM PASS``,
``CLOCK ROUTE PASS``, ``FANOUT PASS``, ``VT PASS: SLVT is 2.3% of
cells``, ``STAGE PASS``, ``FLOORPLAN PASS``, ``CLOCK PASS`` with SRAM
leads of 48.2 to 70.7 ps and the reg_clk mean 0.1 ps before the clk
mean, ``SCAN SHIFT PASS``), and ``make views-check`` on its views ended
``VIEWS PASS``, ``VIEW PASS SS`` and ``VIEW PASS FF``. The ECO sized 68
new hold buffers to BUFx4 and moved none.

The two pins are the loads of ``net32386`` once more. With sign-off's
extraction at SS its wire is 34.5 fF, as in run 063, against 29.7 fF in
run 061, so the halfway moves of run 063 were not the cause. What makes the route longer is not
found. Read from the two final databases by a short odb script, its route
runs round the SRAMs between driver and loads (91 um
apart): 155.4 um on M2 to M7 in run 061 (16.7 um on M7), 175.2 um on M2
to M6 in run 065, more of it on M5 and M6. One
change that runs 063 and 065 share and run 061 lacks was read and ruled
out: the clock step moved the input of ``clkbuf_leaf_186_clk_regs`` to
an earlier tree net, but that buffer stands at (199.9, 10.0) um and its
new driver ``delaybuf_13_clk`` at (212.5, 57.5) um, east of the net,
whose wire runs from (161, 27) to (70, 26) um. The split step
(ECO_SPLIT_SLEW, 280 ps) did not take the net: run 061's final database
reads 268.7 ps there with sign-off's extraction, and the ECO's own
reading before its changes was not logged.

Run 066 ended ``SIGNOFF PASS nsp-small: 28 passed`` with run 059's
figures, and every own script passed. On its views ``make
NSP_VARIANT=small views-check`` ended ``VIEWS PASS``, ``VIEW PASS SS``
and ``VIEW PASS FF``. Its ``--record`` rows equal run 059's, so
``runs/signoff.csv`` is unchanged. ``make NSP_VARIANT=small
eco-markers`` ended ``ECO MARKERS PASS: none of 479 markers is real`` and
``ECO MARKERS GDS PASS``. At commit ``ba1676e``, on its build,
``signoff run signoff/nsp.toml -D variant=small -D suffix=-small -D
flow=build/flow-small --release`` ended ``SIGNOFF PASS nsp-small: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
all 16 recorded figures within 2%.

On run 066's final netlist ``make idle-power`` (with ``POWER_SIGNOFF`` and
``POWER_NETLIST`` of the derivative's build) gave 7.857 mW from cells and
SRAM views at TT, 28.857 mW with the 21 mW SRAM budget, 1.97% of the pins
without idle activity (run 057: 28.70 mW); ``make power-groups`` ended
``result PASS``, its sum agreeing with sign-off's 57.735 mW. Neither ran on
the base.

5. Not done
===========

* The base outline is not signed off with the pivot thresholds. The next
  steps: compare ``net32386``'s route in runs 061 and 065 with the cells
  and nets that the ECO changed along it, and judge signal slew over
  300 ps in the ECO's routed rounds, where the extraction of the routed
  result shows it, as they already judge hold, SRAM leads and port
  registers.
* ``signoff run --release`` did not run on the base, whose ``nsp`` rows
  of ``runs/signoff.csv`` are still run 056's (release 1.2).
* ``make idle-power`` and ``make power-groups`` did not run on the base
  runs.
* ``make eco-markers`` did not run on the base runs.
