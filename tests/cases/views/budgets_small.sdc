# ----------------------------------------------------------------------------
# budgets_small.sdc  port budgets of the skewed view's few ports
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ---- Clocks ----------------------------------------------------------------
create_clock -name clk     -period 941  [get_ports clk]
create_clock -name reg_clk -period 1882 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Port electrical -------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---- Port budgets ----------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set_input_delay  {*}$clk_reference -max 420 [get_ports {s_axis_tdata[*]}]
set_input_delay  {*}$clk_reference -min 0   [get_ports {s_axis_tdata[*]}]
set_output_delay {*}$clk_reference -max 470 [get_ports m_axis_tvalid]
set_output_delay {*}$clk_reference -min 0   [get_ports m_axis_tvalid]
