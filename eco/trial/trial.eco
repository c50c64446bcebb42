# drop flag on the spare flop of group 12_00_1, clocked from leaf 498 of the register file
# QN carries the inverted flag, so D takes drop_flag' and the readers take drop_flag_n. SE and
# SI stay on the tie net, which keeps the flag off the scan chains.
net u_ring.u_regs.drop_flag_n
net u_ring.u_regs.drop_flag_next
disconnect spare_12_00_1_flop_0 CLK spare_12_00_1_low
connect spare_12_00_1_flop_0 CLK clknet_leaf_498_clk
disconnect spare_12_00_1_flop_0 D spare_12_00_1_low
connect spare_12_00_1_flop_0 D u_ring.u_regs.drop_flag_next
connect spare_12_00_1_flop_0 QN u_ring.u_regs.drop_flag_n

# drop_flag & !write_limit, with write_limit on _045155_
net u_ring.u_regs.drop_flag_hold
disconnect spare_12_00_1_nor_0 A spare_12_00_1_low
connect spare_12_00_1_nor_0 A u_ring.u_regs.drop_flag_n
disconnect spare_12_00_1_nor_0 B spare_12_00_1_low
connect spare_12_00_1_nor_0 B _045155_
connect spare_12_00_1_nor_0 Y u_ring.u_regs.drop_flag_hold

net u_ring.u_regs.drop_flag_hold_n
disconnect spare_12_00_1_inv_0 A spare_12_00_1_low
connect spare_12_00_1_inv_0 A u_ring.u_regs.drop_flag_hold
connect spare_12_00_1_inv_0 Y u_ring.u_regs.drop_flag_hold_n

# next state from drop_step's QN (_008257_) and the core reset of the register file (net16798)
disconnect spare_12_00_1_aoi_0 A1 spare_12_00_1_low
connect spare_12_00_1_aoi_0 A1 _008257_
disconnect spare_12_00_1_aoi_0 A2 spare_12_00_1_low
connect spare_12_00_1_aoi_0 A2 u_ring.u_regs.drop_flag_hold_n
disconnect spare_12_00_1_aoi_0 B spare_12_00_1_low
connect spare_12_00_1_aoi_0 B net16798
connect spare_12_00_1_aoi_0 Y u_ring.u_regs.drop_flag_next

# flag into read bit 31 at address 1, group 13_00_1
# _058044_ is one active-low half of bit 31 at the AO21 _220350_, whose bad-address input holds
# the bit high outside an access, and _045137_ is low at address 1. The half is replaced by
# _058044_ & !(address 1 & drop_flag).
net u_ring.u_regs.read_flag_n
disconnect spare_13_00_1_oai_0 A1 spare_13_00_1_low
connect spare_13_00_1_oai_0 A1 _045137_
disconnect spare_13_00_1_oai_0 A2 spare_13_00_1_low
connect spare_13_00_1_oai_0 A2 u_ring.u_regs.drop_flag_n
disconnect spare_13_00_1_oai_0 B spare_13_00_1_low
connect spare_13_00_1_oai_0 B _058044_
connect spare_13_00_1_oai_0 Y u_ring.u_regs.read_flag_n

net u_ring.u_regs.read_bit31_n
disconnect spare_13_00_1_inv_1 A spare_13_00_1_low
connect spare_13_00_1_inv_1 A u_ring.u_regs.read_flag_n
connect spare_13_00_1_inv_1 Y u_ring.u_regs.read_bit31_n
disconnect _220350_ A1 _058044_
connect _220350_ A1 u_ring.u_regs.read_bit31_n

# metal revision 0x01
disconnect _206372_ A u_ring.u_regs.u_revision.g_bit\[0\].low
connect _206372_ A u_ring.u_regs.u_revision.g_bit\[0\].high
