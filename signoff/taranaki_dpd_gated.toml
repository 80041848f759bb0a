# Taranaki-DPD release 1.3
name = "taranaki_dpd_gated"
include = ["signoff/taranaki_dpd.limits.toml", "signoff/taranaki_dpd_common.toml"]
design = "build/gated/design.json"

[files]
synth = "build/gated/flow/synth.v"
odb = "build/gated/flow/final.odb"
gds = "build/gated/flow/final.gds"

# Logic power in mode W at TT on the workload 7% below release 1.1's
# 28.601 mW, to two places (run 32: power_mw 86.255 less macro_power_mw 57.654)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 26.60

# Fewer placed cells than release 1.1's 82,146 (run 32)
[[goal]]
figure = "placed_cells"
max = 82145

# Less cell area than release 1.1's 10,310.67 um2 (run 32)
[[goal]]
figure = "cell_area_um2"
max = 10310.6698

# Setup in mode W at SS of at least 5 ps, release 1.2's bar
[[goal]]
figure = "setup_slack_func_w_SS_ns"
min = 0.005
