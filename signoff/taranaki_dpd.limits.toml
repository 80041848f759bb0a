# Taranaki-DPD limits

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func_w"
macro_mw = { fakeram7_256x32 = 1.8, fakeram_256x64 = 3.0 }

# Source clocks
[[timing.clock]]
name = "clk_w"
modes = ["func_w", "func_n", "shift"]
period_ns = 0.904225
uncertainty_ns = [0.008, 0.027127]

[[timing.clock]]
name = "clk_n"
modes = ["func_w", "func_n", "shift"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.040690]

[[timing.clock]]
name = "clk_shift"
modes = ["func_w", "func_n", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Core clock behind the functional mux
[[timing.clock]]
name = "clk_core"
modes = ["func_w"]
period_ns = 0.904225
uncertainty_ns = [0.008, 0.027127]

[[timing.clock]]
name = "clk_core"
modes = ["func_n"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.040690]

# Mode W port budgets
[[timing.port]]
name = ["s_axis_*", "rsp_axis_tready"]
modes = ["func_w"]
input_ns = [0.0, 0.407]

[[timing.port]]
name = "fb_*"
modes = ["func_w"]
input_ns = [0.0, 0.362]

[[timing.port]]
name = ["m_axis_*", "et_*"]
modes = ["func_w"]
output_ns = [0.0, 0.452]

# Mode N port budgets, as fractions of the clk_n period
[[timing.port]]
name = ["s_axis_*", "rsp_axis_tready"]
modes = ["func_n"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "fb_*"
modes = ["func_n"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["m_axis_*", "et_*"]
modes = ["func_n"]
output_pct = [0.0, 50.0]

# Throughput, block update and latency from the workload bench
[[goal]]
figure = "samples_per_cycle"
value = "bench_stream_samples / bench_stream_cycles"
min = 1.0

[[goal]]
figure = "bench_update_cycles"
max = 2200

[[goal]]
figure = "bench_latency_cycles"
max = 17

# Outline fixed at the RTL freeze: 54% starting utilization of the frozen
# synthesis, 1.5:1, core 197.9 x 132.8 um, die 27,730 um2, within 0.5%
[[goal]]
figure = "die_area_um2"
min = 27590
max = 27870
