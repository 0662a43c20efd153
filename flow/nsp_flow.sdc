# ----------------------------------------------------------------------------
# nsp_flow.sdc  functional constraints with test inputs free
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

source $::env(NSP_FLOW_DIR)/nsp_func.sdc

# Placement and repair see the scan and reset bypass paths too, so that
# shift paths get hold repair. Sign-off holds these inputs by case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_reference -max 470 $test_inputs
set_input_delay {*}$clk_reference -min 0   $test_inputs
