# ----------------------------------------------------------------------------
# grt_layers.tcl  capacity of the routing layers at global route
# ----------------------------------------------------------------------------
# The floorplan stage sets the platform's one adjustment of 0.25 on M2 to M7
# (route_pre.tcl), which the database keeps and which placement's
# routability loop reads. This file sets the adjustment again at global
# route, so that a change here leaves placement as it was.
#
# The table is the platform's. Taking capacity off the lower layers was
# tried in run 008 and withdrawn: in run 007 global route used M2 54%,
# M3 50%, M4 42%, M5 27%, M6 17% and M7 4%, and detailed routing left
# 42,578 violations after a first iteration of 53 minutes. With 0.55, 0.45,
# 0.30 and 0.20 on M2, M3, M4 and M5 to M7, the route probe on the placed
# block moved a third of the M2 demand up for 5% more wire, but on the
# clocked block it needed 25 extra rounds, came to 1,188,382 um (1,077,636
# with the platform's table) and left nets and clock trunks detoured: setup
# WNS -1408.6 ps and the clk registers at 508 to 1035 ps, against -240.2 ps
# and 391 to 542 ps. The stage itself was stopped in its 27th extra round.
# NSP_LAYER_ADJUST (layer and adjustment pairs) overrides the table for the
# route probe; the flow does not set it.

set ::nsp_layer_adjust {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
if {[info exists ::env(NSP_LAYER_ADJUST)] && $::env(NSP_LAYER_ADJUST) ne ""} {
  set ::nsp_layer_adjust $::env(NSP_LAYER_ADJUST)
}
foreach {layer adjustment} $::nsp_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "NSP layer adjustment at global route: $::nsp_layer_adjust"
