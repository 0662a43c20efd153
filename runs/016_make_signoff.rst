.. ----------------------------------------------------------------------------
.. 016_make_signoff.rst  make signoff with the SRAM lead and reg_clk ECO steps
.. ----------------------------------------------------------------------------

========================================================================
Run 016: make signoff with the SRAM lead and reg_clk steps of the ECO
========================================================================

1. Run
======

``make signoff`` at commit ``fd848f6``, with the flow that run 015 tried
outside ``make signoff``: the closing ECO's steps ``repeat regclk sram hold
reset ports`` (``flow/config.mk``, section ECO), routing only the nets of
changed pins. The stamps of synthesis to detailed routing matched their
inputs, so those stages were run 012's, reused (RTL commit ``b4d9f4e``);
only the ECO's stamp had changed, so the fill stage (closing ECO, its
routing, the threshold-voltage swaps, fill), the final stage, the hand-off
views and the sign-off run with the own scripts ran again. Run 017, from
an empty folder, later rebuilt run 012's placed database bit for bit
(record "Run 017", section 3), which supports the reuse.

The stage ran beside a route probe (one thread) for its first 30 minutes
and beside run 017's synthesis, placement and tree stages after that; it
took 1 h 40 min (run 015: 2 h 18 min beside other work).

2. ECO and routing
==================

The ECO did exactly what run 015's trial did (same figures in the log):
the repeater on the leaf net below ``u_hbuf1``'s write gate, reg_clk's
first root buffer out (reg_clk mean +36.1 -> +10.7 ps from the clk mean on
the ECO's extraction), 8 SRAM clock delay buffers (leads 98.6 / 94.8 /
98.1 / 74.9 / 94.0 / 85.5 / 76.0 ps -> 52.4 / 72.3 / 51.3 / 74.9 / 71.6 /
62.5 / 53.7 ps for cbuf0, cbuf1, hbuf0, hbuf1, pbuf, ubuf, vbuf), hold at
3 ps (16 endpoints, 28 buffers), 3 delay buffers for the shift-mode reset
hold and a buffer on ``scan_in[6]``: 40 cells, 71 nets routed again.

Detailed routing stopped once more on DRT-1231 at
``u_hbuf0.read_data[4]$_DFF_P_/SE`` in its third pass (1,093 -> 918
violations before it). The recovery took out the wires of ``net22262``
and the second call went 2,031 -> 1,835 -> 1,830 -> 932 -> 921 -> 917 and
held there, as in run 015. A query of the detailed route (not a committed
script) shows that pin with a single access point, on M1, in both run
012's route and the ECO's result, and the same neighbours; nothing moved
next to it. Why that one access point is lost in the ECO's session is
still not traced.

On the ECO's extraction before the swaps setup read -38.30 ps and hold
+1.21 ps; 460 cells went to SLVT (SLVT 1.5% -> 2.0% of cells) and setup
came to +1.34 ps.

3. Sign-off
===========

``make signoff`` at ``fd848f6`` (``--record``, which wrote
``runs/signoff.csv``)::

    SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_subband_cycles=8691 synth_cells=79907 die_area_um2=41853 core_area_um2=40956
      cell_area_um2=12817 wire_length_um=9.1148e+05 power_mw=74.694 period_ns=0.941
      setup_slack_ns=0.001342 hold_slack_ns=0.001209 ...

``make signoff`` itself ended with an error, from ``make check-clock-route``
alone (section 4).

==========================================  ==================  ==================
figure (sign-off)                           run 014             run 016
==========================================  ==================  ==================
setup at SS / TT / FF                       +1.4 / +137.5 /     +1.3 / +138.2 /
                                            +203.0 ps           +205.5 ps
hold at SS / TT / FF                        +5.6 / +9.5 /       +8.7 / +7.8 /
                                            +3.5 ps             +1.2 ps
port registers from the clk mean (SS)       42.2 ps             45.4 ps (limit 47.05)
worst slew (SS)                             319.6 ps            319.6 ps (limit 320)
clock slew (TT)                             43.5 ps             43.5 ps (limit 60)
power at TT                                 74.67 mW            74.69 mW
IR drop VDD / VSS                           0.86% / 0.78%       0.86% / 0.78%
wire                                        911,487 um          911,483 um
==========================================  ==================  ==================

The worst setup path at SS is the same as in run 014 (a clone of
``lanes[2].u_lane.stage1_base_accumulator[0]`` into
``lanes[2].u_lane.accumulator[0].value[75]``). The worst hold at FF is
``u_vbuf.ram_write_data[80]`` into the SRAM's ``wd_in[80]`` (+1.2 ps): the
delayed SRAM clock takes hold margin from the SRAM inputs. The worst port
register is ``u_hbuf1.ram_write_data[61]``, 45.4 ps after the clk mean.

4. Own checks
=============

From ``make signoff``'s log, on the final database:

* ``CLOCK PASS``: clk registers 379.2 to 481.1 ps (101.9 ps spread), SRAM
  lead 49.2 to 75.2 ps on the clk mean (limit 40 to 80), reg_clk mean
  12.5 ps after the clk mean (limit 30);
* ``STAGE PASS``, ``FANOUT PASS``, ``VT PASS`` (SLVT 2.0% of cells),
  ``FLOORPLAN PASS``, ``SCAN SHIFT PASS``, ``RESET XSIM PASS``;
* ``CLOCK ROUTE FAIL``: the same 7 nets as in runs 012 and 014, since the
  check reads ``5_1_grt.odb``, run 012's global route. Its cause is the
  trunks' non-default rule; record "Run 017", section 2.

``make views-check`` on the views that this run wrote passed: ``VIEWS
PASS``, ``VIEW PASS SS``, ``VIEW PASS FF``, with every view at most 0.5 ps
better and 0.1 ps worse than the block (limits 2 and 8 ps). The block step
read, at SS, clk latency 321.8 to 513.2 ps and reg_clk 394.8 to 464.9 ps;
at FF clk 186.8 to 308.0 ps and reg_clk 239.1 to 279.9 ps. The reset arcs
of the views are, rising / falling: ``rst_n`` 106.3 / 102.0 ps and
``reg_rst_n`` 112.7 / 103.9 ps at SS, 56.8 / 57.7 and 62.8 / 64.6 ps at FF.

5. What failed or went unchecked
================================

* The clock route check fails (section 4); it judges the global route of
  the reused stages and the cause was found after this run.
* The stages up to detailed routing were reused, not rebuilt in this
  invocation; run 017 is the invocation from an empty folder.
* Margins are thin: setup +1.3 ps at SS, hold +1.2 ps at FF, port skew
  1.7 ps inside its window, the worst slew 0.4 ps under its limit.
* DRT-1231 at the same pin is still not traced and cost a second routing
  call of about 50 minutes.
* The router left 917 markers in the ECO's session (915 of them the
  trunks' double spacing at M1 and M2); sign-off's routing check found 0.
