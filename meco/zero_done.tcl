# Names of the base layers' nets are those of layout run G2 with the mended command handshake. Each was found by
# its function, and the table of these functions beside this file is checked on G3's netlist before the change
# is made.
#   _056220_          STATUS.cmd_busy, inverted
#   _016462_          hold_op, inverted (release is 1)
#   _014935_          zero_busy as synchronized into pclk, inverted
#   net5253 net5123   presetn as the APB registers see it, and inverted
#   _051193_          complete: apb_sel, apb_enable and ready_reg
#   net101            apb_wdata[2]
#   _016458_          write_irq, inverted
#   _056215_          STATUS.core_ready, inverted
#   _056277_          decode of an ID read, in reset release
#   net109            apb_write
#   _056209_          word address 3 (IRQ), inverted
#   net10590          decode of any access, in reset release
#   _016404_          irq_count_error, inverted
#   _056679_          D of irq_reg, from _095196_

anchor_at {{apb_regs.irq_reg$_DFF_P_} {apb_regs.rdata_reg\[0\]$_DFFE_PP_} {apb_regs.rdata_reg\[2\]$_DFFE_PP_}}

set id_read_old [pin_net {apb_regs.rdata_reg\[0\]$_DFFE_PP_} D]
set irq_read_old [pin_net {apb_regs.rdata_reg\[2\]$_DFFE_PP_} D]

# Chain 7 is cut at rdata_reg[12], whose scan input net lies on M1 to M3 alone, so that it can be routed again
# whole in the layers of the change. The two flops take that register's clock leaf and scan enable.
set scan_in [pin_net {apb_regs.rdata_reg\[12\]$_DFFE_PP_} SI]
set clock [pin_net {apb_regs.rdata_reg\[12\]$_DFFE_PP_} CLK]
set scan_enable [pin_net {apb_regs.rdata_reg\[12\]$_DFFE_PP_} SE]

# LEVEL OF ZERO FILL OR A RELEASE IN FLIGHT
spare_gate level       OAI21x1_ASAP7_75t_R {A1 _056220_ A2 _016462_ B _014935_ Y zero_level}
spare_gate level_n     INVx1_ASAP7_75t_R   {A zero_level Y zero_level_n}
spare_gate seen_d      NOR2x1_ASAP7_75t_R  {A net5123 B zero_level_n Y zero_level_seen_d}
spare_gate seen        SDFHx1_ASAP7_75t_L  [list CLK $clock D zero_level_seen_d SE $scan_enable \
  SI $scan_in QN zero_level_seen_n]

# ZERO_DONE: SET ON A FALL, CLEARED BY WRITING 1
spare_gate clear_n     NAND2x1_ASAP7_75t_R {A _051193_ B net101 Y zero_done_clear_n}
spare_gate clear       NOR2x1_ASAP7_75t_R  {A zero_done_clear_n B _016458_ Y zero_done_clear}
spare_gate ready       INVx1_ASAP7_75t_R   {A _056215_ Y core_ready_seen}
spare_gate no_fall     NAND2x1_ASAP7_75t_R {A zero_level_n B core_ready_seen Y zero_done_no_fall}
spare_gate next        OAI22x1_ASAP7_75t_R {A1 zero_level_seen_n A2 zero_done_no_fall B1 zero_done_n B2 zero_done_clear Y zero_done_next}
spare_gate next_n      INVx1_ASAP7_75t_R   {A zero_done_next Y zero_done_next_n}
spare_gate done_d      NOR2x1_ASAP7_75t_R  {A net5123 B zero_done_next_n Y zero_done_d}
spare_gate done        SDFHx1_ASAP7_75t_L  [list CLK $clock D zero_done_d SE $scan_enable \
  SI zero_level_seen_n QN zero_done_n]

# SCAN CHAIN 7 THROUGH THE TWO NEW FLOPS
move_pin {apb_regs.rdata_reg\[12\]$_DFFE_PP_} SI zero_done_n

# ID[7:0] = 0x01 ON AN ID READ
spare_gate revision_n  NOR2x1_ASAP7_75t_R  [list A $id_read_old B _056277_ Y id_revision_n]
spare_gate revision    INVx1_ASAP7_75t_R   {A id_revision_n Y id_revision_d}
move_pin {apb_regs.rdata_reg\[0\]$_DFFE_PP_} D id_revision_d

# IRQ[2] ON AN IRQ READ
spare_gate irq_read    NOR2x1_ASAP7_75t_R  {A net109 B _056209_ Y irq_read_term}
spare_gate irq_read_n  NAND2x1_ASAP7_75t_R {A irq_read_term B net10590 Y irq_read_n}
spare_gate bit2_old_n  INVx1_ASAP7_75t_R   [list A $irq_read_old Y irq_bit2_old_n]
spare_gate bit2        OAI21x1_ASAP7_75t_R {A1 irq_read_n A2 zero_done_n B irq_bit2_old_n Y irq_bit2_d}
move_pin {apb_regs.rdata_reg\[2\]$_DFFE_PP_} D irq_bit2_d

# APB_IRQ COVERS ZERO_DONE
# irq_reg's gate _095196_ is (A1 | A2) & B & C with irq_cmd_done on A1 and irq_count_error on A2, so zero_done
# joins A2. The net of D keeps its wiring up to M5, and the inverter that drove A2 keeps its other load.
spare_gate irq_term    NAND2x1_ASAP7_75t_R {A _016404_ B zero_done_n Y irq_error_or_zero_done}
move_pin _095196_ A2 irq_error_or_zero_done
