# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, which takes the reset synchronizers out of the reset path.
set_case_analysis 1 [get_ports test_mode]

# PORTS, CROSSINGS AND DERATES
source constraints/dcu_common.sdc
