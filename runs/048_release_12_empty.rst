.. ----------------------------------------------------------------------------
.. 048_release_12_empty.rst  builds of 0695a8c from empty folders
.. ----------------------------------------------------------------------------

=====================================================================
Runs 048 and 049: commit 0695a8c built from empty folders
=====================================================================

1. Runs
=======

``make signoff`` (run 048, base) and ``make NSP_VARIANT=small signoff``
(run 049, derivative), each in a clone of its own at commit ``0695a8c``
with an empty build folder, side by side from 14:06 UTC. Neither checkout
moved while they ran.

2. Results
==========

Run 048 was stopped in global route once run 046 had shown that the base
outline fails sign-off at this commit (its stages up to the detailed route
are those of run 040, whose inputs they share).

Run 049 ran to the end and ended::

    SIGNOFF PASS nsp-small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own script passing (``RESET XSIM PASS``, ``CLOCK ROUTE PASS``,
``FANOUT PASS``, ``VT PASS: SLVT is 1.7% of cells``, ``STAGE PASS``,
``FLOORPLAN PASS``, ``CLOCK PASS``, ``SCAN SHIFT PASS``). Its figures
equal run 047's, which took run 041's detailed route through the same
ECO: power 57.191 mW, setup +0.264 ps at SS, hold +2.057 ps at FF, the
same ECO log (FLW-1022 at ``u_cbuf0``, three SRAM delay buffers, routed
hold round 0 at +2.06 ps). Its ``--record`` rows stay in the clone and
were not committed, because release 1.2 needs both outlines at one commit
and the base is not closed at this one. The views check was not run on
it.
