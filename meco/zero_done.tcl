# Names of the base layers' nets are those of layout run G2. Each was found by its function, and the table of
# these functions beside this file is checked on G3's netlist before the change is made.
#   _037918_          STATUS.cmd_busy, inverted
#   _016460_          hold_op, inverted (release is 1)
#   _014935_          zero_busy as synchronized into pclk, inverted
#   net1900 net1899   presetn as the APB registers see it, and inverted
#   _037522_          complete: apb_sel, apb_enable and ready_reg
#   net10928          apb_wdata[2]
#   _016456_          write_irq, inverted
#   _037923_          STATUS.core_ready
#   _037974_          decode of an ID read, in reset release
#   net109            apb_write
#   _037941_          word address 3 (IRQ), inverted
#   net10019          decode of any access, in reset release
#   _016403_          irq_count_error, inverted
#   _056525_          D of irq_reg, from _094918_

anchor_at {{apb_regs.irq_reg$_DFF_P_} {apb_regs.rdata_reg\[0\]$_DFFE_PP_} {apb_regs.rdata_reg\[2\]$_DFFE_PP_}}

set id_read_old [pin_net {apb_regs.rdata_reg\[0\]$_DFFE_PP_} D]
set irq_read_old [pin_net {apb_regs.rdata_reg\[2\]$_DFFE_PP_} D]

# Chain 7 is cut at rdata_reg[12], whose scan input net lies on M1 to M3 alone, so that it can be routed again
# whole in the layers of the change. The two flops take that register's clock leaf and scan enable.
set scan_in [pin_net {apb_regs.rdata_reg\[12\]$_DFFE_PP_} SI]
set clock [pin_net {apb_regs.rdata_reg\[12\]$_DFFE_PP_} CLK]
set scan_enable [pin_net {apb_regs.rdata_reg\[12\]$_DFFE_PP_} SE]

# LEVEL OF ZERO FILL OR A RELEASE IN FLIGHT
spare_gate level       OAI21x1_ASAP7_75t_R {A1 _037918_ A2 _016460_ B _014935_ Y zero_level}
spare_gate level_n     INVx1_ASAP7_75t_R   {A zero_level Y zero_level_n}
spare_gate seen_d      NOR2x1_ASAP7_75t_R  {A net1899 B zero_level_n Y zero_level_seen_d}
spare_gate seen        SDFHx1_ASAP7_75t_L  [list CLK $clock D zero_level_seen_d SE $scan_enable \
  SI $scan_in QN zero_level_seen_n]

# ZERO_DONE: SET ON A FALL, CLEARED BY WRITING 1
spare_gate clear_n     NAND2x1_ASAP7_75t_R {A _037522_ B net10928 Y zero_done_clear_n}
spare_gate clear       NOR2x1_ASAP7_75t_R  {A zero_done_clear_n B _016456_ Y zero_done_clear}
spare_gate no_fall     NAND2x1_ASAP7_75t_R {A zero_level_n B _037923_ Y zero_done_no_fall}
spare_gate next        OAI22x1_ASAP7_75t_R {A1 zero_level_seen_n A2 zero_done_no_fall B1 zero_done_n B2 zero_done_clear Y zero_done_next}
spare_gate next_n      INVx1_ASAP7_75t_R   {A zero_done_next Y zero_done_next_n}
spare_gate done_d      NOR2x1_ASAP7_75t_R  {A net1899 B zero_done_next_n Y zero_done_d}
spare_gate done        SDFHx1_ASAP7_75t_L  [list CLK $clock D zero_done_d SE $scan_enable \
  SI zero_level_seen_n QN zero_done_n]

# SCAN CHAIN 7 THROUGH THE TWO NEW FLOPS
move_pin {apb_regs.rdata_reg\[12\]$_DFFE_PP_} SI zero_done_n

# ID[7:0] = 0x01 ON AN ID READ
spare_gate revision_n  NOR2x1_ASAP7_75t_R  [list A $id_read_old B _037974_ Y id_revision_n]
spare_gate revision    INVx1_ASAP7_75t_R   {A id_revision_n Y id_revision_d}
move_pin {apb_regs.rdata_reg\[0\]$_DFFE_PP_} D id_revision_d

# IRQ[2] ON AN IRQ READ
spare_gate irq_read    NOR2x1_ASAP7_75t_R  {A net109 B _037941_ Y irq_read_term}
spare_gate irq_read_n  NAND2x1_ASAP7_75t_R {A irq_read_term B net10019 Y irq_read_n}
spare_gate bit2_old_n  INVx1_ASAP7_75t_R   [list A $irq_read_old Y irq_bit2_old_n]
spare_gate bit2        OAI21x1_ASAP7_75t_R {A1 irq_read_n A2 zero_done_n B irq_bit2_old_n Y irq_bit2_d}
move_pin {apb_regs.rdata_reg\[2\]$_DFFE_PP_} D irq_bit2_d

# APB_IRQ COVERS ZERO_DONE
# irq_reg's gate _094918_ is (A1 | A2) & B & C with irq_cmd_done on A1 and irq_count_error on A2, so zero_done
# joins A2. The net of D keeps its wiring up to M5, and the inverter that drove A2 keeps its other load.
spare_gate irq_term    NAND2x1_ASAP7_75t_R {A _016403_ B zero_done_n Y irq_error_or_zero_done}
move_pin _094918_ A2 irq_error_or_zero_done
