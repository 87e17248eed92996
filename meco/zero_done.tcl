# Names of the base layers' nets are those of layout run G2 built from release 1.7's sources. Each was found by
# its function, and the table of these functions beside this file is checked on G3's netlist before the change
# is made.
#   _033639_          STATUS.cmd_busy, inverted
#   _016463_          hold_op, inverted (release is 1)
#   _011857_          zero_busy as synchronized into pclk, inverted
#   net4888 net5184   presetn as the APB registers see it, and inverted
#   net8080           complete: apb_sel, apb_enable and ready_reg
#   net101            apb_wdata[2]
#   _016446_          write_irq, inverted
#   _042076_          STATUS.core_ready, inverted
#   _042128_          decode of an ID read, in reset release
#   net109            apb_write
#   _024068_          word address 3 (IRQ), inverted
#   _042298_          decode of any access, in reset release
#   _016253_          irq_count_error, inverted
#   _042181_          D of irq_reg, from _080733_

anchor_at {{apb_regs.irq_reg$_DFF_P_} {apb_regs.rdata_reg\[0\]$_DFFE_PP_} {apb_regs.rdata_reg\[2\]$_DFFE_PP_}}

set id_read_old [pin_net {apb_regs.rdata_reg\[0\]$_DFFE_PP_} D]
set irq_read_old [pin_net {apb_regs.rdata_reg\[2\]$_DFFE_PP_} D]

# The scan chain is cut at rdata_reg[6], whose scan input net lies on M1 to M3 alone, so that it can be routed again
# whole in the layers of the change. The two flops take that register's clock leaf and scan enable.
set scan_in [pin_net {apb_regs.rdata_reg\[6\]$_DFFE_PP_} SI]
set clock [pin_net {apb_regs.rdata_reg\[6\]$_DFFE_PP_} CLK]
set scan_enable [pin_net {apb_regs.rdata_reg\[6\]$_DFFE_PP_} SE]

# LEVEL OF ZERO FILL OR A RELEASE IN FLIGHT
spare_gate level       OAI21x1_ASAP7_75t_R {A1 _033639_ A2 _016463_ B _011857_ Y zero_level}
spare_gate level_n     INVx1_ASAP7_75t_R   {A zero_level Y zero_level_n}
spare_gate seen_d      NOR2x1_ASAP7_75t_R  {A net5184 B zero_level_n Y zero_level_seen_d}
spare_gate seen        SDFHx1_ASAP7_75t_L  [list CLK $clock D zero_level_seen_d SE $scan_enable \
  SI $scan_in QN zero_level_seen_n]

# ZERO_DONE: SET ON A FALL, CLEARED BY WRITING 1
spare_gate clear_n     NAND2x1_ASAP7_75t_R {A net8080 B net101 Y zero_done_clear_n}
spare_gate clear       NOR2x1_ASAP7_75t_R  {A zero_done_clear_n B _016446_ Y zero_done_clear}
spare_gate ready       INVx1_ASAP7_75t_R   {A _042076_ Y core_ready_seen}
spare_gate no_fall     NAND2x1_ASAP7_75t_R {A zero_level_n B core_ready_seen Y zero_done_no_fall}
spare_gate next        OAI22x1_ASAP7_75t_R {A1 zero_level_seen_n A2 zero_done_no_fall B1 zero_done_n B2 zero_done_clear Y zero_done_next}
spare_gate next_n      INVx1_ASAP7_75t_R   {A zero_done_next Y zero_done_next_n}
spare_gate done_d      NOR2x1_ASAP7_75t_R  {A net5184 B zero_done_next_n Y zero_done_d}
spare_gate done        SDFHx1_ASAP7_75t_L  [list CLK $clock D zero_done_d SE $scan_enable \
  SI zero_level_seen_n QN zero_done_n]

# SCAN CHAIN 7 THROUGH THE TWO NEW FLOPS
move_pin {apb_regs.rdata_reg\[6\]$_DFFE_PP_} SI zero_done_n

# ID[7:0] = 0x01 ON AN ID READ
spare_gate revision_n  NOR2x1_ASAP7_75t_R  [list A $id_read_old B _042128_ Y id_revision_n]
spare_gate revision    INVx1_ASAP7_75t_R   {A id_revision_n Y id_revision_d}
move_pin {apb_regs.rdata_reg\[0\]$_DFFE_PP_} D id_revision_d

# IRQ[2] ON AN IRQ READ
spare_gate irq_read    NOR2x1_ASAP7_75t_R  {A net109 B _024068_ Y irq_read_term}
spare_gate irq_read_n  NAND2x1_ASAP7_75t_R {A irq_read_term B _042298_ Y irq_read_n}
spare_gate bit2_old_n  INVx1_ASAP7_75t_R   [list A $irq_read_old Y irq_bit2_old_n]
spare_gate bit2        OAI21x1_ASAP7_75t_R {A1 irq_read_n A2 zero_done_n B irq_bit2_old_n Y irq_bit2_d}
move_pin {apb_regs.rdata_reg\[2\]$_DFFE_PP_} D irq_bit2_d

# APB_IRQ COVERS ZERO_DONE
# irq_reg's gate _080733_ is (A1 | A2) & B & C with irq_cmd_done on A1 and irq_count_error on A2, so zero_done
# joins A2. The net of D keeps its wiring up to M5, and the inverter that drove A2 keeps its other load.
spare_gate irq_term    NAND2x1_ASAP7_75t_R {A _016253_ B zero_done_n Y irq_error_or_zero_done}
move_pin _080733_ A2 irq_error_or_zero_done
