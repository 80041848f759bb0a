# Clock mux synchronizers

# Find the first enable stage of both muxes by its data net
set mux_requests [get_nets {u_clk_mux_func.request_*_next u_clk_mux_test.request_*_next}]

# Bound the select and the other source's enable into the first stage, and drop
# hold there. Both change asynchronously to the stage's falling edge, and the
# second stage absorbs metastability. Half a clk_w period keeps these paths
# local to the mux.
set_max_delay -ignore_clock_latency 452 -through $mux_requests
set_false_path -hold -through $mux_requests
