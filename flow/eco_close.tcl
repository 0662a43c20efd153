# ----------------------------------------------------------------------------
# eco_close.tcl  full ECO, then threshold-voltage swaps
# ----------------------------------------------------------------------------
# The full ECO (flow/eco.tcl) runs the steps that ECO_STEPS names, routes the
# changed nets again in this fresh session and extracts its result. The swaps
# then read that extraction instead of the stage's input database.

source $::env(NSP_FLOW_DIR)/eco.tcl

set ::nsp_eco_spef $::env(RESULTS_DIR)/eco.spef
source $::env(NSP_FLOW_DIR)/eco_swap.tcl
