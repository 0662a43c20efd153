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

4. Detailed routing
===================

Detailed routing started at 05:33 UTC and ran to 0 violations in 27 min
40 s on 14 threads, at 18.8 GB of peak memory (run 012: 1 h 51 min, 39.4
GB): 40,866 -> 7,018 -> 5,884 -> 191 -> 1 -> 3 -> 0 violations (run 012:
42,280 -> 7,544 -> 6,289 -> 285 -> 26 -> 12 -> 3 -> 3 -> 0). The routed
wire is 885,185 um against 911,577 um.

5. Closing ECO
==============

The fill stage took 20 min (runs 014 to 016: 1 h 40 min to 2 h 18 min).
From its log:

* repeat: no clock net's far loads reached 250 ps of slew, so no
  repeater (the leaf net below ``u_hbuf1``'s write gate, which needed one
  in runs 014 to 016, ran 221 um at global route);
* regclk: reg_clk's first root buffer out, its mean +23.9 -> -1.8 ps from
  the clk mean;
* sram: 10 delay buffers, leads 104.7 / 101.0 / 104.4 / 76.8 / 96.4 /
  88.3 / 78.6 ps -> 58.4 / 54.5 / 57.6 / 55.0 / 74.0 / 65.3 / 56.3 ps
  (cbuf0, cbuf1, hbuf0, hbuf1, pbuf, ubuf, vbuf);
* hold at 3 ps: 201 endpoints, worst -14.8 ps before repair, most of them
  ``u_input.port_data`` (the ``s_axis_`` input registers) and SRAM write
  data; 230 buffers (run 016: 16 endpoints, 28 buffers);
* reset: 3 delay buffers; ports: none needed;
* 242 cells added, 469 nets routed again.

Detailed routing in the ECO's session stopped on DRT-1231 once more, at
another scan-enable pin (``u_gram.storage_row[3].storage_column[2].stored.value[22]$_SDFF_PP0_/SE``)
in its first pass. The recovery took out that net's wires and the second
call went 450 -> 165 -> ... -> 136 markers, which it held from its 4th to
its 64th pass: 71 shorts, 48 end-of-line keep-out, 9 spacing, 6
end-of-line and 2 cut spacing markers, among the hold buffers' nets, the
``s_axis_tdata`` port nets and the write data of ``u_cbuf1``. Sign-off's
routing check found 0 violations and 0 shorts in the written layout, as
it did for the trunks' markers of runs 014 to 016; why the two checkers
differ was not traced. A trial that took the wires of every net named in
those markers out and routed them again (117 nets) came back to the same
136 markers and was stopped; that change was not kept.

On the ECO's extraction, setup read -51.5 ps (TNS -6.5 ns) and hold
+0.5 ps before the swaps; 905 cells went to SLVT (2.5% of cells) and setup
came to +2.6 ps.

6. Sign-off
===========

``make signoff`` in the clone (the clone has no locked files beside it, so
sign-off's lock check was not applicable)::

    SIGNOFF FAIL nsp (not signed off): 25 passed; failed: clocks, electrical
    figures: ... cell_area_um2=12723 wire_length_um=8.8535e+05 power_mw=74.567
      setup_slack_ns=0.002647 hold_slack_ns=0.000522

* clocks: the port register ``u_hbuf1.ram_write_data[61]`` (first of scan
  chain 8) reads 47.17 ps after the clk mean at SS, 0.12 ps over the
  window of 47.05 ps (run 016: 45.4 ps, the same register). The clk mean
  is 434.4 ps at SS against 416.8 ps in run 016.
* electrical: one pin over the slew limit at SS, ``wire26842/A`` at
  345.6 ps (limit 320; 318.7 ps at TT): a BUFx3, ``place19126``, drives
  that BUFx12f 77 um away across the south SRAMs' channel.
* Passed: slack (setup +2.6 ps at SS, hold +0.5 ps at FF at the write data
  of ``u_cbuf1``'s SRAM), routing, DRC, the layout trace, power (74.57 mW),
  IR drop (0.86% / 0.78%), bench, gate-level simulation, equivalence,
  mutants and coverage.

The own scripts on its final database all pass: ``CLOCK PASS`` (clk
registers 399.3 to 481.7 ps, a spread of 82.4 ps against 101.9 ps in run
016; SRAM lead 52.2 to 72.0 ps; reg_clk 0.5 ps before clk),
``CLOCK ROUTE PASS``, ``STAGE PASS``, ``FANOUT PASS``, ``VT PASS`` (SLVT
2.5% of cells), ``FLOORPLAN PASS``, ``SCAN SHIFT PASS`` and ``RESET XSIM
PASS``.

From an empty folder to the end of sign-off the invocation took 3 h 4 min
(03:58 to 07:02 UTC), with run 016's fill stage beside it for its first
hour.

7. What failed or went unchecked
================================

* Sign-off failed on the port window (by 0.12 ps) and on one slew pin.
  The flow after this run adds the ECO steps design (slew and
  capacitance, pins over their limits only) and clock (late and early port
  registers); run 018 tries them on this run's detailed route.
* The ECO's hold step took 201 endpoints (run 016: 16); the cause of the
  input-register hold misses on this tree was not traced.
* Without the rule, clock wires have the default spacing to their
  neighbours; their coupling is in the extraction, but the clock wire
  estimates of ``flow/parasitics.tcl`` were calibrated on trunks with
  double spacing and were not calibrated again. The clk mean came out
  17.6 ps later than in run 016.
* The setup WNS before repair at global route is worse than run 012's
  (-91.0 against -54.0 ps); repair closed it on the estimate in both.
* DRT-1231 came back at another scan-enable pin; the recovery held.
