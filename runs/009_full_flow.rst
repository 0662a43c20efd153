.. ----------------------------------------------------------------------------
.. 009_full_flow.rst  the tree on the signal-wire estimate, and the closing ECO
.. ----------------------------------------------------------------------------

==========================================================
Run 009: a second tree estimate, and the closing ECO
==========================================================

1. Run
======

The frozen RTL (commit ``b4d9f4e``) went from an empty build folder (run
008's was lost with its machine) through synthesis and placement with the
flow of run 008, and then twice through the clock tree and global route,
side by side in two folders at 8 threads each:

* base: the tree built on the M5 clock-wire estimate of
  ``flow/parasitics.tcl``, as in run 008;
* trial: the tree built on the platform's signal-wire estimate
  (``NSP_CLOCK_WIRE=signal``, ``flow/cts_pre.tcl``, commit ``3bc6853``).
  The global router keeps only the tree's inner nets on the clock layers;
  the leaf nets, which drive the registers and hold most of the tree's
  wire, route on M2 to M4 like any signal net, where the M5 estimate is a
  third to a half too low in resistance.

The base was detailed-routed (section 2 gives the reason). Against run 008,
the route then goes through a closing ECO stage ahead of fill, and ``make
signoff`` records the sign-off run's figures. The full ECO
(``flow/eco.tcl``) was stopped in its detailed routing; the stage that
stands is a threshold-voltage swap (``flow/eco_swap.tcl``, section 5).

=========================  ============  ============
stage                      start         minutes
=========================  ============  ============
synthesis                  00:45         about 5
floorplan and placement    00:50         16
clock tree (both)          01:07         23 (base), 29 (trial)
global route (both)        01:37         41
detailed route (base)      02:21         88
full ECO (stopped)         03:50         23
swap ECO, first run        04:19         see 5.
swap ECO, second run       05:04         3
fill, final, GDS           05:07         8
sign-off run and checks    05:16         see 6.
=========================  ============  ============

Synthesis (79,914 cells), placement, the base tree (3,880 hold buffers,
TNS -4.70 ps) and the base global route (WNS -131.37 ps, TNS -33.64 ns,
1,174,383 um) repeat run 008 to the figure, and so did detailed routing's
first two iterations (42,578 and 7,429 violations).

2. The tree on the signal-wire estimate
========================================

From ``4_1_cts.log`` of each folder::

    base   FLW-0951 clk mean register arrival 454.4 ps
           FLW-0953 reg_clk mean 467.4 ps, clk mean 460.0 ps, after 11 root buffers
           FLW-0955 port registers: 0 delay buffers
           RSZ-0032 Inserted 3880 hold buffers.        tns max -4.70
    trial  FLW-0951 clk mean register arrival 496.2 ps
           FLW-0953 reg_clk mean 510.2 ps, clk mean 500.4 ps, after 12 root buffers
           FLW-0955 port registers: 16 delay buffers
           RSZ-0032 Inserted 6010 hold buffers.        tns max -0.30

At global route (``5_1_grt.log``, ``5_global_route.rpt``):

=====================================  ==================  ==================
global route                           base                trial
=====================================  ==================  ==================
wire length                            1,174,383 um        1,156,181 um
repair_design buffers                  1,174               920
setup endpoints before repair          1,707               1,090
setup after repair: WNS / TNS          -151.9 ps / -22.2 ns  -113.1 ps / -6.7 ns
hold buffers (RSZ-0064 in both)        85                  216
hold after repair: worst / TNS         -33.1 ps / -0.12 ns   -177.9 ps / -10.5 ns
final report: WNS / TNS                -131.37 ps / -33.64 ns  -115.25 ps / -9.91 ns
design area                            23,855 um2          23,938 um2
=====================================  ==================  ==================

The trial's setup is better by 16 ps and by a factor of 3.4 in total
negative slack, but its hold breaks: the worst hold path (a scan shift
path into ``lanes[0].u_lane.scalar_sources[54]``) has its capture clock
late by one net, ``delaynet_6_clk``, a net of the tree's delay buffers::

    delaybuf_6_clk/Y     (150.3, 65.7) um
    loads: lanes[1].u_lane.accumulator[0].u_gate.u_cell/CLK (122.2, 68.4)
           lanes[0].u_lane.accumulator[1].u_gate.u_cell/CLK (170.7, 58.2)
    73.53 fF, 220.6 ps of wire delay, 661.9 ps of slew at the second gate
    guides: M4 113, M5 99, M6 21 gcell boxes for a half perimeter of 59 um

so that every register below that gate is clocked about 200 ps late.
Hold repair at global route stopped at -177.9 ps. The base was routed;
the trial's setup gain is kept as a lead for the next run, with the
delay buffers' nets held to their half perimeter.

A route probe of the base tree with the clock layers opened to M2
(``MIN_CLK_ROUTING_LAYER=M2``) routed the clock nets to 44,855 um, 14,134
beyond their half perimeters (45,257 and 14,536 with the clock layers from
M5), and gave WNS -489.2 ps and hold -607.5 ps before repair, against
-240.2 and -18.1 ps: the clock layers stay at M5. Most of the length
beyond the half perimeter is that of multi-pin leaf nets (a Steiner tree of
12 pins is longer than its half perimeter), not detours.

3. Closing ECO, tried on the global route
=========================================

``make eco-trial`` runs the ECO on a copy of ``5_1_grt.odb`` with
estimated wires and without routing (``ECO_TRIAL``). Five trials ran
beside detailed routing; the first four each found a fault that is mended
in the committed script, and the fifth, after a change of form only, wrote
the same database as the fourth (the flow's checksum of it,
``0329a6ec023607dc131a``, twice):

* the setup repair stopped with ``GRT-0703`` (no route segment at a pin)
  when it took out a buffer whose net was new and had no route yet: setup
  repair now runs with ``-skip_buffer_removal``;
* the fill stage does not set the flow's barred cells, so hold repair used
  them, and 31 stream input ports then read as unbuffered: the ECO sets
  ``DONT_USE_CELLS`` first;
* a bracket fault in the port-buffer section;
* a cell whose master changed only in threshold voltage kept its pins but
  was routed again, and a cell whose pins were swapped kept its old wires:
  a cell is now compared by footprint and by the net on each pin.

The last trial's lines (estimated wires)::

    FLW-0983  5 late port registers moved to earlier clk leaf nets
    RSZ-0038  Inserted 8 buffers in 4 nets.            (slew)
    setup     -101.5 ps, 458 endpoints -> -80.8 ps, 80 endpoints
    RSZ-0032  Inserted 184 hold buffers.               hold +10.0 ps
    FLW-0987  shift-mode reset hold -65.7 ps at u_core_reset_sync.sync_stage1/D
    FLW-0979  6 delay buffers on the reset ports' shift-mode hold paths
    FLW-0980  4 input ports buffered (scan_in[6], [9], [11], [12])

On the global route the trial took setup from -101.5 ps and 458 endpoints
to -80.8 ps and 80 and hold to +10.0 ps. The trial does not route.

4. Detailed routing
===================

Detailed routing ran from 02:21 to 03:49 on 14 threads (``Took 5425
seconds``, peak 38.0 GB), with the same violations by iteration as run 008
(42,578, 7,429, 5,808, 205, 13, 2, 1). The one left is again a metal
spacing violation on M3, now on ``net18643`` at (160.47, 98.32) um.

5. The closing ECO on the routed block
======================================

The full ECO (``flow/eco.tcl``, commit ``fa01698``) ran at 03:50 inside
``make signoff``, on the extraction of the routed block. Its own lines::

    FLW-0983  5 late clk port registers moved to earlier leaf nets
              (u_output.m_axis_tlast 97.9 ps late in its second round)
    FLW-0973  16 clock delay buffers for early port registers
    FLW-0977  1 net with a routing violation to route again
    RSZ-0034  Found 56 slew violations.   RSZ-0038 Inserted 41 buffers in 57 nets.
    setup     -109.464 ps, 679 endpoints, TNS -14,983.6 ps
              -> -43.635 ps, 128 endpoints, TNS -1,635.1 ps
    hold      421 endpoints, worst -45.6 ps -> +10.0 ps, 670 hold buffers
    FLW-0987  shift-mode reset hold -36.3 ps at u_core_reset_sync.sync_stage1/D
              and 0.3 ps at u_reg_reset_sync.sync_stage1/D -> over 10 ps, 6 buffers
    FLW-0972  743 cells added, 3,805 nets to route again

The setup figure at its start equals the sign-off run's of run 008
(-109.5 ps), so the extraction and the sign-off timing agree here. Its
detailed routing then read 960,451 guides, every net's, and reported::

    Completing 60% with 2424534 violations.
    elapsed time = 00:12:40, memory = 44221.54 (MB).

with the log filling with repeated markers of one net (``_006806_`` at
(50.36, 43.61) on M3). It was stopped at 04:13. The cause is not known: the
router took the routed block's guides for every net rather than the
3,805 changed ones, and the wires that were kept did not hold it to them.
The full ECO stays in ``flow/eco.tcl`` for ``make eco-trial``; the stage
now runs ``flow/eco_swap.tcl``, which changes only threshold voltages.
On ``5_2_route.odb`` with estimated wires (a test session on the slow
corner) the swap took::

    FLW-0991 round 0, 1830 cells to SLVT, WNS -99.6 ps, TNS -2216.0 ps
    FLW-0991 round 1, 16 cells to SLVT, WNS -99.6 ps, TNS -2112.2 ps
    FLW-0993 1846 cells swapped to SLVT, SLVT 5.5%

from WNS -101.48 ps and TNS -9,197.8 ps. The worst paths are held by clock
skew and long wires, which a swap does not touch.

The swap stage then ran at 04:19 on the extraction of the routed block
(``5_3_fillcell.log``), at both corners::

    worst slack max -109.46      worst slack min -25.95      tns max -15119.54
    FLW-0990 ECO swap: 22 endpoints miss hold before, SLVT 3.5%
    FLW-0991 ECO swap: round 0, 2556 cells to SLVT, WNS -91.9 ps, TNS -3131.9 ps
    FLW-0991 ECO swap: round 1, 163 cells to SLVT, WNS -91.9 ps, TNS -2728.4 ps
    ...
    FLW-0991 ECO swap: round 7, 3 cells to SLVT, WNS -92.0 ps, TNS -2412.3 ps
    FLW-0992 ECO swap: hold round 0, 0 swaps taken back
    FLW-0993 ECO swap: 2841 cells swapped to SLVT, SLVT 6.6%
    worst slack max -91.99       worst slack min -25.95      tns max -2412.27

The 22 hold misses (worst -25.95 ps) are those of the flow's constraints,
in which ``scan_en`` is free, and are as before the swap.

That first run of the swap stage extracted the routed block in the
stage's own session, and ``extract_parasitics`` drops the router's patch
wires from the database it runs in. The block written after it had lost
them, and its sign-off run (``make signoff``, 04:19 to 04:59) failed on
them::

    FAIL  lvs   fail gds/wires: 19 wires, vias or pins of the database are
                missing from the GDS
    FAIL  drc   fail rule/V1.M2.EN.2: 26659 ...; rule/M3.S.6: 2958 ...;
                rule/M2.S.6: 499 ...; stock blocks have none
    OPEN  routing  rules/Min_Area/M2: 25979 ...; rules/Corner_Spacing/M3: 9052 ...
                note: no wire has a patch: extract_parasitics drops them,
                so write the database and the DEF before it
    SIGNOFF FAIL nsp (not signed off): 22 passed; failed: drc, lvs; open:
    routing, slack, clocks, electrical

The markers do not follow the swapped cells (of 12 sampled V1.M2.EN.2
markers, 11 lie on LVT cells). The stage now extracts in an openroad
session of its own on ``5_2_route.odb`` (commit ``5d6f5ee``) and ran again
from 05:04 with the same swaps (2,841 cells, WNS -91.99 ps, TNS -2.41 ns
on its extraction). The full ECO extracted in its own session too, before
its detailed routing: the patch wires that it dropped are the likely
cause of the 2.4 million violations, not yet shown by a run. It now
extracts a copy of the database in a session of its own; that change has
not been run.

6. Sign-off
===========

``make signoff`` (05:04 to 05:51) rebuilt the ECO, fill, the final stage
and GDS (05:07 to 05:15), wrote the hand-off views and ran ``signoff run
signoff/nsp.toml --record -j 8`` beside the project's own checks. The
flow's own report on the final layout (``6_finish.rpt``)::

    tns max -2367.74
    worst slack max -91.99
    clk period_min = 1032.99 fmax = 968.06

The verdict::

    SIGNOFF OPEN nsp (not signed off): 24 passed; open: routing, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The open checks' lines:

* slack: ``setup/func/SS: -0.091993 ns ... 68 of 25901 endpoints miss, by
  2.368 ns in all`` (run 008: -0.10946 ns, 682, 15.07 ns);
  ``output_setup/func/SS: -0.008306 ns`` (``u_core_reset_sync.sync_stage2``
  to ``m_axis_tvalid``); ``hold/func/FF: -0.007158 ns`` (6 SRAM write-data
  pins); ``hold/shift/SS: -0.090847 ns``, TT -0.067514 ns, FF -0.053883 ns
  (``rst_n`` to ``u_core_reset_sync.sync_stage1/D``), as in run 008.
* clocks: ``port_skew/func/SS/clk: 0.11387 ns (at most 0.04705)``, 13 of
  292 port registers; 0.094 ns at TT (10), 0.082 ns at FF (7).
* electrical: slew over 320 ps on 95 pins at SS (worst 370.9 ps), 20 at
  TT, 28 at FF; one pin 23.11 fF against 23.04 fF at FF; ``scan_in[6]``,
  ``[9]``, ``[11]`` and ``[12]`` without a buffer.
* routing: ``rules/Metal_Spacing/M3: 1 ... VSS and net18364 at 179.632
  91.784 um``, the violation that detailed routing left, as in run 008.

Passed, among others: lvs (7 of 7), drc (3 of 3; 89 of 442 windows,
46,778 markers in 18 unjudged rules, as in run 008), gatesim (20 of 20),
equiv, rtl, power (74.97 mW at TT), ir (VDD 0.896%, VSS 0.781%), mutants
(96.7% and 90.0%), coverage.

The project's own checks on the final layout: ``RESET XSIM PASS``,
``SCAN SHIFT PASS``, ``FANOUT PASS``, ``VT PASS: SLVT is 6.6% of cells``,
``FLOORPLAN PASS`` (its first verdict on a routed block; 94,553 cells,
58.2%), ``STAGE FAIL: 0 thin stages, 6 stages that do not close`` (44 in
run 008), and the clock report, unchanged by the swap::

    group                                pins   min ps  mean ps   max ps  skew ps
    clk registers                       11810    338.0    423.3    551.9    213.9
    reg_clk registers                     159    451.2    458.3    465.3     14.2
    SRAM lead on clk mean                   7     50.5     77.2    109.0     58.4
    reg_clk mean less clk mean              35.0 ps
    CLOCK FAIL: SRAM lead 109.0 ps outside 40 to 80 ps (and 91.1, 90.7)
    CLOCK FAIL: reg_clk and clk means 35.0 ps apart

``make signoff`` therefore ended with an error after every check had run.

7. Next fix
===========

* The full ECO again, now that it extracts outside its session: its
  timing on the extraction (setup -109.5 to -43.6 ps, hold to +10 ps, the
  reset synchronizer's shift-mode hold, port registers, slew) is the most
  this block has reached; the routing of its 3,805 nets is what failed.
  Run it first on a copy with a few changed nets.
* The tree on the signal-wire estimate (section 2), with the delay
  buffers of each branch placed at their loads and a check after global
  route that no tree net runs far beyond its half perimeter; it took setup
  TNS from -33.6 to -9.9 ns at global route.
* The scan inputs' buffers, in the scan stitching after placement, where
  the unbuffered ports come from.

8. Weaknesses found in this run
===============================

* The swap stage was written and run in this session. Its only test
  before the routed run was one session on the slow corner with estimated
  wires; it was run twice on the routed block, the first time with the
  patch wires lost (section 5).
* The full ECO has not routed cleanly on any block; ``make eco-trial``
  does not route, and the extraction change in it has not been run.
* The swap's hold guard uses the flow's constraints at the slow and fast
  corners, not the shift mode, and takes back only swaps on paths that
  miss by more than before.
* The trial tree was judged at global route only, on one netlist.
* The route probe's table of clock nets counts a multi-pin net's Steiner
  length beyond its half perimeter as excess; run 008's record read that
  as detour.
