# ----------------------------------------------------------------------------
# place_repair.tcl  setup repair on placed wires
# ----------------------------------------------------------------------------
# Setup is repaired once on the placement, with ideal clocks, so that the
# clock tree starts from a closed netlist. Hold waits for the tree.

estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns
