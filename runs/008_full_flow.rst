.. ----------------------------------------------------------------------------
.. 008_full_flow.rst  synthesis to GDS and the first full sign-off run
.. ----------------------------------------------------------------------------

=====================================================
Run 008: synthesis to GDS and the first sign-off run
=====================================================

1. Run
======

The frozen RTL (commit ``b4d9f4e``) went from synthesis to the clock tree
with the flow of commit ``4a72272`` and from global route on with the flow
of commit ``d7c332a``, in an empty build folder (the build folder of run
007 was lost with its machine). Against run 007:

* ``flow/grt_layers.tcl`` sets the routing layers' capacity at global
  route, so that a change there leaves placement alone. A table that took
  capacity off M2 and M3 was tried and withdrawn (section 3); the stage
  runs with the platform's 0.25 on every layer, as in run 007.
* Detailed routing stops after its sixth iteration
  (``DETAILED_ROUTE_END_ITERATION = 6``), so that fill, GDS and the full
  sign-off run fit in one working session.
* The route probe (``scripts/route_probe.tcl``) prints each clock net's
  routed length against the half perimeter of its pins.

The stages ran one after another at a fixed thread count (8, and 14 for
detailed routing). The machine was about twice as fast as run 007's on the
same work (global route's pin access 226 s against 586 s, its route 497 s
against 1,049 s, to the same wire length).

=========================  ============  ============
stage                      start         minutes
=========================  ============  ============
synthesis                  18:06         4
floorplan                  18:10         2
placement                  18:12         24
clock tree                 18:37         27
global route               19:24         50
detailed route             20:14         see 5.
=========================  ============  ============

A first global route, started at 19:04 with the lower-layer table, was
stopped in its 27th extra overflow round when the route probe (section 3)
showed what that table did to the clocked block.

2. Synthesis, placement, clock tree and global route
====================================================

Synthesis (79,914 cells), placement (after detailed placement WNS -3.78 ps,
TNS -33.43 ps), the clock tree (3,880 hold buffers, WNS -1.53 ps,
TNS -4.70 ps, reg_clk mean 467.4 ps on a clk mean of 460.0 ps) and global
route repeat run 007 to the figure. From ``5_1_grt.log`` and
``5_global_route.rpt``::

    Took 226 seconds: pin_access
    [INFO GRT-0018] Total wirelength: 1174383 um
    [INFO RSZ-0038] Inserted 1174 buffers in 613 nets.
    [INFO RSZ-0094] Found 1707 endpoints with setup violations.
    Took 264 seconds: repair_timing ... -setup -max_iterations 300 -verbose
    [INFO RSZ-0046] Found 593 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 85 hold buffers.
    Took 1262 seconds: repair_timing ... -hold -verbose
    tns max -33642.37
    worst slack max -131.37
    clk period_min = 1072.36 fmax = 932.52
    Design area 23855 um^2 58% utilization.

3. Trial: less capacity on M2 and M3 at global route
====================================================

Run 007's global route used M2 54%, M3 50%, M4 42%, M5 27%, M6 17% and M7
4% of its capacity, and its detailed routing left 42,578 violations after a
first iteration of 53 minutes. The platform's one adjustment (0.25 on M2 to
M7) is set at the floorplan and kept in the database, where placement's
routability loop reads it, so the trial table (0.55, 0.45, 0.30 and 0.20 on
M2, M3, M4 and M5 to M7) went into the global route stage only. The route
probe (global route without pin access or repair) judged it:

==============================  ===============  ===============
probe                           platform table   trial table
==============================  ===============  ===============
``3_3_place_gp.odb``, M2 demand  353,260          231,578
M3 demand                       388,658          309,932
wire length                     976,467 um       1,027,921 um
extra overflow rounds           10               16
``4_cts.odb``, wire length      1,077,636 um     1,188,382 um
extra overflow rounds           15               25
setup WNS / TNS before repair   -240.2 / -48.5   -1408.6 / -1550.3 ns
hold worst slack                -18.1 ps         -468.6 ps
clk registers min / mean / max  391 / 474 / 542  509 / 647 / 1035
==============================  ===============  ===============

On the placed block the table moved a third of M2's demand up for 5% more
wire; on the clocked block, with the tree and its 3,880 hold buffers, the
upper layers could not take it: the worst path runs through two nets of 84
and 76 fF with 350 to 980 ps of slew, and the
clock arrivals rose by up to 490 ps. The global route stage with the table
was still in its overflow rounds (27th) when it was stopped. The table went
back to the platform's (commit ``dcdd061``).

4. The routed clock tree
========================

