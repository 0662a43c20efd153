# stage_thin.sdc  clock for the stage_thin netlist
create_clock -name clk -period 941 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d*]
set_output_delay 0 -clock clk [get_ports y*]
