# STATUS.REPORT_DROPPED AND ID, MADE IN METAL WITH RELEASE 1.2'S SPARES
# Nets of release 1.2 that are tapped, as read from its final netlist:
#   _015824_  word[9:4] == 0                        net6284   word[3]      net7959   word[2]
#   net5001   word[1]        net4998   ~word[0]     net12813  word[0]
#   _015836_  write_byte0                           net1284   axi_wdata[2]
#   net9786   ~report_dropped                       net4482   ~reset_n
#   net4988   ~sampled_misc[2], net4989 ~sampled_misc[5], at the response multiplexer
# Sets used: 51 (west, beside chain 0: the flop and the buffer that carries its state east), 47 and 50
# (beside the address registers: decode, clear and next state), 52 (the read's status select) and 55
# (beside the response multiplexer: the read terms). Set 54's BUFx4 stays free for the new scan links.

net eco_word_z32_n
net eco_word_z
net eco_word_1_0
net eco_word_0_0
net eco_status_n
net eco_status_read_n
net eco_id_n
net eco_clear_wdata_n
net eco_flag_east
net eco_flag_n
net eco_flag_east_n
net eco_flag_keep_n
net eco_flag_next
net eco_flag_next_west
net eco_late2_n
net eco_misc2_factor
net eco_misc5_factor

# WORD DECODE (sets 47, 50 and 52)
# Taps are buffered nets with slack and one gate pin each, since a register's QN slows every path
# behind it when loaded. z = (word[9:2] == 0); the status select is made twice, for the clear and for
# the read, so that neither drives the other's wire.
connect spare_47_NOR2x1 A net6284
connect spare_47_NOR2x1 B net7959
connect spare_47_NOR2x1 Y eco_word_z32_n
connect spare_47_AND2x2 A _015824_
connect spare_47_AND2x2 B eco_word_z32_n
connect spare_47_AND2x2 Y eco_word_z
connect spare_50_AND2x2 A net5001
connect spare_50_AND2x2 B net4998
connect spare_50_AND2x2 Y eco_word_1_0
connect spare_47_NAND2x1 A eco_word_z
connect spare_47_NAND2x1 B eco_word_1_0
connect spare_47_NAND2x1 Y eco_status_n
connect spare_52_NAND2x1 A eco_word_z
connect spare_52_NAND2x1 B eco_word_1_0
connect spare_52_NAND2x1 Y eco_status_read_n
connect spare_50_NOR2x1 A net5001
connect spare_50_NOR2x1 B net12813
connect spare_50_NOR2x1 Y eco_word_0_0
connect spare_50_NAND2x1 A eco_word_z
connect spare_50_NAND2x1 B eco_word_0_0
connect spare_50_NAND2x1 Y eco_id_n

# CLEAR AND NEXT STATE (sets 47 and 50)
# clear2 = (word == STATUS) & write_byte0 & axi_wdata[2]. The next state
# reset_n & (report_dropped | (flag & ~clear2)) is ~((~report_dropped & keep_n) | ~reset_n) with
# keep_n = ~((status_n | wdata_n) & flag), so that the status select passes two gates to the flop.
# AOI22 and OAI22 with an input pair tied low or joined serve as NAND2 and OAI21.
connect spare_50_AOI22x1 A1 _015836_
connect spare_50_AOI22x1 A2 net1284
connect spare_50_AOI22x1 Y eco_clear_wdata_n
connect spare_47_INVx2 A eco_flag_east_n
connect spare_47_INVx2 Y eco_flag_east
connect spare_47_OAI22x1 A1 eco_status_n
connect spare_47_OAI22x1 A2 eco_clear_wdata_n
connect spare_47_OAI22x1 B1 eco_flag_east
connect spare_47_OAI22x1 B2 eco_flag_east
connect spare_47_OAI22x1 Y eco_flag_keep_n
connect spare_47_AOI22x1 A1 net9786
connect spare_47_AOI22x1 A2 eco_flag_keep_n
connect spare_47_AOI22x1 B1 net4482
connect spare_47_AOI22x1 B2 net4482
connect spare_47_AOI22x1 Y eco_flag_next
connect spare_47_BUFx4 A eco_flag_next
connect spare_47_BUFx4 Y eco_flag_next_west

# FLAG REGISTER (set 51)
# The state is held inverted at QN. The flop joins chain 0 (844 flops) after the RVT flop
# u_egress.xfer_request[32], on that flop's clock leaf and scan enable.
connect spare_51_SDFHx1 D eco_flag_next_west
connect spare_51_SDFHx1 CLK clknet_leaf_56_clk
connect spare_51_SDFHx1 SE net33
connect spare_51_SDFHx1 SI _001277_
connect spare_51_SDFHx1 QN eco_flag_n
connect u_egress.xfer_request\[43\]$_DFF_P_ SI eco_flag_n
connect spare_51_BUFx4 A eco_flag_n
connect spare_51_BUFx4 Y eco_flag_east_n

# READ TERMS (set 55)
# Each gates the misc group's pair of the response multiplexer; the pair's other input holds the
# load and hold selection.
connect spare_55_OR2x2 A eco_status_read_n
connect spare_55_OR2x2 B eco_flag_east_n
connect spare_55_OR2x2 Y eco_late2_n
connect spare_55_AND2x2 A net4988
connect spare_55_AND2x2 B eco_late2_n
connect spare_55_AND2x2 Y eco_misc2_factor
connect _066624_ B2 eco_misc2_factor
connect spare_55_AO21x1 A1 net4989
connect spare_55_AO21x1 A2 eco_id_n
connect spare_55_AO21x1 Y eco_misc5_factor
connect _066633_ B2 eco_misc5_factor

# REGISTER PAIRING
# The spare flop keeps its instance name in the layout; the ECO's proofs read it as the RTL's register.
pair spare_51_SDFHx1 u_regs.report_dropped_flag
