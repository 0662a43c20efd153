# ----------------------------------------------------------------------------
# parasitics.tcl  wire estimates and supply layer resistance
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, where the platform's clock estimate
# of 51 mohm/um is almost three times too high.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
