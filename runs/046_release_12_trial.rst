.. ----------------------------------------------------------------------------
.. 046_release_12_trial.rst  release 1.2 commit on runs 040 and 041's routes
.. ----------------------------------------------------------------------------

=====================================================================
Runs 046 and 047: commit 0695a8c signed off from the detailed route
=====================================================================

1. Runs
=======

``make signoff`` (run 046, base) and ``make NSP_VARIANT=small signoff``
(run 047, derivative) in clones at commit ``0695a8c``, each on a copy of
run 040's or 041's build folder with everything after the detailed route
taken out. Every stage up to the detailed route was kept, since its inputs
are unchanged from ``d96ea44``; the fill stage with the closing ECO, the
final report, the views, sign-off and the own scripts ran. These runs
are not the release builds: runs 048 and 049 build the same commit from
empty folders.

2. Derivative (run 047)
=======================

Sign-off ended::

    SIGNOFF PASS nsp-small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own script passed on its final database: ``RESET XSIM PASS``,
``CLOCK ROUTE PASS``, ``FANOUT PASS``, ``VT PASS: SLVT is 1.7% of
cells``, ``STAGE PASS``, ``FLOORPLAN PASS``, ``CLOCK PASS``, ``SCAN SHIFT
PASS``. The own clock report at SS::

    group                                pins   min ps  mean ps   max ps  skew ps
    clk registers                       11810    350.7    398.0    433.7     83.0
    reg_clk registers                     159    381.1    393.6    405.3     24.2
    SRAM lead on clk mean                   7     43.8     58.2     74.9     31.2
    reg_clk mean less clk mean              -4.4 ps

The ECO's SRAM step added three delay buffers and moved ``u_cbuf0``'s gate
input (FLW-1022); no flip-flop was on a branch net (FLW-1025). Its routed
hold round read +2.06 ps at once.

=================================  ============  ============
figure                             run 033       run 047
=================================  ============  ============
power, TT, workload                74.90 mW      57.19 mW
SRAMs (budget + view)              42.02 mW      24.45 mW
clock network                      7.70 mW       7.61 mW
leakage                            1.05 mW       1.05 mW
setup, SS                          +2.92 ps      +0.26 ps
hold, FF                           +3.24 ps      +2.06 ps
clock slew, TT (limit 60)          52.0 ps       51.6 ps
signal slew, SS (limit 320)        288.3 ps      305.0 ps
IR drop VDD / VSS                  0.94 / 1.08%  0.92 / 0.85%
SRAM lead (40 to 80 ps)            51.1 to 74.4  43.8 to 74.9
clk register spread, SS            87.7 ps       83.0 ps
=================================  ============  ============

The SRAM views took 3.45 mW against 21.02 mW in run 033, 17.57 mW less,
as predicted from the access counts (17.56 mW, run 035). The setup margin
is a quarter of a picosecond.

With the clocks running and no subband in flight (``make idle-power`` on
run 047's final netlist with its TT extraction, 10,000 idle cycles; 1.98%
of the pins without activity from the trace), the cells and SRAM views
take 7.71 mW, 28.71 mW with the 21 mW SRAM budget: 3.80 mW in the clk
tree, 2.26 mW in the sequencer, 0.90 mW of SRAM leakage.

3. Base (run 046)
=================

Its ECO moved three SRAM gate inputs (``u_pbuf``, ``u_ubuf``, ``u_vbuf``,
FLW-1022) after five delay buffers (FLW-1007), and found no flip-flop on a
branch net (FLW-1025). Its routed hold round 0 read -16.61 ps and sent
2,883 nets to the router again; round 1 read +0.95 ps. Sign-off ended::

    SIGNOFF FAIL nsp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

    clocks slew/func/TT fail 111.81 ps (at most 60), lanes[0].u_lane.operand_addend_shift[4]$_DFF_P_/CLK; 3 of 11969 pins over

Power was 57.02 mW (goal met), setup +1.97 ps at SS, hold +0.95 ps at FF,
IR drop 0.90% (VDD) and 0.76% (VSS), worst signal slew 319.2 ps at SS.
Two own scripts failed as well::

    CLOCK ROUTE FAIL: clknet_0_lanes\[0\].u_lane.accumulator\[0\].accumulator_clock routed 135.1 um against 57.3 um Steiner
    CLOCK FAIL: SRAM lead 29.5 ps outside 40 to 80 ps
    CLOCK FAIL: SRAM lead 29.4 ps outside 40 to 80 ps

    group                                pins   min ps  mean ps   max ps  skew ps
    clk registers                       11810    382.3    450.0    499.8    117.5
    reg_clk registers                     159    450.3    458.8    466.0     15.7
    SRAM lead on clk mean                   7     29.4     50.2     72.3     43.0

The clock route check reads the global route, before the ECO, so the
detour comes from the tree stage or global route of run 040, not from the
ECO. The ECO's own SRAM step had left every lead between 50.0 and 71.8 ps
on its estimate, before the routed hold round rerouted 2,883 nets. The
base outline is not closed at ``0695a8c``; the build from empty of the
same commit (run 048) was stopped in global route, and the derivative's
(run 049) was left running.

4. Causes in the base
=====================

The SRAM leads. The ECO's SRAM step delayed ``u_pbuf``, ``u_ubuf`` and
``u_vbuf`` (80.4, 77.7 and 77.8 ps) with one ``BUFx4`` each at the SRAM's
25 fF clock pin, which took 38 ps and left them at 42.3, 39.6 and 39.9 ps.
The next round moved each gate's input to an earlier tree net, and both
``u_pbuf``'s and ``u_ubuf``'s went to one net, ``delaynet_21_clk``,
although the two gates stand 163 um apart at the core's north-east and
south-east corners. A moved pin has no wire until the router runs, so the
step read 59.3 ps for both; after routing, the net's new branches made
both gates late (leads of 29.4 and 29.5 ps), and their late capture made
hold at the SRAMs' inputs fail by up to 16.6 ps, which sent 2,883 nets to
the router in the routed hold round. Run 050 tries the step with its
delay buffer at the gate's clock input and its moves limited to tree nets
within 40 um of the gate, one SRAM to a net.

The clock route. Global route took the west branch of
``clknet_0_lanes[0].u_lane.accumulator[0].accumulator_clock`` (root at
168.2, 58.7 um, leaves at 143 and 191 um) north on M5 to y = 98 um, west
on M6 and back down, 135.1 um against 57.3 um, 0.5 um over the check's
bound of twice the Steiner length plus 20 um; the nets of the same lane's
``accumulator[1]`` (128.8 against 57.2 um) and ``stage1_clock`` (146.5
against 66.7 um) took the same way and stayed under it. The detour lies
outside every SRAM; its cause in the global route was not found in this
session. The three flip-flops over the clock slew limit are below those
trees in ``lanes[0]``; whether the detour, the rerouting of the hold round
or both made their slew was not separated.
