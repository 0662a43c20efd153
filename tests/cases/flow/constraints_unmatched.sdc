# constraints_unmatched.sdc  names a port that stage_thin does not have
# Bad input for scripts/check_constraints.tcl: it must fail.
create_clock -name clk -period 941 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d* no_such_port}]
set_output_delay 0 -clock clk [get_ports y*]
