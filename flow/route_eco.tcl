# ----------------------------------------------------------------------------
# route_eco.tcl  closing ECO in the detailed router's session
# ----------------------------------------------------------------------------

# The routed block as the router left it, kept beside the stage's result
write_db $::env(RESULTS_DIR)/5_2_route_base.odb

set ::nsp_eco_in_router 1
source $::env(NSP_FLOW_DIR)/eco.tcl
