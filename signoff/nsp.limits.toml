# Seamount-NSP sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the requirements' estimate of about 50,000 cells

[limits]
ir_drop_pct = 2.0               # static drop per rail

[routing]
top_layer = "M7"                # signal routing M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power only

[power]
macro_mw.fakeram7_64x256 = 3.0  # IR-drop budget for each SRAM

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941               # 1.0625 GHz core clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.882               # 531.25 MHz, clk divided by two
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                 # 200 MHz scan shift
uncertainty_ns = [0.008, 0.028]

# Ports
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.420]         # west input stream

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.470]        # east output stream

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.030]         # north AXI4-Lite, on reg_clk
output_ns = [0.0, 1.030]

# Throughput
[[goal]]
figure = "bench_subband_cycles"
max = 10000                     # 24 subbands in 0.23 ms at 941 ps

# Outline frozen at RTL freeze: die 250.02 x 167.40 um (3:2, 54% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 41853.4
