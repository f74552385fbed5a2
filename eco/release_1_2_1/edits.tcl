# Release 1.2.1 edit list on release 1.2's routed layout

# End-of-call marker: an index-3 word sets no overrun flag
# The overrun pulse register takes accept & flag_overrun from the a21oi u_din/_4607_, whose
# output is not((A1 & A2) | B1). The change wants that value and also not (head_data[31] &
# head_data[30]), the head word's index bits. Folding the index into B1 gives exactly that:
# not((A1 & A2) | B1 | (index bits both 1)). A1 ends the block's longest framing path, with about
# 0.6 ns to spare, so the spare goes on B1 (u_din/_1181_), which arrives early; _1181_ also feeds
# u_din/remap68368, which keeps it. Put at the register's D pin instead, the a21oi_1 drove 200 um
# to a spare and back and missed setup by 1.9 ns. The index bits are taken from the buffered
# copies u_din/_0008_ (bit 31) and net18247 (bit 30), since the FIFO head's own flops are weak and
# 480 um away.

# Take the a21o of the cluster nearest the overrun pulse register, and put it before B1
use_spare spare_04_05_a21o_0
create_net eco_din_no_flag
connect spare_04_05_a21o_0 A1 u_din/_0008_
connect spare_04_05_a21o_0 A2 net18247
connect spare_04_05_a21o_0 B1 u_din/_1181_
connect spare_04_05_a21o_0 X eco_din_no_flag
connect u_din/_4607_ B1 eco_din_no_flag

# Route again the two nets on the met2 tracks beside _1181_'s column above u_din/remap68368
# _1181_ and the new net both leave that column, and with its neighbours held the router left
# them one short there.
reroute net64390
reroute net74670

# ID 0x5050_4502: bit 0 from 1 to 0 and bit 1 from 0 to 1
# read_data loads the local register value when u_axi/_141_ (or3b u_axi/_334_) is low, and the
# local index is 0 (the ID) when u_axi/_065_ (nand3 u_axi/_258_) is low, so the ID is loaded
# exactly when both are low; that also holds where the host read path loads instead, since
# u_axi/_141_ is high there. Bit 0 keeps its old D unless the ID is loaded: (_141_ | _065_) & D0,
# an o21a. Bit 1 takes 1 when the ID is loaded: not((_141_ | _065_) & not D1), an o21ai fed by a
# spare inverter on the old D1.

# Take the o21a of the cluster nearest the host port's read data, for bit 0
use_spare spare_07_09_o21a_0
create_net eco_axi_read_data0_d
connect spare_07_09_o21a_0 A1 u_axi/_141_
connect spare_07_09_o21a_0 A2 u_axi/_065_
connect spare_07_09_o21a_0 B1 u_axi/_143_
connect spare_07_09_o21a_0 X eco_axi_read_data0_d
connect {u_axi/read_data[0]$_DFFE_PP_} D eco_axi_read_data0_d

# Take an inverter and the o21ai of the same cluster, for bit 1
use_spare spare_07_09_inv_0
create_net eco_axi_read_data1_d_n
connect spare_07_09_inv_0 A net47505
connect spare_07_09_inv_0 Y eco_axi_read_data1_d_n
use_spare spare_07_09_o21ai_0
create_net eco_axi_read_data1_d
connect spare_07_09_o21ai_0 A1 u_axi/_141_
connect spare_07_09_o21ai_0 A2 u_axi/_065_
connect spare_07_09_o21ai_0 B1 eco_axi_read_data1_d_n
connect spare_07_09_o21ai_0 Y eco_axi_read_data1_d
connect {u_axi/read_data[1]$_DFFE_PP_} D eco_axi_read_data1_d
