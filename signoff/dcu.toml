# The feed points follow the grid: make power-sources writes signoff/dcu_power.toml from the final DEF
include = ["signoff/dcu.limits.toml", "signoff/dcu_power.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/dcu/base/1_2_yosys.v"
def = "build/flow/results/asap7/dcu/base/6_final.def"
gds = "build/handoff/dcu.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout flow; the RTL holds the scan ports with outputs tied low"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.222]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.222]
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "APB addresses are word addresses, so bits 1 and 0 are ignored, and no register holds write data above bit 14"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.stage1", "core_reset.stage2", "core_reset_apb.stage1", "core_reset_apb.stage2"]
modes = ["func"]
reason = "the core reset is released through its own synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset.stage1", "apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset is released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["apb_regs.u_alive_sync.stage1"]
modes = ["func"]
reason = "the core reset as the APB side sees it at once reaches the command handshake through a two-flop synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["apb_regs.u_ready_sync.stage1", "apb_regs.u_ready_sync.stage2"]
modes = ["func"]
reason = "the core reset clears the core_ready synchronizer at once, so that a pulse shorter than a pclk period cannot leave an old 1 in it; both flops go to 0 at whichever edge first sees the fall"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["apb_regs.core_refused", "apb_regs.rdata_reg[0]"]
modes = ["func"]
reason = "each of these flops decides alone on the core reset as the APB side sees it at once, so no two registers can split at one edge: core_refused takes or refuses a CMD or RESULT access at its decode and the unit's outcome of the access follows it alone, and rdata_reg[0] is STATUS.core_ready; the reset cone check of the netlist finds no other register that takes the level as data"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_ingress*", "req_xbar.*", "g_map*", "g_tag*", "rsp_xbar.*", "release_seq.*", "zero_engine.*",
"apb_regs.core", "apb_regs.ack", "apb_regs.link_busy", "apb_regs.cmd_valid", "apb_regs.cmd_op",
"apb_regs.cmd_head", "apb_regs.cmd_page", "apb_regs.cmd_count", "apb_regs.u_control_sync.stage1",
"apb_regs.u_control_sync.stage2"]
modes = ["func"]
reason = "these core registers take the synchronized core reset as their synchronous reset, so each is set to its reset value at every edge while the reset is low and the edge at which one first sees it does not matter; the release comes from the synchronizer's last stage, and the reset cone check of the netlist finds no core register that takes the reset as data"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["apb_regs.ready_reg", "apb_regs.slverr_reg", "apb_regs.rdata_reg", "apb_regs.write_ctrl",
"apb_regs.write_irq", "apb_regs.write_page", "apb_regs.write_count", "apb_regs.write_cmd",
"apb_regs.core_access", "apb_regs.core_refused", "apb_regs.ctrl_clean", "apb_regs.ctrl_irq_enable",
"apb_regs.irq_cmd_done", "apb_regs.irq_count_error", "apb_regs.page_reg", "apb_regs.count_reg",
"apb_regs.ready_seen", "apb_regs.error_seen", "apb_regs.status_age", "apb_regs.irq_reg", "apb_regs.request",
"apb_regs.returning", "apb_regs.hold_op", "apb_regs.hold_head", "apb_regs.hold_page", "apb_regs.hold_count",
"apb_regs.result_pages_reg", "apb_regs.result_error_reg", "apb_regs.result_aborted_reg",
"apb_regs.u_status_sync.stage1", "apb_regs.u_status_sync.stage2", "apb_regs.u_ready_sync.stage1",
"apb_regs.u_ready_sync.stage2", "apb_regs.u_alive_sync.stage1", "apb_regs.u_alive_sync.stage2"]
modes = ["func"]
reason = "these APB-side registers take the synchronized APB reset as their synchronous reset, so each is set to its reset value at every edge while the reset is low and the edge at which one first sees it does not matter; the release comes from the synchronizer's last stage, and the reset cone check of the netlist finds no register that takes it as data"

