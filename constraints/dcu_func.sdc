# CORE CLOCK
# 900 MHz, or the period of a speed grade from DCU_CLK_PERIOD in ps (1000 for the 1 GHz grade)
set core_func_period 1111
if {[info exists ::env(DCU_CLK_PERIOD)]} {
    set core_func_period $::env(DCU_CLK_PERIOD)
}
create_clock -name clk -period $core_func_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# TEST CONTROLS
# The layout flow sets DCU_SCAN_EN_FREE and so leaves scan_en free, which gives shift paths hold repair too.
if {![info exists ::env(DCU_SCAN_EN_FREE)] || !$::env(DCU_SCAN_EN_FREE)} {
    # Functional mode: no flop takes its scan input.
    set_case_analysis 0 [get_ports scan_en]
}
# Functional mode: the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports test_mode]

# PORTS, CROSSINGS AND DERATES
source constraints/dcu_common.sdc
