.. ----------------------------------------------------------------------------
.. 017_from_empty.rst  make signoff from an empty build folder, tree without NDR
.. ----------------------------------------------------------------------------

=====================================================================
Run 017: make signoff from an empty folder, clock tree without NDR
=====================================================================

1. Run
======

``make signoff`` at commit ``090e327``, in a fresh clone with an empty
build folder, started at 03:58 UTC. Against run 016 one thing changed: the
tree stage builds the clock tree without a non-default rule
(``-apply_ndr none`` in ``CTS_ARGS``, ``flow/config.mk``), for the cause
in section 2. Every stage ran in this one invocation, at the flow's fixed
thread counts (8, and 14 for detailed routing and the fill stage), niced
while run 016's fill stage ran beside it.

2. Cause of the clock detours at global route
=============================================

``make check-clock-route`` on run 012's global route (``5_1_grt.odb``)
failed 7 clock nets. Six of them are root nets of gated clocks: five
``clknet_0_u_gram.storage_row[r].storage_column[c].stored.entry_clock``
(the Gram storage's entry clocks) and ``clknet_0_lanes[3].u_lane.result[0].kept_clock``,
each a BUFx12 driving four BUFx12 in a box of about 35 x 12 um, routed
136 to 160 um against 55 to 67 um of Steiner length. The seventh is the
leaf net below ``u_hbuf1``'s write gate, which the closing ECO repeats.

Read from the global route's guides (a short OpenROAD query on
``5_1_grt.odb``, not a committed script), the root of entry clock (6, 5)
leaves its driver at (209.8, 88.3), reaches the two west loads at
x = 193 to 197 on M6 and M7, and then runs north on M5 to y = 135.7,
east on M6 and back south on M5 to reach the two east loads at x = 227.
All its pins lie between y = 82 and 95. The tree stage gave these root
nets the non-default rule (double spacing, ``-apply_ndr half``), and
clock nets route on M5 to M7, so M6 is their only horizontal layer. In the
gcells between x = 196 and 228 and y = 80 and 100, two to five nets use
M6 in each row, most of them nets with the rule, which takes about two
tracks each.

The route probe (``scripts/route_probe.tcl``: the flow's layer settings,
timing-driven global route of the tree stage's database with its SDC, no
repair) on run 012's ``4_cts.odb``, as built and with ``NDR=drop``:

==========================================  ==================  ==================
probe figure (no repair)                    with the rule       without it
==========================================  ==================  ==================
Gram entry clock roots among the 25 clock   10                  0
nets furthest beyond their half perimeter
clock net wire                              46,527 um           44,933 um
clock wire beyond the pins' half perimeter  15,690 um           14,096 um
all wire                                    1,145,799 um        1,050,423 um
clk register arrival (SS)                   348.5 to 632.4 ps   344.3 to 503.5 ps
setup WNS / TNS (SS)                        -536.9 ps / -184.3 ns  -78.6 ps / -12.6 ns
hold WNS (SS)                               -173.5 ps           -22.4 ps
==========================================  ==================  ==================

Without the rule the entry clock roots stay near their half perimeter,
the whole route is 8% shorter, and the clk register arrivals on the
global route's estimate spread 159 ps instead of 284 ps. Both probe runs
are before any repair, so their slack figures only compare the two trees.

The rule also cost the closing ECO's routing: in the ECO's fresh session
the detailed router marked the kept trunk wires against the rule's double
spacing at their M1 and M2 pin contacts (915 to 919 markers in runs 014 to
016) and could not clear them, so its passes kept running over the whole
block. Sign-off's routing check, which holds such nets to the LEF's
spacing, found none of them.

3. Stages
=========

=====================  ===========  ===========  ======================================
stage                  run 012      run 017      note
=====================  ===========  ===========  ======================================
synthesis              3.1 min      4.2 min      another database checksum          
floorplan              1.6 min      1.8 min      same database
placement              27.1 min     34.1 min     same ``3_place.odb`` (sha1 f97e2dd9...)
clock tree             33.9 min     32.0 min     same figures in the stage's log
global route           28.7 min     22.2 min     see below
=====================  ===========  ===========  ======================================

From floorplan on, every database up to placement has the same checksum
as run 012's (the checksums that the flow prints after each step, and
``sha1sum`` of ``3_place.odb``). The synthesis database has another
checksum, which was not traced; the floorplan databases built from it are
equal, so the difference does not reach the design. Run 016, which reused run
012's stages, rests on that equality. The tree stage's own figures (clock
balance rounds, SRAM branch, reg_clk root chain) are the same as in run
012, since the rule affects only routing.

Global route and its repair, against run 012:

=========================================  ===========  ===========
global route stage                         run 012      run 017
=========================================  ===========  ===========
setup WNS before repair (SS)               -54.0 ps     -91.0 ps
endpoints failing setup before repair      71           91
setup WNS after repair (estimate)          +0.017 ps    +0.037 ps
hold buffers at 10 ps margin               571          252
wire                                       1,097,011    1,053,489
clock nets over the clock route check      7 of 1,761   0 of 1,761
=========================================  ===========  ===========

``make check-clock-route`` was run by hand on this global route while the
run went on: ``CLOCK ROUTE PASS``, the worst net
``clknet_1_1__leaf_u_hbuf1.u_write_gate.gated_clk`` at 221.2 um against
150.1 um (1.47 times).

4. Detailed routing, closing ECO and sign-off
=============================================

Detailed routing started at 05:33 UTC and went 40,866 -> 7,018
violations in its first two passes (run 012: 42,280 -> 7,544). The rest
of the run had not finished when this record was written.

5. What failed or went unchecked
================================

* The run had not reached sign-off when this record was written.
* Without the rule, clock wires have the default spacing to their
  neighbours; their coupling is in the extraction, but the clock wire
  estimates of ``flow/parasitics.tcl`` were calibrated on trunks with
  double spacing and were not calibrated again.
* The setup WNS before repair at global route is worse than run 012's
  (-91.0 against -54.0 ps); repair closed it on the estimate in both.
