# ----------------------------------------------------------------------------
# grt_layers.tcl  capacity of the routing layers at global route
# ----------------------------------------------------------------------------
# The floorplan stage sets the platform's one adjustment of 0.25 on M2 to M7
# (route_pre.tcl), which the database keeps and which placement's
# routability loop reads. At global route, capacity is taken off M2 and M3
# and given back above: in run 007 global route used M2 54%, M3 50%,
# M4 42%, M5 27%, M6 17% and M7 4% of its capacity, and detailed routing
# left 42,578 violations after its first iteration of 53 minutes; the lower
# layers, which also carry every pin access, were crowded while M5 to M7
# stood nearly empty. Setting this here, not at the floorplan, leaves
# placement as it was.
# NSP_LAYER_ADJUST (layer and adjustment pairs) overrides the table for the
# route probe; the flow does not set it.

set ::nsp_layer_adjust {M2 0.55 M3 0.45 M4 0.30 M5 0.20 M6 0.20 M7 0.20}
if {[info exists ::env(NSP_LAYER_ADJUST)] && $::env(NSP_LAYER_ADJUST) ne ""} {
  set ::nsp_layer_adjust $::env(NSP_LAYER_ADJUST)
}
foreach {layer adjustment} $::nsp_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "NSP layer adjustment at global route: $::nsp_layer_adjust"
