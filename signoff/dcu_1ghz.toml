# The 1 GHz grade: release 1.2's function laid out afresh with clk at 1000 ps, on run 15's outline, pins and
# power grid, whose feed points stand. The signed-off layout is run G3, G2 with spare cells.
include = ["signoff/dcu_1ghz.limits.toml", "signoff/dcu_power.toml"]
design = "build/1ghz/src/design.json"

[files]
synth = "build/1ghz/flow/results/asap7/dcu/base/1_2_yosys.v"
def = "build/1ghz/flow/results/asap7/dcu/spares/6_final.def"
gds = "build/1ghz/handoff/dcu.gds"

# The constraints take the grade's period from DCU_CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc"]
vars = { DCU_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc"]
vars = { DCU_CLK_PERIOD = "1000" }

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
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.200]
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

# G2 WITH SPARE CELLS
# Layout run G3 is G2's routed layout with spare cells in its filler sites and their tie nets routed on M2
# and M3. Every cell of G2 keeps its place and the clock tree keeps its cells and sinks, and the wiring on V3
# and above is G2's. Ports, pin places, pin order and outline are G2's, which are release 1.2's, so the grade
# still takes release 1.2's slot with the same abstract (make grade-lef-pins).
[frozen]
start = "build/1ghz/flow/results/asap7/dcu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "the spare flops are registers with every input tied low, the clock pin too, so they are neither on the clock tree nor clocked"

# GOALS OF THE GRADE
# No cell of G2 is removed, resized or moved by the spares
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.2's bound on a one-page command given during the zero engine's work, on the bench's longest
# measured one-page time
[[goal]]
figure = "bench_cmd_cycles_during_scan"
max = 418

# FAULTS
# The abstract's pins against release 1.2's, on a copy of the grade's LEF with one pin moved
[[fault]]
name = "grade_lef_pin_moved"
build = "bash tests/cases/grade_lef_pin_moved.sh"
command = "make grade-lef-pins"
says = 'MISS  pin head0_req_valid equals the reference'
needs = ["build/1ghz/handoff/dcu.lef"]

# The distance from every site to the nearest spare cluster, on a copy of G3's DEF without cluster c15
[[fault]]
name = "grade_spare_cluster_removed"
build = "bash tests/cases/grade_spare_cluster_removed.sh"
command = "make grade-spare-distance"
says = 'MISS  worst distance'
needs = ["build/1ghz/flow/results/asap7/dcu/spares/6_final.def"]

# The scan checks skip spare flops whose clock pin is tied, and still fail on an unprefixed flop off a chain,
# here three test clusters added to a copy of G3 with one flop that lacks the prefix
[[fault]]
name = "grade_flop_off_chain"
build = "python3 tests/cases/spare_flop_off_chain.py unprefixed build/1ghz/flow/results/asap7/dcu/spares/6_final.v build/1ghz/flow/results/asap7/dcu/spares/6_final.def build/1ghz/flow/results/asap7/dcu/spares"
command = "make grade-scan-trace"
says = 'MISS  every scan flop lies on a chain'
needs = ["build/1ghz/flow/results/asap7/dcu/spares/6_final.v", "build/1ghz/flow/results/asap7/dcu/spares/6_final.def"]

# The bench's run scan_command with its timed command writes led by 30 clk cycles, as before release 1.3.1,
# which at 1000 ps places them too late
[[fault]]
name = "grade_cmd_lead_short"
build = "bash tests/cases/grade_cmd_lead_short.sh"
fails = "bench:run/test=scan_command"

# HAND-OFF VIEWS OF THE GRADE
# make grade-views copies the views that the grade's layout writes; each must equal a new build
[[rebuilt]]
committed = "grade/views/dcu.lef"
built = "build/1ghz/handoff/dcu.lef"
[[rebuilt]]
committed = "grade/views/dcu_SS.lib"
built = "build/1ghz/handoff/dcu_SS.lib"
[[rebuilt]]
committed = "grade/views/dcu_TT.lib"
built = "build/1ghz/handoff/dcu_TT.lib"
[[rebuilt]]
committed = "grade/views/dcu_FF.lib"
built = "build/1ghz/handoff/dcu_FF.lib"
[[rebuilt]]
committed = "grade/views/dcu_func.sdc"
built = "build/1ghz/handoff/dcu_func.sdc"
[[rebuilt]]
committed = "grade/views/dcu_shift.sdc"
built = "build/1ghz/handoff/dcu_shift.sdc"
