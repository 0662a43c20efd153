# ----------------------------------------------------------------------------
# place_scan.tcl  after global placement: clone, then stitch
# ----------------------------------------------------------------------------

source $::env(NSP_FLOW_DIR)/clone_registers.tcl
source $::env(NSP_FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement
global_connect
