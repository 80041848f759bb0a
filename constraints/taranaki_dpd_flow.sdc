# Taranaki-DPD implementation

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks.tcl

# Derive both core clocks once the tree exists. Two generated clocks on one
# pin stop the tree builder (CTS-0114), so before the tree clk_w and clk_n
# pass through the mux as they are.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  create_generated_clock -name clk_core_w -combinational -source [get_ports clk_w] -master_clock clk_w [get_pins u_clk_mux_func.u_output/Y]
  create_generated_clock -name clk_core_n -combinational -source [get_ports clk_n] -master_clock clk_n -add [get_pins u_clk_mux_func.u_output/Y]
  set_clock_uncertainty -setup 27.127 [get_clocks clk_core_w]
  set_clock_uncertainty -setup 40.690 [get_clocks clk_core_n]
  set_clock_uncertainty -hold 8 [get_clocks {clk_core_w clk_core_n}]
  set core_w clk_core_w
  set core_n clk_core_n
  set w_clocks {clk_w clk_core_w}
  set n_clocks {clk_n clk_core_n}
} else {
  set core_w clk_w
  set core_n clk_n
  set w_clocks {clk_w}
  set n_clocks {clk_n}
}

# Separate the three sources, which only ever meet at the muxes. The mux
# crossings between them are bounded in the mode constraints. The group is
# named so that reading this file again after the tree replaces it, where an
# unnamed second group is ignored once timing has been updated.
set_clock_groups -name clock_sources -logically_exclusive -group [get_clocks $w_clocks] -group [get_clocks $n_clocks] -group [get_clocks clk_shift]

source $constraints/derates.tcl
source $constraints/clock_mux.tcl

# Budget the data ports for both modes, leaving scan_en and test_mode free
source $constraints/ports.tcl
budget_ports $core_w 407 362 452
budget_ports $core_n 611 543 679 -add_delay

# Budget them against clk_shift as well, as mode shift does. Without it, hold
# repair never saw the data port paths that clk_shift captures, and one of
# them missed hold in mode shift after the ECO. With it, this file bounds the
# three mode constraints, which only add case analysis and cuts.
budget_ports clk_shift 2250 2000 2500 -add_delay

# Reference the scan ports to clk_shift at the tree's mean arrival
set tester [at_mean_arrival clk_shift]
source $constraints/north.tcl

# Bound test_mode and drop its hold check. It is free here and reaches the
# test mux's synchronizers, which sample it asynchronously.
set_input_delay -clock clk_shift 0 [get_ports test_mode]
set_max_delay -ignore_clock_latency 452 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# Cut test_mode to the scan_out gates. The tester sets it before a pattern and
# holds it while scan_out is sampled, and every mode fixes it by case analysis.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[*]}]
