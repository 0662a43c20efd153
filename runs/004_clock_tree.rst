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

4. Global and detailed routing
==============================

The database of this run then went through global routing with the flow's
repair, and into detailed routing, with the scripts of commit ``5277353``.

=========================================  =====================
figure                                     value
=========================================  =====================
global route overflow                      0 on every layer
usage M2 / M3 / M4 / M5 / M6 / M7          46 / 40 / 41 / 23 / 24 / 5%
wire length (global)                       1,052,831 um
setup WNS on global-route parasitics       -121.2 ps before repair, +0.05 ps after
hold endpoints repaired after routing      692, with 823 more buffers
repair at global route                     25 min
=========================================  =====================

The tool's lines::

    [INFO GRT-0018] Total wirelength: 1052831 um
    [INFO RSZ-0046] Found 692 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 823 hold buffers.

Detailed routing was stopped in its first iteration, after 85 minutes at
90% of the design (27,932 open violations, normal for that pass, and
22 GB of memory), so that run 005 could route alone. No GDS was written.

The routing resources are ample, so the floorplan and placement density
stay as they are. Setup on global-route parasitics was 120 ps worse than on
the placement estimate. Those paths were not analysed. Run 005 routes the
clock nets on M5 to M7, as the tree's wire estimate assumes, and read
-52 ps at the same point.
