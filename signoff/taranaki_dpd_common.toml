# Taranaki-DPD sign-off settings shared by release 1.0 and its ECO

# Modes, main mode first
[[mode]]
name = "func_w"
sdc = ["constraints/taranaki_dpd_func_w.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/taranaki_dpd_func_n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/taranaki_dpd_shift.sdc"]

# West outputs, at the east edge's share of the period
[[timing.port]]
name = ["s_axis_tready", "rsp_axis_tdata", "rsp_axis_tvalid", "rsp_axis_tlast"]
modes = ["func_w"]
output_ns = [0.0, 0.452]

[[timing.port]]
name = ["s_axis_tready", "rsp_axis_tdata", "rsp_axis_tvalid", "rsp_axis_tlast"]
modes = ["func_n"]
output_pct = [0.0, 50.0]

# Shift mode, with capture timed at clk_shift
[[timing.port]]
name = ["s_axis_tdata", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast", "rsp_axis_tready"]
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["s_axis_tready", "rsp_axis_tdata", "rsp_axis_tvalid", "rsp_axis_tlast", "m_axis_*", "et_*"]
modes = ["shift"]
output_pct = [0.0, 50.0]

# Scan ports, in every mode
[[timing.port]]
name = ["scan_in", "scan_en"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock mux enables, asynchronous inputs and scan
[[crossing]]
scheme = "synchroniser"
from = ["mode_sel", "rst_n", "u_switch.*", "u_clk_mux_*.enable_*"]
to = ["u_clk_mux_*.request_*"]
gated_by = ["mode_sel", "u_switch.*", "u_clk_mux_*.enable_*"]
reason = "Each mux source has a two-flop enable chain on its own falling edge. Its first stage combines the select with the other source's enable, both asynchronous to it, which is the break-before-make of a glitch-free mux. The functional select is mode_sel while rst_n is low and the mode sequencer's register after that."

[[crossing]]
scheme = "synchroniser"
from = ["mode_sel"]
to = ["u_switch.u_mode_sync.*"]
reason = "mode_sel is a static pin from the transceiver, synchronized into the core clock before the mode sequencer acts on it."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.*"]
reason = "rst_n is sampled by a two-flop synchronizer whose output is the synchronous reset of every core flop."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_config.s_axis_tready*", "u_config.u_response_fifo.rsp_axis_tvalid*", "u_gain.m_axis_tvalid*", "u_gain.et_valid*"]
reason = "The four port handshake flops clear asynchronously, so that no port accepts or offers a transfer while the core is in reset. Their release is asynchronous, and it lands while the synchronized reset still holds the core for two more edges."

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "The tester holds test_mode for a whole test, which fixes the test mux select. scan_en is timed against clk_shift in the shift mode and held at 0 in the functional modes."

# Scan stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after placement, onto scan ports that the RTL declares unused."

# SRAM views from the kit
[[macro]]
name = "fakeram7_256x32"


[[macro]]
name = "fakeram_256x64"

# Outline, 1.5:1 with the long side east-west. The core snaps to whole rows
# and sites, which leaves it within 2% of the ratio.
[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.47
max = 1.53

# Hold margin left for the transceiver top, at least 10 ps at FF in every
# mode. Flat timing at the top reads hold inside a copy a few picoseconds
# worse than the block alone.
[[goal]]
figure = "hold_slack_func_w_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_n_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
