.. ----------------------------------------------------------------------------
.. 072_span_unit.rst  the span unit, both outlines from empty
.. ----------------------------------------------------------------------------

=========================================================
Runs 072 to 078: the span unit, both outlines from empty
=========================================================

1. Runs
=======

Commit ``977fffa`` holds the RTL of the span unit (specification, sections
6.4 and 7.4): one lane, a scratch of 36 entries and its own scalar bus,
which form the Cholesky factor of M16 without lambda in phase G and decide
which users fall. It synthesizes to 99,013 cells against 81,066 for the
pivot thresholds of ``217abe1``, within the outlines fixed at RTL freeze, so
placement starts at 60.0% of the base core and 72.9% of the derivative's.
No file that a flow stage reads has changed since ``977fffa``. Runs 070 and
071 were started at that commit on an earlier machine and ended with it in
detailed routing, with no result; their folders are gone.

Runs 072 and 073 are ``make signoff FLOW_ROUTE_CORES=7`` and ``make
NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7``, side by side from 03:40
UTC in clones at ``1904c28`` with empty build folders, the other stages at
the flow's eight threads, with the CI run of ``c56e95f`` beside them for
16 minutes. During placement the clones were brought to ``c56e95f`` and
then ``0300d10``, which change the model, the test vectors, the locked
testbench (the case ``r12_strong_dependent_users``) and documents, but no
file that a flow stage reads, so that the runs' sign-off and bench read
the testbench of the lock.

======================  ================  ================
stage                   run 072 (base)    run 073 (der.)
======================  ================  ================
synthesis               4 min 19 s        4 min 14 s
global placement        18 min 7 s        18 min 53 s
clock tree              1 h 12 min 58 s   42 min 22 s
global route            29 min 23 s       26 min 55 s
detailed route          1 h 4 min 23 s    1 h 16 min 22 s
closing ECO and fill    59 min 51 s       1 h 26 min 58 s
final report            8 min 21 s        6 min 53 s
======================  ================  ================

2. Global and detailed route
============================

Both global routes ended without overflow, at 34.69% (base) and 42.16%
(derivative) of the routing resource, after the flow's repair at global
route (wns 0.00 ps in the base, -0.15 ps in the derivative, against +0.009
and +0.429 ps in runs 070 and 071 at the same files). Both detailed routes
ended with 0 violations.

The routed rounds of the closing ECO read::

    run 072  [INFO FLW-1020] ECO: routed round 0, worst hold -6.65 ps, 1 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 33.7 ps)
    run 072  [INFO FLW-1020] ECO: routed round 1, worst hold 1.83 ps, 0 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 33.6 ps)
    run 072  [INFO FLW-1044] ECO: routed, worst signal load slew 295.9 ps at _120405_/B, 0 signal nets over 300 ps
    run 073  [INFO FLW-1020] ECO: routed round 0, worst hold -5.42 ps, 2 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 27.3 ps)
    run 073  [INFO FLW-1020] ECO: routed round 1, worst hold 3.14 ps, 0 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 27.3 ps)
    run 073  [INFO FLW-1044] ECO: routed, worst signal load slew 282.8 ps at _112971_/A2, 0 signal nets over 300 ps

3. Sign-off
===========

The ``signoff run`` verdicts of runs 072 and 073 were not read before
their machine and build folders were lost, and neither left a
``--record`` row. Of their own scripts, only the scan shift simulation's
lines below were read.

4. The base's scan shift simulation
===================================

The own scan shift simulation (``make scan-shift-final``: the chains traced
in the final netlist and shifted in Icarus Verilog with the kit's cell
models, which carry no delays) fails in run 072 on one chain::

    chain  length  measured  mismatches  first
        7     958       957         988   1947
    FAIL chain 7: the walking one left after 957 shifts, not 958
    SCAN SHIFT FAIL

