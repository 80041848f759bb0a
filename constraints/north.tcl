# Mode, reset and scan ports

# Bound mode_sel and rst_n, and drop their hold checks. Both are asynchronous
# to every clock. Between them they reach only two-flop synchronizers, the
# clock mux select and the asynchronous clears of the port handshake flops.
set_max_delay -ignore_clock_latency 452 -from [get_ports {mode_sel rst_n}]
set_false_path -hold -from [get_ports {mode_sel rst_n}]

# Give the scan ports 40% of the clk_shift period outside the block
set inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$tester -max 2000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set outputs [get_ports {scan_out[*]}]
set_output_delay {*}$tester -max 2000 $outputs
set_output_delay {*}$tester -min 0 $outputs
