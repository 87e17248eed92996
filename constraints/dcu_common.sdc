# BOUNDARY CONDITIONS
# The port timing model is written without the driving cell, which it would count into every arc.
if {![info exists ::env(DCU_TIMING_MODEL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# HEAD INTERFACE
set head_inputs [get_ports {head?_req_valid head?_req_op* head?_req_addr* head?_req_tag*}]
set head_outputs [get_ports {head?_req_ready head?_deny_valid head?_deny_info*}]
set_input_delay {*}$core_side -max 400 $head_inputs
set_input_delay {*}$core_side -min 0 $head_inputs
set_output_delay {*}$core_side -max 450 $head_outputs
set_output_delay {*}$core_side -min 0 $head_outputs

# MEDIA INTERFACE
set media_inputs [get_ports {media?_req_ready media?_cpl_valid media?_cpl_epoch}]
set media_outputs [get_ports {media?_req_valid media?_req_op* media?_req_addr* media?_req_tag* media?_req_hit media?_req_way* media?_req_dirty media?_req_epoch}]
set_input_delay {*}$core_side -max 500 $media_inputs
set_input_delay {*}$core_side -min 0 $media_inputs
set_output_delay {*}$core_side -max 550 $media_outputs
set_output_delay {*}$core_side -min 0 $media_outputs

# ZERO-FILL INTERFACE
set zero_inputs [get_ports {zero_req_ready zero_cpl_valid}]
set zero_outputs [get_ports {zero_req_valid zero_req_addr*}]
set_input_delay {*}$core_side -max 500 $zero_inputs
set_input_delay {*}$core_side -min 0 $zero_inputs
set_output_delay {*}$core_side -max 550 $zero_outputs
set_output_delay {*}$core_side -min 0 $zero_outputs

# APB INTERFACE
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# SCAN INTERFACE
# Chains 0 to 6 shift on clk and chain 7 on pclk. Scan ports get a fifth of their clock's period each way.
set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$apb_side -max [expr {0.2 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_side -max [expr {0.2 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[7]}]

# scan_en, only while the layout flow leaves it free
if {[info exists ::env(DCU_SCAN_EN_FREE)] && $::env(DCU_SCAN_EN_FREE)} {
    set_input_delay {*}$core_side -max [expr {0.2 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core_side -min 0 [get_ports scan_en]
}

# RESETS
# Both resets are asserted asynchronously and released through their synchronizers, so they are timed as
# asynchronous inputs: bounded by one period of their own domain from the pin, without a hold check. Their
# input delay takes no reference register, or the tree's latency would be counted into that bound. The core
# bound is the functional period in both modes: 1111 ps, or a speed grade's DCU_CLK_PERIOD.
set core_bound 1111
if {[info exists ::env(DCU_CLK_PERIOD)]} {
    set core_bound $::env(DCU_CLK_PERIOD)
}
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# rst_n also has its own synchronizer in the APB domain, whose paths get the APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Each crossing ends in a two-flop synchronizer or carries a word that a
# synchronized handshake holds still, so we bound it to one core period rather than cut it, and drop its hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# DERATES
# Five percent on-chip variation on cells and nets; the SRAMs have only a typical view, so they take ten.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
