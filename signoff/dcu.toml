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
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted at once through its synchronizer's asynchronous clear, and the registers behind it take the synchronized reset at their next edge; the release comes from the synchronizer's last stage"

[[crossing]]
scheme = "synchroniser"
from = ["apb_regs.ack", "apb_regs.ctrl_clean", "apb_regs.link_busy", "apb_regs.request", "release_seq.count_error", "release_seq.epoch", "release_seq.init_done", "zero_engine.zero_busy"]
reason = "the command handshake's request and acknowledge and the status levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.hold_page", "apb_regs.hold_op", "apb_regs.hold_head", "apb_regs.hold_count", "apb_regs.result_hold_pages", "apb_regs.result_hold_error"]
reason = "command and result words are held still while the handshake's synchronized request or done level is up, and the other side loads them only behind that level"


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
