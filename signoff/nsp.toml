# ----------------------------------------------------------------------------
# nsp.toml  sign-off configuration of the nsp block
# ----------------------------------------------------------------------------
include = "signoff/nsp.limits.toml"
design = "design.json"
related_clocks = [["clk", "reg_clk"]]
patience = 4

[files]
synth = "build/flow/results/asap7/nsp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nsp/base/6_final.odb"
gds = "build/flow/results/asap7/nsp/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["flow/nsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/nsp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so the reset ports reach the registers directly"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held constant in each mode by the tester"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
