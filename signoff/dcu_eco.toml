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
except = ['g_map\[0\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[0\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[0\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[0\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[0\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[0\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[1\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[1\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[1\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[1\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[1\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[1\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[2\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[2\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[2\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[2\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[2\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[2\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[3\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[3\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[3\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[3\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[3\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[3\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[4\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[4\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[4\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[4\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[4\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[4\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[5\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[5\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[5\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[5\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[5\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[5\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[6\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[6\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[6\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[6\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[6\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[6\].map_bank.entry_passed\[2\]$_DFF_P_', 'g_map\[7\].map_bank.entry_due\[0\]$_DFF_P_', 'g_map\[7\].map_bank.entry_due\[1\]$_DFF_P_', 'g_map\[7\].map_bank.entry_due\[2\]$_DFF_P_', 'g_map\[7\].map_bank.entry_passed\[0\]$_DFF_P_', 'g_map\[7\].map_bank.entry_passed\[1\]$_DFF_P_', 'g_map\[7\].map_bank.entry_passed\[2\]$_DFF_P_', '_060043_', '_060044_', '_060053_', '_060055_', '_060056_', '_060060_', '_060062_', '_060115_', '_060118_', '_060119_', '_060120_', '_060121_', '_060122_', '_060129_', '_060130_', '_060131_', '_060132_', '_060139_', '_060140_', '_060141_', '_060142_', '_060149_', '_060150_', '_060151_', '_060152_', '_060159_', '_060160_', '_060164_', '_060165_', '_060166_', '_060167_', '_060168_', '_060169_', '_060170_', '_060171_', '_060172_', '_060173_', '_060174_', '_060175_', '_060176_', '_060177_', '_060194_', '_060195_', '_060302_', '_060303_', '_060306_', '_060309_', '_060310_', '_060311_', '_060314_', '_060380_', '_060381_', '_060382_', '_060383_', '_060410_', '_060411_', '_060487_', '_060490_', '_060498_', '_060499_', '_060502_', '_060503_', '_060505_', '_060508_', '_060509_', '_060693_', '_060694_', '_060700_', '_060702_', '_061501_', '_061502_', '_061547_', '_061548_', '_061551_', '_061555_', '_061558_', '_061728_', '_061729_', '_061740_', '_061741_', '_061744_', '_061746_', '_061748_', '_061767_', '_061933_', '_061934_', '_061944_', '_061945_', '_062002_', '_062003_', '_062004_', '_062005_', '_062006_', '_062007_', '_062008_', '_062009_', '_062060_', '_062061_', '_062117_', '_062129_', '_062130_', '_062133_', '_062134_', '_062136_', '_062137_', '_062154_', '_062217_', '_062218_', '_062227_', '_062228_', '_062269_', '_062270_', '_084608_', '_084610_', '_084611_', '_084612_', '_084614_', '_084615_', '_084616_', '_084618_', '_084620_', '_084622_', '_084623_', '_084626_', '_084627_', '_084629_', '_084630_', '_084632_', '_084633_', '_084635_', '_084636_', '_085036_', '_085037_', '_085040_', '_085041_', '_085042_', '_085044_', '_085045_', '_085048_', '_085049_', '_085052_', '_085053_', '_085056_', '_085057_', '_085061_', '_085062_', '_085066_', '_085067_', '_085071_', '_085072_', '_085075_', '_085076_', '_085078_', '_085079_', '_085080_', '_085124_', '_085165_', '_085166_', '_085168_', '_085170_', '_085173_', '_085174_', '_085789_', '_086294_', '_086295_', '_086296_', '_086300_', '_086304_', '_086315_', '_086316_', '_086317_', '_086318_', '_086321_', '_086325_', '_086326_', '_086327_', '_086328_', '_086338_', '_086839_', '_086863_', '_087447_', '_087975_', '_088442_', '_088443_', '_088444_', '_088445_', '_088446_', '_088447_', '_088449_', '_088450_', '_088451_', '_088452_', '_088453_', '_088454_', '_088455_', '_088465_', '_088947_', '_089130_', '_089145_', '_089337_', '_089338_', '_089340_', '_089341_', '_089342_', '_089343_', '_089345_', '_089346_', '_089347_', '_089348_', '_089350_', '_089354_', '_089355_', '_089360_', '_089361_', '_089364_', '_089365_', '_089366_', '_089367_', '_089368_', '_089369_', '_089370_', '_089371_', '_089372_', '_089373_', '_089374_', '_089375_', '_089397_', '_089398_', '_089399_', '_089456_', '_089457_', '_089459_', '_089460_', '_089461_', '_089462_', '_089463_', '_089464_', '_089465_', '_089466_', '_089467_', '_089468_', '_089469_', '_089470_', '_089471_', '_089472_', '_089473_', '_089474_', '_089475_', '_089476_', '_089478_', '_089479_', '_089480_', '_089481_', '_089935_', '_089937_', '_089939_', '_089942_', '_089945_', '_089947_', '_089949_', '_089952_', '_090206_', '_090207_', '_090208_', '_090209_', '_090210_', '_090211_', '_090212_', '_090214_', '_090216_', '_090218_', '_090220_', '_090222_', '_090224_', '_090226_', '_090228_', '_090230_', '_090232_', '_090234_', '_090236_', '_090238_', '_090240_', '_090242_', '_092134_', '_092135_', '_092136_', '_092155_', '_092156_', '_092157_', '_092159_', '_092176_', '_092177_', '_092195_', '_092197_', '_092199_', '_092216_', '_092217_', '_092218_', '_092221_', '_092237_', '_092238_', '_092239_', '_092242_', '_092259_', '_092260_', '_092262_', '_092272_', '_092277_', '_092279_', '_092280_', '_092281_', '_092285_', '_092286_', '_092288_', '_092290_', '_092291_', '_092292_', '_092407_', '_092408_', '_092409_', '_092410_', '_092412_', '_092413_', '_092414_', '_092418_', '_092419_', '_092420_', '_092421_', '_092422_', '_092423_', '_092425_', '_092426_', '_092427_', '_092428_', '_092429_', '_092430_', '_092431_', '_092432_', '_092433_', '_092434_', '_092435_', '_092436_', '_092779_', '_092781_', '_092782_', '_092785_', '_092786_', '_092788_', '_092789_', '_092792_', '_092793_', '_092794_', '_092798_', '_092799_', '_092801_', '_092802_', '_092804_', '_092805_', '_092806_', '_092809_', '_092810_', '_092813_', '_092814_', '_092816_', '_092817_', '_092818_', '_092820_', '_093231_', '_093232_', '_093233_', '_093234_', '_093235_', '_093236_', '_093237_', '_093238_', '_093239_', '_093240_', '_093241_', '_093242_', '_093243_', '_093244_', '_093245_', '_093246_', '_093247_', '_093376_', '_093377_', '_093378_', '_093379_', '_093580_', '_093581_', '_093582_', '_093583_', '_093676_', '_093713_', '_093744_', '_093745_', '_093812_', '_093814_', '_093849_', '_093850_', 'rebuffer1202', 'rebuffer2276', 'rebuffer2281', 'rebuffer3912', 'rebuffer4826', 'rebuffer4829', 'rebuffer4837', 'rebuffer4840', 'rebuffer5015', 'rebuffer7459', 'rebuffer7607', 'rebuffer7636', 'rebuffer7671', 'rebuffer7748', 'remap7887', 'remap7888', 'remap7894', 'remap7896', 'remap7989', 'remap7990', 'remap7991', 'remap7992', 'remap7993', 'remap7994', 'remap7995', 'remap7996', 'remap7998', 'remap8082', 'remap8083', 'remap8084', 'remap8085', 'remap8086', 'remap8126', 'remap8127', 'remap8128', 'remap8161', 'remap8253', 'remap8337', 'remap8338', 'hold9336', 'hold9441', 'hold9466', 'hold9487', 'hold9503', 'hold9587', 'hold10090', 'hold10101', 'hold10120']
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
