# Taranaki-DPD scan shift

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks.tcl

# Hold the functional mux on clk_w. Its output is blocked by the test mux, and
# a fixed source keeps that mux's own enables in one clock.
set_case_analysis 1 [get_pins u_clk_mux_func.u_output/A2]
set_case_analysis 0 [get_pins u_clk_mux_func.u_output/B2]

# Hold the test mux on clk_shift, as test_mode 1 leaves it
set_case_analysis 0 [get_pins u_clk_mux_test.u_output/A2]
set_case_analysis 1 [get_pins u_clk_mux_test.u_output/B2]

# Hold test_mode. Leave scan_en free, so that shift, capture and the enable's
# own paths are all timed.
set_case_analysis 1 [get_ports test_mode]

source $constraints/derates.tcl
source $constraints/clock_mux.tcl

# Budget the data ports at the fractions of mode W
source $constraints/ports.tcl
budget_ports clk_shift 2250 2000 2500

# Reference the scan ports to clk_shift at the tree's mean arrival
set tester [at_mean_arrival clk_shift]
source $constraints/north.tcl