[[crossing]]
scheme = "synchroniser"
from = ["apb_regs.ack", "apb_regs.ctrl_clean", "apb_regs.link_busy", "apb_regs.request", "release_seq.count_error", "release_seq.epoch", "release_seq.init_done", "zero_engine.zero_busy"]
reason = "the command handshake's request and acknowledge and the status levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.hold_page", "apb_regs.hold_op", "apb_regs.hold_head", "apb_regs.hold_count", "apb_regs.result_hold_pages", "apb_regs.result_hold_error"]
reason = "command and result words are held still while the handshake's synchronized request or done level is up, and the other side loads them only behind that level"


# FAULTS
# Each own check on its bad input. A damage script rewrites a built file inside the fault's copy, so no layout
# is rebuilt.

# FLOORPLAN AND SCAN ON THE PLACED DEF
[[fault]]
name = "turned_tag_sram"
build = "bash tests/cases/turned_tag_sram.sh"
command = "make check-floorplan"
says = 'MISS  g_tag\[0\].tag_bank.sram.memory in the north row stands MX or R180 (R0)'
needs = ["build/flow/dcu_placed.def", "build/flow/results/asap7/dcu/base/3_place.odb"]

[[fault]]
name = "wide_die"
build = "bash tests/cases/wide_die.sh"
command = "make check-floorplan"
says = "MISS  die is the frozen outline"
needs = ["build/flow/dcu_placed.def", "build/flow/results/asap7/dcu/base/3_place.odb"]

[[fault]]
name = "sram_off_track"
build = "bash tests/cases/sram_off_track.sh"
command = "make check-floorplan"
says = 'MISS  g_map\[1\].map_bank.sram.memory has every signal pin on an M4 track'
needs = ["build/flow/dcu_placed.def", "build/flow/results/asap7/dcu/base/3_place.odb"]

# PLACE CHECK OF CI
[[fault]]
name = "sdc_misnamed_port"
patch = "tests/cases/sdc_misnamed_port.patch"
command = "make check-place"
says = "port 'test_mod' not found"
needs = ["build/flow/dcu_placed.def"]

[[fault]]
name = "sdc_apb_outputs_free"
patch = "tests/cases/sdc_apb_outputs_free.patch"
command = "make check-place"
says = "MISS  no unconstrained endpoint"
needs = ["build/flow/dcu_placed.def"]

[[fault]]
name = "cell_off_supply"
build = "bash tests/cases/cell_off_supply.sh"
command = "make check-place"
says = "MISS  every supply pin is on its net"
needs = ["build/flow/dcu_placed.def"]

[[fault]]
name = "overlapping_srams"
build = "bash tests/cases/overlapping_srams.sh"
command = "make check-place"
says = "MISS  no two macros overlap"
needs = ["build/flow/dcu_placed.def"]

# CLOCK WINDOW AND SKEW
[[fault]]
name = "clock_without_tree"
build = "bash tests/cases/clock_without_tree.sh"
command = "make clock-report"
says = "MISS  clk: latest insertion delay"
needs = ["build/flow/results/asap7/dcu/base/3_place.odb", "build/flow/results/asap7/dcu/base/4_cts.odb"]

# VT MIX
[[fault]]
name = "vt_mix_broken"
build = "bash tests/cases/vt_mix_broken.sh"
command = "make check-vt"
says = "MISS  SLVT share"
needs = ["build/flow/results/asap7/dcu/base/6_final.def"]

# SCAN CHAINS
[[fault]]
name = "scan_link_cut"
build = "bash tests/cases/scan_link_cut.sh"
command = "make check-scan"
says = "scan loads after flop"
needs = ["build/flow/results/asap7/dcu/base/6_final.v"]

[[fault]]
name = "scan_links_swapped"
build = "bash tests/cases/scan_links_swapped.sh"
command = "make check-scan"
says = "ends at scan_out"
needs = ["build/flow/results/asap7/dcu/base/6_final.v"]

