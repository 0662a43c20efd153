.. ----------------------------------------------------------------------------
.. 042_eco_sram_gate.rst  closing ECO on runs 040 and 041 with the SRAM gates
.. ----------------------------------------------------------------------------

=====================================================================
Runs 042 and 043: the closing ECO with the SRAM gates, first correction
=====================================================================

1. Runs
=======

``make signoff`` (run 042, base) and ``make NSP_VARIANT=small signoff``
(run 043, derivative) in clones at commit ``c177e20``, on the build
folders of runs 040 and 041: every stage up to the detailed route was
kept, since its inputs were unchanged, and the fill stage with the closing
ECO, the final report, the views and sign-off ran again. Runs 044 and 045,
``make signoff`` from empty folders at the same commit, were started
beside them and stopped in the tree stage once run 043's sign-off had
failed.

2. Results
==========

Run 043's sign-off ended::

    SIGNOFF FAIL nsp-small (not signed off): 26 passed; failed: equiv, rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both equivalence checks found ``u_cbuf0.u_ram/clk`` different from the
netlist of synthesis and from the RTL (``rtl`` also left 46 registers of
the scalar unit undecided, "with differences elsewhere"). The ECO log
shows why::

    [INFO FLW-1006] ECO: u_cbuf0.u_ram clock lead 78.7 ps
    [INFO FLW-1006] ECO: u_cbuf0.u_ram clock lead 40.7 ps
    [INFO FLW-1022] ECO: u_cbuf0.u_ram lead 40.7 ps, clock driver input moved from 299.5 ps to delaynet_24_clk at 275.8 ps

The first round put a delay buffer between ``u_cbuf0``'s gate and its
clock pin, which took the lead from 78.7 to 40.7 ps. The second round
moved the input of the SRAM's clock driver to an earlier tree net, and the
driver was by then that delay buffer: the SRAM was clocked from the tree,
around its gate. Run 042 did the same at ``u_pbuf``, ``u_ubuf`` and
``u_vbuf`` and was stopped before its sign-off. Commit ``0695a8c`` moves
the input of the SRAM's clock gate, found through any buffers below it.

Every other check of run 043 passed: setup +2.66 ps at SS, hold +2.06 ps
at FF, clock slew 51.6 ps at TT, IR drop 0.92% (VDD) and 0.85% (VSS), and
power 59.75 mW against the goal of 60 mW, with ``u_cbuf0`` still clocked
in every cycle.

The base ECO (run 042) also shows what the SRAM-move and ``sinks`` steps
do on the base outline (FLW-1022, FLW-1024 and FLW-1025): the step moved
three SRAM inputs, after delay buffers had overshot at ``u_pbuf``,
``u_ubuf`` and ``u_vbuf``, and no flip-flop was on a branch net.
