# ----------------------------------------------------------------------------
# nsp_func.sdc  functional mode constraints
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ---- Clocks ----------------------------------------------------------------
create_clock -name clk     -period 941  [get_ports clk]
create_clock -name reg_clk -period 1882 [get_ports reg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may arrive up to 40 ps apart in either direction at
# the block boundary, so paths between the domains carry 40 ps more.
set_clock_uncertainty -from clk     -to reg_clk -setup 68
set_clock_uncertainty -from reg_clk -to clk     -setup 68
set_clock_uncertainty -from clk     -to reg_clk -hold  48
set_clock_uncertainty -from reg_clk -to clk     -hold  48

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Mode ------------------------------------------------------------------
# Functional operation: scan shift off, reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---- Derates ---------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ---- Port electrical -------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---- Port budgets ----------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_reference     [at_mean_arrival clk]
set reg_clk_reference [at_mean_arrival reg_clk]

# stream in, west
set stream_in [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*]}]
set_input_delay {*}$clk_reference -max 420 $stream_in
set_input_delay {*}$clk_reference -min 0   $stream_in

# The ready goes back to the same west neighbour, so it gets the input budget.
set_output_delay {*}$clk_reference -max 420 [get_ports s_axis_tready]
set_output_delay {*}$clk_reference -min 0   [get_ports s_axis_tready]

# stream out, east
set stream_out [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*]}]
set_output_delay {*}$clk_reference -max 470 $stream_out
set_output_delay {*}$clk_reference -min 0   $stream_out

# AXI4-Lite, north
set register_in [get_ports {s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready
                            s_axil_awaddr[*] s_axil_araddr[*] s_axil_wdata[*] s_axil_wstrb[*]}]
set_input_delay {*}$reg_clk_reference -max 1030 $register_in
set_input_delay {*}$reg_clk_reference -min 0    $register_in

set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
                             s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*]}]
set_output_delay {*}$reg_clk_reference -max 1030 $register_out
set_output_delay {*}$reg_clk_reference -min 0    $register_out

# Scan ports carry no functional data, and scan_en is 0. They get half a
# period so that they stay constrained while the chains are stitched.
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$clk_reference     -max 470 $clk_scan_in
set_input_delay  {*}$clk_reference     -min 0   $clk_scan_in
set_output_delay {*}$clk_reference     -max 470 $clk_scan_out
set_output_delay {*}$clk_reference     -min 0   $clk_scan_out
set_input_delay  {*}$reg_clk_reference -max 941 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_clk_reference -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clk_reference -max 941 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_reference -min 0   [get_ports {scan_out[15]}]

# ---- Asynchronous resets ---------------------------------------------------
# Each reset port enters a two-flop synchronizer. The zero input delay only
# gives the path a start. The wire is bounded to one period of its domain,
# and hold is not checked because the second stage resolves a capture at
# any time.
set_input_delay {*}$clk_reference     0 [get_ports rst_n]
set_input_delay {*}$reg_clk_reference 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 941  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1882 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