The probe's new table of clock nets (routed length against the half
perimeter of the pins) on ``4_cts.odb`` with the platform's table: 1,728
clock nets, 45,257 um routed, 14,536 um beyond their pins' half
perimeters. The nets that run furthest beyond are the first nets below the
clock gates of the Gram store (``clknet_0_u_gram...entry_clock``: 5 pins,
48 to 53 um of half perimeter, 119 to 185 um routed on M5 to M7) and the
root's delay chain::

    net                                  pins  hpwl um  routed um  by layer
    clknet_0_u_gram.storage_row[7].storage_column[1].stored.entry_clock
                                            5     52.5      185.4  M5 128, M6 42, M7 13
    delaynet_52_clk                         2     82.9      147.4  M5 100, M6 47
    clknet_4_8__leaf_clk_regs              12     76.5      135.2  M5 73, M6 38, M7 21

The ``clk`` port (125, 0) feeds ``clkbuf_0_clk`` at (134, 90) and the
delay chain, whose first buffer stands at (160, 1) and whose second at
(127, 50): the chain that balances the branches zigzags across the south
half of the core instead of standing at the pin. Leaf nets below the Gram
store's gates route on M2 to M4 although the clock layers start at M5;
the tree's wire estimate takes M5 for every clock net.

5. Detailed routing
===================

Detailed routing started at 20:14 on 14 threads from ``5_1_grt.odb`` and
ended at 21:58 (``Took 6188 seconds``, peak 37.7 GB of the machine's 47 GB;
a swap file was on the machine as a guard and was not needed). The bound of
six iterations stopped it on iteration 6, with one violation left. The
first iteration repeats run 007's to the figure, by type and layer::

    [INFO DRT-0199]   Number of violations = 42578.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    413      0    350      0    116      0     79      0
    EOL                  0   2302      0    603      0    304      0     49      0     35      0      9
    Metal Spacing      203    993      0   2398      0    614      0    309      0    216      0     30
    Recheck             20   5275      0   3614      0    994      0    258      0     73      0     19
    Short                0   4044    154   1067     19    861     75    428     25    353      9     42
    eolKeepOut           0  11838      0   1990      0   1632      0    582      0    150      0     33

=========  ===========  =========
iteration  violations   minutes
=========  ===========  =========
0          42,578       22.3
1          7,429        33.0
2          5,808        25.0
3          205          13.8
4          13           4.8
5          2            0.5
6          1            0.4
=========  ===========  =========

The one left (``5_route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: net:net18364 net:VSS
        bbox = (179.6250, 91.7830) - (179.6400, 91.7840) on Layer M3

Routed wire 946,905 um and 1,114,954 vias. The first iteration's
violations sit on M2 (eolKeepOut and Recheck most), where the cells' pins
are reached; the route converged once the router raised its cost of
violations (iteration 3), so run 007's 53-minute first iteration was not a
sign that the block would not route.

6. Fill, GDS and the sign-off run
=================================

Fill, the final stage and the GDS took 7 minutes (21:58 to 22:05). The
flow's own report on the final layout (``6_finish.rpt``, its own
extraction)::

    tns max -15073.79
    worst slack max -109.46
    clk period_min = 1050.46 fmax = 951.96
    Design area 23855 um^2 58% utilization.

``make signoff`` then ran ``signoff run signoff/nsp.toml`` beside the
project's own checks on the final layout, from 22:05 to 22:35. The
verdict::

    SIGNOFF FAIL nsp (not signed off): 10 passed; failed: gatesim, equiv, rtl,
    crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners,
    parasitics; open: structure, routing, slack, clocks, electrical, record;
    not applicable: frozen, rebuilt, levels, faults

