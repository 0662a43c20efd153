.. ----------------------------------------------------------------------------
.. 012_full_flow.rst  clock balance in the tree stage
.. ----------------------------------------------------------------------------

==========================================
Run 012: clock balance in the tree stage
==========================================

1. Run
======

The frozen RTL (``b4d9f4e``) went from the tree stage to GDS in
``build/flow`` with the flow of commit ``2d0dfe4``, on 8 threads and 14
for detailed routing. Synthesis, floorplan and placement are run 011's
(their inputs did not change). Against run 011 the flow changed in four
places:

* the tree stage balances the gated and ungated branches
  (``flow/clock_balance.tcl``, section 2);
* repair at global route aims 25% under the slew limit (run 011's
  sign-off had 50 pins over it at SS);
* the full ECO no longer runs in the detailed router's session: in run 011
  its second routing pass rerouted every net and its repair did not hold
  (run 011 record, sections 4 and 6); the threshold-voltage swaps ahead
  of fill stay;
* the final stage ends with a stamp written after the GDS.

2. The cause: run 011's clock groups
====================================

``scripts/path_skew.tcl`` on run 011's final database split each failing
setup path into launch clock, data and capture clock. All 26 ran from two
ungated engine_pair clones into lane operand registers below their clock
gates, with 77.1 ps of launch less capture on average; the worst had
838.0 ps of data, which alone would meet the 941 ps period.
``scripts/clock_groups.tcl`` on the same extraction put the ungated
registers' mean 71.5 ps after the mean of all clk registers, and the gated
groups' means between 346.4 and 480.1 ps.

The tree builder had put the clock gates and the ungated registers on two
trees from the clk pin and balanced them with its own delay buffers. It
left the ungated tree behind a chain of five delay buffers that also
served as its trunk: from the pin on the south edge (125.0, 0.1 um) to a
first buffer 35 um east along the edge (160.4, 1.1 um), and then north to
the tree's root in the middle (128.8, 90.0 um). On the extraction that
first wire alone took 42 ps, with a slew of 131 ps at its end. The same
chain put the core reset synchronizer, an ungated register, 88 ps after
sign-off's reference register, which is the shift-mode reset hold miss.

Against the tree stage's estimate, the extraction was 30.6 to 99.3 ps
earlier per group (mean 73.1 ps, standard deviation 12.9 ps): the
estimate's relative error between groups is smaller than the groups'
spread (134 ps), so balancing on the estimate is worth doing.

3. Clock balance
================

``flow/clock_balance.tcl`` runs in the tree stage right after the tree is
built and before the SRAM branch, on the placement estimate with the
fitted clock wire values. Its steps, each with its log line::

    [INFO FLW-0944] clock balance: 5 delay buffers taken out between clk and clkbuf_regs_0_clk
    [INFO FLW-0945] clock balance: 123 groups, target 486.3 ps, ungated 379.5 ps, group means over 142.3 ps
    [INFO FLW-0947] clock balance: 4 delay buffers above late groups taken out, target 484.2 ps, group means over 129.7 ps
    [INFO FLW-0946] clock balance: round 0, 32 changes, 32 buffers, 22.8 ps a buffer, ungated 498.8 ps, group means over 31.1 ps
    [INFO FLW-0946] clock balance: round 1, 7 changes, 25 buffers, 22.8 ps a buffer, ungated 474.7 ps, group means over 37.6 ps

The chain comes out, so that both trees start on the port net in the
middle; the target is the register-weighted median of the gated groups'
means; the builder's delay buffers above groups that are all late come
out; and early groups get delay buffers at their gate's clock input (the
ungated registers at their tree's root). A group that overshoots loses its
last buffer and is left: in the first trial the ungated group went back
and forth between 474.7 and 498.8 ps, since one buffer (about 24 ps) is
wider than the 10 ps window. The first trial on run 011's placement also
stopped in ``insert_buffer`` with EST-0104 after an odb removal; removals
now come first in a round and the estimate is renewed before any buffer
goes in.

After the SRAM branch, the reg_clk root buffers, the port registers (no
delay buffer was needed, against 32 in run 011) and timing repair, the
own clock report on the tree stage's estimate read::

    group                                pins   min ps  mean ps   max ps  skew ps
    clk registers                       11810    464.7    492.7    567.4    102.8
    reg_clk registers                     159    501.1    506.7    511.2     10.2
    SRAM lead on clk mean                   7     58.9     74.2     90.2     31.3
    reg_clk mean less clk mean              14.0 ps
    CLOCK FAIL: SRAM lead 90.2 ps outside 40 to 80 ps

against 422.9 / 510.2 / 573.8 ps (151.0 ps) in run 011. The group means
spread over 57.1 ps (471.6 to 528.7 ps), more than the 37.6 ps that the
step left: the scalar unit's float entry gates came out about 10 ps later
after repair and legalization. Two SRAMs lead by more than 80 ps: the
SRAM branch aims 60 ps before the mean as it stands before the reg_clk
and port steps and repair, and the mean then moved by 9.2 ps.

The tree stage repaired 1,324 failing endpoints from WNS -96.0 ps (1,346
from -131.5 ps in run 011) to -1.16 ps and TNS -3.62 ps, with 3,914 hold
buffers (4,425), in 33.9 minutes.

4. Global route
===============