[[fault]]
name = "scan_enable_low"
build = "bash tests/cases/scan_enable_low.sh"
command = "make check-scan"
says = "bits wrong at scan_out"
needs = ["build/flow/results/asap7/dcu/base/6_final.v"]

[[fault]]
name = "scan_enable_low_four_state"
build = "bash tests/cases/scan_enable_low.sh"
command = "make check-scan-four-state"
says = "bits wrong at scan_out"
needs = ["build/flow/results/asap7/dcu/base/6_final.v"]

# RESET IN FOUR STATES
[[fault]]
name = "valid_without_reset"
patch = "tests/cases/valid_without_reset.patch"
command = "make check-reset-x"
says = "media0_req_valid is unknown"
needs = ["build/flow/results/asap7/dcu/base/6_final.v"]

# The tag banks' compare valid without its reset, which bench runs from zero pass
[[fault]]
name = "compare_lookup_without_reset"
patch = "tests/cases/compare_lookup_without_reset.patch"
command = "make check-reset-x-rtl"
says = "MISS  heads ready 0000 512 cycles after the core reset at power-up ended"

# RESET CONE
[[fault]]
name = "alive_data_read"
build = "python3 tests/cases/alive_data_read.py build/flow/results/asap7/dcu/base/6_final.v"
command = "make check-reset-cone"
says = "MISS  every register that takes core_reset_apb.stage2 as data is allowed: 1 not allowed: apb_regs.result_aborted_reg"
needs = ["build/flow/results/asap7/dcu/base/6_final.v"]

# MAP BUFFER PROOF
[[fault]]
name = "map_buffer_hold_early"
patch = "tests/cases/map_buffer_hold_early.patch"
command = "make check-map-buffer"
says = "MISS  last_entry_written"

# LATENCY AND PORTS ON THE ROUTED PARASITICS
[[fault]]
name = "latency_report_bad"
patch = "tests/cases/latency_report_bad.patch"
command = "make check-latency"
says = "MISS  map 5: latency 8 cycles is at most 7"
needs = ["build/flow/results/asap7/dcu/base/6_final.def", "build/flow/results/asap7/dcu/base/6_final.spef"]

[[fault]]
name = "slow_nets_latency"
build = "bash tests/cases/slow_nets.sh"
command = "make check-latency"
says = "MISS  map 3: SRAM clock pin insertion delay"
needs = ["build/flow/results/asap7/dcu/base/6_final.def", "build/flow/results/asap7/dcu/base/6_final.spef"]

[[fault]]
name = "slow_nets_ports"
build = "bash tests/cases/slow_nets.sh"
command = "make check-ports"
says = "MISS  head_in setup at SS"
needs = ["build/flow/results/asap7/dcu/base/6_final.def", "build/flow/results/asap7/dcu/base/6_final.spef"]

# PORT TIMING MODEL
[[fault]]
name = "model_setup_shifted"
build = "bash tests/cases/model_setup_shifted.sh"
command = "make check-model OWNCHECK_MODEL_CORNERS=SS"
says = "MISS  head0_req_valid clk setup rise max"
needs = ["build/handoff/dcu_SS.lib", "build/flow/results/asap7/dcu/base/6_final.v", "build/flow/results/asap7/dcu/base/6_final.spef"]

# HAND-OFF VIEWS
# make views copies the views that make handoff writes; each must equal a new build from the same layout
[[rebuilt]]
committed = "views/dcu.lef"
built = "build/handoff/dcu.lef"

[[rebuilt]]
committed = "views/dcu_SS.lib"
built = "build/handoff/dcu_SS.lib"

[[rebuilt]]
committed = "views/dcu_TT.lib"
built = "build/handoff/dcu_TT.lib"

[[rebuilt]]
committed = "views/dcu_FF.lib"
built = "build/handoff/dcu_FF.lib"

[[rebuilt]]
committed = "views/dcu_func.sdc"
built = "build/handoff/dcu_func.sdc"

[[rebuilt]]
committed = "views/dcu_shift.sdc"
built = "build/handoff/dcu_shift.sdc"