Every check in the ``failed`` list failed only on its pending row, which
said that no routed block existed yet ("nothing fails under the pending
row ...: remove the row"): each of them passed on the final layout. The
rows were removed. The checks' own notes that bound what they judged:

* drc: "the deck ran on 89 of the die's 442 windows"; "46778 markers lie
  in 18 rules that stock blocks break too, and are not judged"; the SRAMs
  are black boxes taken as their LEF pins.
* lvs: "asap7 has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted".
* power and ir: the SRAMs' power is what Liberty and the configured
  3 mW state; activity from a run without cell delays.
* antenna: "the kit has no antenna rules".
* equiv and rtl: compared with ``scan_en`` and ``test_mode`` at 0.

What stays open, from the run's lines:

* structure: ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant.
  The register interface answers OKAY or SLVERR only, so bit 0 of each
  response is 0 by design; both are now listed under ``[[allow]]`` with
  that reason.
* routing: ``rules/Metal_Spacing/M3: 1 ... VSS and net18364 at 179.632
  91.784 um``, the one violation that detailed routing left.
* slack: ``setup/func/SS: -0.10946 ns ... 682 of 25901 endpoints miss, by
  15.07 ns in all``; ``output_setup/func/SS: -0.008218 ns``
  (``u_core_reset_sync.sync_stage2`` to ``m_axis_tvalid``);
  ``hold/func/FF: -0.007158 ns`` (6 SRAM write-data pins);
  ``hold/shift/SS: -0.090847 ns`` (``rst_n`` to
  ``u_core_reset_sync.sync_stage1``, also at TT and FF).
* clocks: ``port_skew/func/SS/clk: 0.11387 ns (at most 0.04705)``,
  13 of 292 port registers over; 0.094 ns at TT and 0.082 ns at FF.
* electrical: slew over 320 ps on 94 pins at SS (worst 370.9 ps), 19 at TT
  and 28 at FF; one pin 23.05 fF against 23.04 fF at FF; ``scan_in[6]``,
  ``[9]``, ``[11]`` and ``[12]`` reach logic without a buffer.
* record: ``runs/signoff.csv`` had no row; a second run with ``--record``
  wrote it (section 7).

The project's own checks in the same ``make signoff``:

=================================  =========================================
check                              result on the final layout
=================================  =========================================
four-state reset simulation        ``RESET XSIM PASS``
scan shift simulation              ``SCAN SHIFT PASS``, 16 chains, 125 of 125
                                   clock gates at enable 0 while shifting
fanout after cloning               ``FANOUT PASS`` (24 loads at most)
threshold voltage share            ``VT PASS: SLVT is 3.5% of cells``
stage rule                         ``STAGE FAIL``: no stage below 612 ps,
                                   44 stages that miss setup
clock report                       ``CLOCK FAIL``: SRAM lead up to 109.0 ps
                                   (40 to 80), reg_clk mean 35.0 ps after
                                   the clk mean
floorplan check                    stopped with an error (below)
=================================  =========================================

The clock report on the final layout (``6_final.spef``)::

    group                                pins   min ps  mean ps   max ps  skew ps
    clk registers                       11810    338.0    423.3    551.9    213.9
    reg_clk registers                     159    451.2    458.3    465.3     14.2
    SRAM lead on clk mean                   7     50.5     77.2    109.0     58.4
    reg_clk mean less clk mean              35.0 ps
    s_axis_ input registers               131    393.2    395.5    455.6     62.3
    m_axis_ output registers              130    425.5    428.7    521.2     95.7

The floorplan check (``scripts/check_floorplan.tcl``) printed its outline,
macro, pin and scan-chain sections (94,553 cells, 58.2%; 16 chains of 157
to 788 flip-flops, each in one domain) and then stopped where it looks for
signal wires on M8 and M9::

    Error: check_floorplan.tcl, 460 Invalid method. Must be one of: ... getShape getSegment ...

``dbWire`` has no ``getShapes`` in this OpenROAD. The check had only run on
placed databases, which have no wires; on the routed block it is a miss
until that section reads the wires another way.

7. The recorded run
===================

The same final layout was then run once more with ``--record``
(``signoff run signoff/nsp.toml --record -j 8 --out
build/signoff/nsp_record``, 22:37 to 23:05), which writes the figures of
``runs/signoff.csv``. Its verdict line::

    SIGNOFF OPEN nsp: 24 passed; open: routing, slack, clocks, electrical;
    N/A: frozen, antenna, rebuilt, levels, faults, record
    14 figures were written to runs/signoff.csv

The four open checks are the four ``nsp:`` rows of ``signoff/pending``,
each with the figure that this run printed (setup -109.5 ps at SS, 682 of
25,901 endpoints; port skew 113.9 ps against 47.05 ps; 94 slew misses at
SS; one M3 spacing violation). ``runs/signoff.csv`` is written by the
command and committed as it came out.

8. Next fix
===========

* Clock tree on routed wires. The routed clk registers spread 214 ps where
  the tree's estimate gave 97 ps, which is most of the setup miss, the port
  skew, the SRAM lead and the reg_clk offset. Route the clock nets at the
  end of the clock-tree stage, time the tree, the SRAM branch and reg_clk
  on that route, and move the root's delay chain to the ``clk`` pin; gate
  the stage on the route probe and the clock report with
  ``PARASITICS=global_routing``.
* ECO on the routed database (``NSP_ECO=1``, ``flow/eco.tcl``, never yet
  run on a routed block): the one M3 spacing violation, the 6 FF hold
  misses at the SRAM write-data pins, the shift-mode hold miss at the core
  reset synchronizer, the slew misses and the four unbuffered ``scan_in``
  ports.
* Floorplan check: read the routed wires by layer without
  ``dbWire getShapes``.

9. Weaknesses found in this run
===============================

* Detailed routing is bounded to six iterations. This run converged to one
  violation within the bound; a run that does not converge stops with more.
* The bound and the layer table are settings of this machine's speed and
  this netlist; the trial table was judged on the route probe, which has no
  pin access step, and on timing before repair.
* The floorplan check stops on a routed database (section 6), so the
  routed block's layers, macros and pins were not checked by it; the
  sign-off run's macros, placement, grid and routing checks did pass.
* The clock report's SRAM lead and reg_clk offset, and the stage rule,
  fail on the final layout; they had passed only on estimated wires.
