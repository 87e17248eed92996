# Release 1.2: the frozen layout of release 1.1 with the functional ECO of the map command wait. The ECO keeps
# the power grid, so the frozen layout's feed points stand.
include = ["signoff/dcu.limits.toml", "signoff/dcu_power.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/flow/results/asap7/dcu/base/1_2_yosys.v"
def = "build/eco/flow/results/asap7/dcu/base/6_final.def"
gds = "build/eco/handoff/dcu.gds"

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



# FROZEN LAYOUT
# The ECO starts from layout run 15's final database. It adds the new logic's cells, removes the cells of
# the old logic that drive nothing any more, and keeps every other cell in place and the clock tree whole.
[frozen]
start = "build/flow/results/asap7/dcu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Generated by eco/frozen_except.py (make eco-except) from the ECO record
except = ['g_map\[0\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[0\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[0\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[0\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[0\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[0\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[1\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[1\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[1\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[1\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[1\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[1\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[2\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[2\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[2\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[2\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[2\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[2\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[3\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[3\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[3\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[3\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[3\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[3\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[4\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[4\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[4\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[4\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[4\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[4\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[5\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[5\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[5\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[5\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[5\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[5\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[6\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[6\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[6\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[6\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[6\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[6\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[7\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[7\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[7\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[7\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[7\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[7\].map_bank.entry_passed\[2\]$_DFF_P_', '_059923_', '_059935_', '_059939_', '_059940_', '_059944_', '_059946_', '_059947_', '_059948_', '_059949_', '_060036_', '_060162_', '_060164_', '_060165_', '_060168_', '_060171_', '_060174_', '_060175_', '_060176_', '_060189_', '_060349_', '_060361_', '_060362_', '_060365_', '_060366_', '_060369_', '_060370_', '_060371_', '_060372_', '_060373_', '_060553_', '_060557_', '_060558_', '_060559_', '_060562_', '_060564_', '_060565_', '_060566_', '_060567_', '_060568_', '_060740_', '_060750_', '_060752_', '_060753_', '_060756_', '_060757_', '_060759_', '_060760_', '_060761_', '_060762_', '_060763_', '_060764_', '_060935_', '_060944_', '_060945_', '_060948_', '_060949_', '_060950_', '_060953_', '_060956_', '_060957_', '_060958_', '_060959_', '_061135_', '_061143_', '_061144_', '_061145_', '_061148_', '_061149_', '_061150_', '_061151_', '_061154_', '_061170_', '_061326_', '_061336_', '_061340_', '_061343_', '_061344_', '_061346_', '_061347_', '_061349_', '_061350_', '_061363_', '_073579_', '_073580_', '_081574_', '_081577_', '_081584_', '_081585_', '_081588_', '_081589_', '_081590_', '_081591_', '_081593_', '_081595_', '_081597_', '_081599_', '_081601_', '_081603_', '_081605_', '_081607_', '_081609_', '_081611_', '_081613_', '_081615_', '_081617_', '_081619_', '_081621_', '_086465_', '_086519_', '_086520_', '_086521_', '_086524_', '_086525_', '_086527_', '_086529_', '_086531_', '_086533_', '_086535_', '_086537_', '_086539_', '_086796_', '_086797_', '_086798_', '_086800_', '_086802_', '_086803_', '_086804_', '_086806_', '_086807_', '_086808_', '_086809_', '_086811_', '_086812_', '_086813_', '_086814_', '_086816_', '_086817_', '_086818_', '_086819_', '_086821_', '_086822_', '_086823_', '_086824_', '_086826_', '_086827_', '_086828_', '_086829_', '_086831_', '_086832_', '_086833_', '_086834_', '_086836_', '_086837_', '_086838_', '_086839_', '_086840_', '_086841_', '_086842_', '_086843_', '_086844_', '_086875_', '_086887_', '_086888_', '_086889_', '_086890_', '_086891_', '_086892_', '_086893_', '_086894_', '_086895_', '_086896_', '_086897_', '_086898_', '_086939_', '_086940_', '_086941_', '_086942_', '_086943_', '_086944_', '_086946_', '_087401_', '_087423_', '_087790_', '_088123_', '_088140_', '_088141_', '_088142_', '_088559_', '_088916_', '_089273_', '_089285_', '_089286_', '_089288_', '_089289_', '_089291_', '_089293_', '_089296_', '_089628_', '_089814_', '_090012_', '_090013_', '_090017_', '_090018_', '_090020_', '_090021_', '_090022_', '_090024_', '_090025_', '_090026_', '_090027_', '_090028_', '_090029_', '_090030_', '_090031_', '_090032_', '_090033_', '_090034_', '_090035_', '_090036_', '_090062_', '_090063_', '_090114_', '_090117_', '_090118_', '_090120_', '_090123_', '_090124_', '_090126_', '_090129_', '_090130_', '_090132_', '_090135_', '_090136_', '_090141_', '_090142_', '_090143_', '_090147_', '_090148_', '_090149_', '_090151_', '_090154_', '_090155_', '_090157_', '_090160_', '_090161_', '_090559_', '_090560_', '_090562_', '_090564_', '_090566_', '_090569_', '_090571_', '_090573_', '_090575_', '_092113_', '_092116_', '_092120_', '_092137_', '_092138_', '_092139_', '_092141_', '_092160_', '_092162_', '_092165_', '_092183_', '_092185_', '_092186_', '_092203_', '_092206_', '_092221_', '_092222_', '_092223_', '_092242_', '_092243_', '_092244_', '_092246_', '_092263_', '_092265_', '_092267_', '_092393_', '_092394_', '_092395_', '_092398_', '_092399_', '_092400_', '_092401_', '_092402_', '_092403_', '_092404_', '_092405_', '_092406_', '_092407_', '_092408_', '_092409_', '_092410_', '_092411_', '_092412_', '_092413_', '_092414_', '_092415_', '_092416_', '_092417_', '_092418_', '_092693_', '_092695_', '_092696_', '_092701_', '_092702_', '_092707_', '_092708_', '_092711_', '_092712_', '_092713_', '_092718_', '_092719_', '_092720_', '_092722_', '_092723_', '_092724_', '_092725_', '_092726_', '_092727_', '_092729_', '_092730_', '_092731_', '_092732_', '_092733_', '_092735_', '_092736_', '_092737_', '_092739_', '_092741_', '_092742_', '_092743_', '_092744_', '_092746_', '_092747_', '_092749_', '_092750_', '_092751_', '_092752_', '_093131_', '_093132_', '_093133_', '_093134_', '_093135_', '_093136_', '_093137_', '_093138_', '_093139_', '_093140_', '_093141_', '_093142_', '_093143_', '_093144_', '_093145_', '_093146_', '_093147_', '_093148_', '_093317_', '_093450_', '_093451_', '_093452_', '_093558_', '_093559_', '_093560_', '_093561_', '_093581_', '_093606_', '_093646_', '_093648_', '_093703_', '_093724_', '_093725_', 'rebuffer1355', 'rebuffer1974', 'rebuffer2093', 'rebuffer2095', 'rebuffer2098', 'rebuffer4748', 'rebuffer5055', 'rebuffer5174', 'rebuffer5176', 'rebuffer5178', 'rebuffer5180', 'rebuffer6203', 'rebuffer6243', 'rebuffer7574', 'rebuffer7603', 'rebuffer7764', 'rebuffer7843', 'rebuffer7844', 'remap7952', 'remap7967', 'remap8117', 'remap8245', 'remap8246', 'remap8247', 'remap8369', 'remap8409', 'remap8440', 'remap8456', 'remap8457', 'hold9179']
reason = "the cells listed are either old logic of the changed registers, macro pins and inner nets, which drives nothing after the ECO and is swept, or the 48 registers that the map banks' drain order adds, which join the clock tree on the leaf net of a register of their own bank; eco/functional_eco.tcl lists both in its record"

# GOALS OF THE ECO
# The interface's bound on a one-page command given during the zero engine's work (418 cycles for a release,
# the longer of the two), on the bench's longest measured one-page time, and the ECO's budget in cells.
[[goal]]
figure = "bench_cmd_cycles_during_scan"
max = 418

[[goal]]
figure = "cells_added"
max = 1200

# FAULTS
# The bench run that the ECO answers fails on release 1.1's sequencer, and the step that names the changed
# registers refuses netlists that do not differ.
[[fault]]
name = "eco_frozen_rtl"
build = "bash tests/cases/eco_frozen_rtl.sh"
fails = "bench"

[[fault]]
name = "eco_no_change"
build = "bash tests/cases/eco_no_change.sh"
command = "make eco-changed"
says = "the netlists must differ"
needs = ["build/flow/results/asap7/dcu/base/1_2_yosys.v"]

# HAND-OFF VIEWS OF THE ECO LAYOUT
# make eco-views copies the views that make eco-handoff writes; each must equal a new build from the same layout
[[rebuilt]]
committed = "eco/views/dcu.lef"
built = "build/eco/handoff/dcu.lef"
[[rebuilt]]
committed = "eco/views/dcu_SS.lib"
built = "build/eco/handoff/dcu_SS.lib"
[[rebuilt]]
committed = "eco/views/dcu_TT.lib"
built = "build/eco/handoff/dcu_TT.lib"
[[rebuilt]]
committed = "eco/views/dcu_FF.lib"
built = "build/eco/handoff/dcu_FF.lib"
[[rebuilt]]
committed = "eco/views/dcu_func.sdc"
built = "build/eco/handoff/dcu_func.sdc"
[[rebuilt]]
committed = "eco/views/dcu_shift.sdc"
built = "build/eco/handoff/dcu_shift.sdc"
