# ----------------------------------------------------------------------------
# nsp_small.toml  derivative outline of release 1.1
# ----------------------------------------------------------------------------

# 17% under release 1.0's die of 41,853.3 um2
[[goal]]
figure = "die_area_um2"
max = 34600

# 20% under release 1.0.1's 74.57 mW on the workload, as for the base outline
[[goal]]
figure = "power_mw"
max = 60
