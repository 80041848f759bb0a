# Source clocks

# Define the PLL and tester clocks
create_clock -name clk_w -period 904.2245 [get_ports clk_w]
create_clock -name clk_n -period 1356.3368 [get_ports clk_n]
create_clock -name clk_shift -period 5000 [get_ports clk_shift]

# Set setup uncertainty to 3% of each period
set_clock_uncertainty -setup 27.127 [get_clocks clk_w]
set_clock_uncertainty -setup 40.690 [get_clocks clk_n]
set_clock_uncertainty -setup 150 [get_clocks clk_shift]

# Set hold uncertainty
set_clock_uncertainty -hold 8 [get_clocks {clk_w clk_n clk_shift}]