The other 15 chains shift at their traced lengths, and run 073's 16 chains
all pass (``SCAN SHIFT PASS``). A chain one shift short means that two
neighbouring flip-flops of chain 7 take the same shift edge. The kit's
cell models carry no delays, so in Icarus each cell of the clock tree is
one zero-time event, and a flip-flop whose clock pin lies more tree cells
behind the root than its neighbour's sees its edge after the neighbour's
output has changed. Since ``d124a16`` the simulated copy puts each
flip-flop's output behind 1 ps (``doc/verification.rst``, section 4), and
hold in shift stays sign-off's shift mode. On the placed netlist of run
074 with 16 buffers ahead of the clock pin of one chain flip-flop, the
script of ``0300d10`` fails in the same way (chain 8: 957 of 958 shifts,
988 wrong bits, the first at shift 1948), and that of ``d124a16`` passes.

5. Run 074
==========

Run 074 is ``make signoff FLOW_ROUTE_CORES=7`` from an empty build folder,
started at 07:20 UTC on 2026-12-30 in a clone at ``0300d10`` and brought
to ``d124a16`` during placement (no file that a flow stage reads changed).
It repeats run 072 with the scan shift simulation of ``d124a16``. It ended
``SIGNOFF PASS nsp: 28 passed`` and exited 0, every own script passing on
the final database (``SCAN SHIFT PASS`` among them), with 99,006
synthesized cells, setup +0.34 ps at SS, hold +1.96 ps at FF and 59.4 mW.
The scan shift simulation of ``0300d10`` fails on the same final database
as in run 072 (chain 7: 957 of 958 shifts, 988 wrong bits, the first at
shift 1947). The derivative was not run beside it, and the build folder
was lost with the machine before a record or ``--record`` row was kept;
the figures above are those read at the end of the run.

6. Runs 075 and 076
===================

Runs 075 and 076 are ``make signoff FLOW_ROUTE_CORES=7`` and ``make
NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7``, side by side from 20:09
UTC on 2026-12-30 in clones at ``d124a16`` with empty build folders, the
other stages at the flow's eight threads. Synthesis gave 99,013 cells.
The derivative reached its global route at 22:32 UTC and the base at
22:50 UTC; their later stages and verdicts were not read before the
machine was lost with their build folders, and they left no ``--record``
row.

7. Runs 077 and 078
===================

Runs 077 and 078 are the same two commands, side by side from 11:17 UTC
on 2027-01-01 in clones at ``d00d59a`` with empty build folders, the other
stages at the flow's eight threads. ``d00d59a`` changes documents only
since ``d124a16``, so the flow files are those of runs 074 to 076. They
are the layouts of the head. The stages ended at these times (UTC, the
times of their logs):

======================  ================  ================
stage                   run 077 (base)    run 078 (der.)
======================  ================  ================
synthesis               11:29             11:29
floorplan               11:34             11:35
placement               12:34             12:37
clock tree              14:28             13:46
global route            15:07             14:21
detailed route          16:48             16:11
======================  ================  ================

Both global routes ended without overflow, at 34.69% (base) and 42.16%
(derivative) of the routing resource, as in runs 072 and 073. Both
detailed routes ended with 0 violations, at 1,004,870 um (base) and
963,067 um (derivative) of wire. The first routed rounds of the closing
ECO read as in runs 072 and 073::

    run 077  [INFO FLW-1020] ECO: routed round 0, worst hold -6.65 ps, 1 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 33.7 ps)
    run 078  [INFO FLW-1020] ECO: routed round 0, worst hold -5.42 ps, 2 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 27.3 ps)

The base's second routed round closed hold as in run 072::

    run 077  [INFO FLW-1020] ECO: routed round 1, worst hold 1.83 ps, 0 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 33.6 ps)
    run 077  [INFO FLW-1044] ECO: routed, worst signal load slew 295.9 ps at _120405_/B, 0 signal nets over 300 ps

and the derivative's as in run 073, read at 18:51 UTC::

    run 078  [INFO FLW-1020] ECO: routed round 1, worst hold 3.14 ps, 0 SRAM clock leads outside 42 to 78 ps, 0 ungated port registers over 40 ps late (latest 27.3 ps)
    run 078  [INFO FLW-1044] ECO: routed, worst signal load slew 282.8 ps at _112971_/A2, 0 signal nets over 300 ps

At 18:33 UTC the base was in the fill stage after its closing ECO and the
derivative in the ECO's second routed round, with the final report, the
hand-off views and sign-off still to run in both. Sign-off could not
finish within the session that ran them, whose stop ends every run, so
neither has a sign-off verdict, a ``--record`` row or a layout picture in
this repository.
