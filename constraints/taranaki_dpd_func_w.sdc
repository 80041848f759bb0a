# Taranaki-DPD mode W

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks.tcl

# Derive the core clock from clk_w
create_generated_clock -name clk_core -combinational -source [get_ports clk_w] -master_clock clk_w [get_pins u_clk_mux_func.u_output/Y]
set_clock_uncertainty -setup 27.127 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold the functional mux on clk_w. Its enables are registers, so they are set
# at the AO22 pins that they drive.
set_case_analysis 1 [get_pins u_clk_mux_func.u_output/A2]
set_case_analysis 0 [get_pins u_clk_mux_func.u_output/B2]

# Hold the test mux on clk_core, as test_mode 0 leaves it
set_case_analysis 1 [get_pins u_clk_mux_test.u_output/A2]
set_case_analysis 0 [get_pins u_clk_mux_test.u_output/B2]

# Hold test_mode and scan_en at 0, as the tester leaves them outside test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.tcl
source $constraints/clock_mux.tcl

# Budget the data ports in mode W
source $constraints/ports.tcl
budget_ports clk_core 407 362 452

# Reference the scan ports to the core clock at the tree's mean arrival, as
# clk_shift clocks no flop here
set tester [at_mean_arrival clk_core]
source $constraints/north.tcl

# Cut the paths from scan_in. Case analysis on scan_en does not remove the
# setup and hold checks at SI pins, but every scan flop's SE pin and every
# scan mux select is scan_en through buffers (checked by make scan-shift),
# so with scan_en at 0 no SI value is ever captured.
set_false_path -from [get_ports {scan_in[*]}]
