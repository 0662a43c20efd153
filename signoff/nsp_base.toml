# ----------------------------------------------------------------------------
# nsp_base.toml  base outline, goals of its own
# ----------------------------------------------------------------------------

# 20% under release 1.0.1's 74.57 mW on the workload, with the SRAM clocks
# stopped between accesses
[[goal]]
figure = "power_mw"
max = 60
