# clock_skewed.sdc  clocks for the clock_skewed netlist
create_clock -name clk -period 941 [get_ports clk]
create_clock -name reg_clk -period 1882 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports s_axis_tdata]
set_input_delay 0 -clock reg_clk [get_ports s_axil_wdata]
set_output_delay 0 -clock clk [get_ports m_axis_tdata]
set_output_delay 0 -clock reg_clk [get_ports s_axil_rdata]
