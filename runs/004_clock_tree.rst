.. ----------------------------------------------------------------------------
.. 004_clock_tree.rst  clock tree and timing repair on run 003
.. ----------------------------------------------------------------------------

=====================================
Run 004: clock tree and timing repair
=====================================

1. Run
======

The detailed placement of run 003 went through the clock-tree stage with the
hooks of ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``: the SRAM clock pins
were taken off the tree before it was built and hung afterwards on buffers fed
from the tree net that puts them 40 to 80 ps ahead of the mean register
arrival, root buffers on ``reg_clk`` balanced it to ``clk``, the functional
constraints were read again with ``clock_tree_built`` set, and timing was
repaired at the slow and fast corners. Wires are estimated, not extracted.
Routing was not run.

2. Result
=========

The figures below were read from the stage's own reports and the own report
scripts on the database after repair.

=========================================  =====================
figure                                     value
=========================================  =====================
mean clk register arrival                  443 ps
SRAM clock lead over that mean             41.6 to 76.8 ps
reg_clk mean against clk mean              443.5 against 449.6 ps
setup WNS, slow, propagated clocks         -0.52 ps (one endpoint)
hold WNS, fast                             +8.68 ps
setup repair                               -153 to +0.25 ps in 56 min
SLVT cells                                 1.2% (893 swaps)
hold buffers                               9,167 for 4,480 endpoints
largest flip-flop fanout                   24
register groups below 612 ps               14, in the scalar unit
=========================================  =====================

The one setup miss ends at ``u_scalar.float_entry[11].scalar_register[0]``.

3. Diagnosis
============

Setup closes on estimated wires once ``repair_timing`` may use SLVT cells, at a
small SLVT share. Hold costs about 10% more cells, mostly on scan-input paths
between neighbouring flip-flops, because the chains were stitched by location
and not in the order of the tree's leaves. The scalar unit keeps its thin
exponent and table-coefficient registers, which the stage rule counts. The
next steps are global route to read congestion, a chain order that follows the
tree, and the scalar unit's thin stages.