==========================================  ==================  ==================
figure                                      run 011             run 012
==========================================  ==================  ==================
overflow                                    0                   0
wire length                                 1,094,868 um        1,097,011 um
slew repair                                 not read            402 nets, 650 buffers
setup endpoints before repair               402                 71
setup WNS before repair                     not read            -54.0 ps
setup WNS / TNS after all repair            -21.4 ps / -0.086 ns  +0.017 ps / 0
hold buffers                                2,140               571
stage time                                  35 minutes          28.7 minutes
==========================================  ==================  ==================

The 71 endpoints that failed before repair were again the lane operand
registers fed from the engine_pair clones (WNS -54.0 ps at
``lanes[2].u_lane.operand_addend_imaginary[15]``), so the balance did not
remove all of that skew on the global route's estimate; repair met them.

``scripts/clock_route_check.tcl`` on the global route fails 7 clock nets
(5 in run 011), six of them the first net below a Gram entry gate and one
below ``u_hbuf1``'s write gate::

    CLOCK ROUTE FAIL: clknet_1_1__leaf_u_hbuf1.u_write_gate.gated_clk routed 339.1 um against 150.3 um Steiner
    CLOCK ROUTE FAIL: clknet_0_u_gram.storage_row\[6\].storage_column\[5\].stored.entry_clock routed 160.2 um against 58.3 um Steiner

With no overflow and setup met on the estimate, detailed routing was
started.

5. Detailed routing and the swaps
=================================

Detailed routing ran to its end with no violation in 110.7 minutes
(39.4 GB at peak)::

    [INFO DRT-0199]   Number of violations = 42280.
    [INFO DRT-0199]   Number of violations = 7544.
    [INFO DRT-0199]   Number of violations = 6289.
    [INFO DRT-0199]   Number of violations = 285.
    ...
    [INFO DRT-0199]   Number of violations = 0.

On the extraction of the routed block, setup read -38.7 ps and TNS
-0.97 ns (run 011 before its ECO: -63.0 ps and -1.88 ns) and hold -2.4 ps.
The threshold-voltage swaps ahead of fill then met setup::

    [INFO FLW-0991] ECO swap: round 0, 462 cells to SLVT, WNS -4.4 ps, TNS -12.5 ps
    [INFO FLW-0991] ECO swap: round 1, 6 cells to SLVT, WNS 1.0 ps, TNS 0.0 ps
    [INFO FLW-0993] ECO swap: 468 cells swapped to SLVT, SLVT 2.1%

On the final extraction the clk registers' group means spread over 84.1
ps (381.0 to 465.1 ps, run 011: 346.4 to 480.1 ps), with the ungated
registers 6.5 ps before the mean of all clk registers (run 011: 71.5 ps
after it) and the mean at 416.7 ps (437.3 ps).

6. Sign-off
===========

``make signoff`` at ``14a036e`` on run 012 (``build/signoff/nsp``)::

    SIGNOFF OPEN nsp (not signed off): 25 passed; open: slack, clocks, electrical
    figures: ... cell_area_um2=12814 wire_length_um=9.1158e+05 power_mw=74.672
      setup_slack_ns=0.00101 hold_slack_ns=-0.009757

==========================================  ==================  ==================
figure (sign-off)                           run 011             run 012
==========================================  ==================  ==================
setup at SS                                 -54.5 ps, 26 ends   +1.0 ps, met
hold, func, FF                              -37.5 ps, 62 ends   -1.1 ps, 4 ends
hold, shift, SS                             -49.8 ps            -9.8 ps
port registers from the clk mean (SS)       83.3 ps, 4 over     130.4 ps, 2 over
slew over 320 ps (SS)                       50 pins, 420.1 ps   3 pins, 342.6 ps
clock slew over 60 ps (TT)                  4 pins, 170.2 ps    none
routing                                     no violation        no violation
stage rule (own)                            4 groups fail       STAGE PASS
SRAM lead (own clock report)                40.0 to 107.4 ps    75.2 to 98.9 ps
reg_clk after clk (own clock report)        14.4 ps             35.8 ps
wire length                                 909,337 um          911,577 um
power at TT                                 74.8 mW             74.7 mW
==========================================  ==================  ==================

The floorplan, fanout, SLVT (2.1% of cells) and stage reports pass on the
final database, and so do the scan shift simulation and the four-state
reset simulation. ``make check-clock-route`` fails the 7 clock nets of
section 4.

The port skew and the three slew misses have one cause: the leaf net
``clknet_1_1__leaf_u_hbuf1.u_write_gate.gated_clk`` runs 339.1 um against
150.3 um of Steiner length, so its leaf buffers see 342.6 ps of slew and
two of ``u_hbuf1``'s write-data registers, which are port registers,
arrive 130.4 ps after the clk mean. The shift-mode reset hold miss is the
one that the full ECO's reset step mended in run 011: with that ECO out of
the flow nothing repairs hold in the shift constraints. ``scan_in[6]``
reaches a scan input without a buffer.

7. What failed or went unchecked
================================

* The clock route check still fails 7 nets, and one of them decides the
  port skew and slew misses. The cause of the detours (the clock layers M5
  to M7 over the SRAMs and their straps, or the trunk rule) was not traced.
* The SRAM branch is picked before repair, and the clk mean moved after
  it: five SRAMs lead by more than 80 ps on the extraction, and reg_clk's
  root buffers, chosen on the estimate, leave it 35.8 ps after clk.
* The balance step's target and window were set by reasoning on run 011's
  figures and tried once on its placement; no other setting was run.
* The hold repair of the flow covers the functional constraints only.
