# ----------------------------------------------------------------------------
# nsp_flow.sdc  functional constraints with scan enable free
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

source $::env(NSP_FLOW_DIR)/nsp_func.sdc

# Placement and repair see the scan paths too, so that shift paths get hold
# repair. Sign-off holds scan_en at 0 in func and at 1 in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_reference -max 470 [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0   [get_ports scan_en]

# scan_en changes only between shift and capture, with the tester's 200 MHz
# clock, so its tree to every scan flip-flop gets two clk periods here. It has
# no hold check, because it never changes within a clocked shift or capture
# cycle; sign-off holds it by case analysis in both modes. A hold check here
# made repair pad the scan enable of every reg_clk flip-flop (782 ps in run
# 003).
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# test_mode keeps its functional value. It is static, and its only paths,
# through the reset bypass, are timed by the shift mode at 200 MHz.
