# ----------------------------------------------------------------------------
# parasitics.tcl  wire estimates and supply layer resistance
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Wire values fitted to the extraction of a routed block. The platform's
# placement estimate gave signal wires 16% less capacitance and 31% less
# resistance than run 009's extraction, and the earlier clock estimate (M5)
# put a third of the resistance on the leaf nets, which route on M2 to M4.
source $::env(NSP_FLOW_DIR)/wire_rc.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
