# CORE RESET TERM OF THE AXI SLAVE'S READY, MADE IN METAL WITH RELEASE 1.4'S SPARES
# Nets of release 1.4 that are tapped, as read from its final netlist:
#   _043838_  next state of u_axi.write_ready      _043836_  next state of u_axi.read_ready
#   net745    rst_n after the input buffers, the net that u_regs.core_ready loads
# Set 8, 20 um east of both ready flops, gives both gates: its AND2x2, and its AO21x1 with B left on the
# set's tie net, which then works as an AND2.

net eco_write_ready_next
net eco_read_ready_next

# WRITE READY
connect spare_8_AND2x2 A _043838_
connect spare_8_AND2x2 B net745
connect spare_8_AND2x2 Y eco_write_ready_next
connect u_axi.write_ready$_SDFF_PP0_ D eco_write_ready_next

# READ READY
connect spare_8_AO21x1 A1 _043836_
connect spare_8_AO21x1 A2 net745
connect spare_8_AO21x1 Y eco_read_ready_next
connect u_axi.read_ready$_SDFF_PP0_ D eco_read_ready_next
