# Release 1.2.1 edit list on release 1.2's routed layout

# End-of-call marker: an index-3 word sets no overrun flag
# The overrun pulse register takes accept & flag_overrun from the a21oi u_din/_4607_, whose
# output is not((A1 & A2) | B1), and B1 is the or3 u_din/_3544_ of three terms. The change wants
# that value and also not (head_data[31] & head_data[30]), the head word's index bits. Feeding B1
# with (first | second) | ((bit 31 & bit 30) | third) gives exactly that. A1 ends the block's
# longest framing path, with about 0.6 ns to spare, so the spares stay off it. The or3 also feeds
# u_din/remap68368, which keeps it; taken to cluster 04_05, 100 um away, its weak output rose to
# 0.86 ns of slew at ss, so the OR is built again on spares. Each input comes from a copy of its
# term near the cluster whose driver keeps the slew limit with the added wire: net22010 (buf_2,
# 56 um) for the first term, net13442 (buf_2, 58 um) for the second, which is the data input's
# reset (the nearer inv_4 copy net13445 carries 300 um of wire already and rose to 0.47 ns), and
# net19869 and net19872 (buf_6), the complements of bits 31 and 30. The third term has one copy
# only, net71535 from the buf_2 u_din/load_slew79900, 180 um away (no other net of the layout
# equals it or lies between it and the or3's output in a one-off random simulation of release 1.2's
# netlist, 16,384 states with the registers free, which is not kept as a check); an
# inverter at the cluster's west end takes it there, a second one gives it back to the or3, so that
# the buf_2 drives one wire and no more.

# Take an inverter at the cluster's west end for the third term, and a second one that gives the
# or3 the term again
use_spare spare_04_05_inv_0
use_spare spare_04_05_inv_1
create_net eco_din_third_term_n
create_net eco_din_third_term
connect spare_04_05_inv_0 A net71535
connect spare_04_05_inv_0 Y eco_din_third_term_n
connect spare_04_05_inv_1 A eco_din_third_term_n
connect spare_04_05_inv_1 Y eco_din_third_term
connect u_din/_3544_ C eco_din_third_term

# Route the third term's wire before the other touched nets, so that it takes the short way
# Its weak buf_2 meets the slew limit over the 210 um that the net takes routed alone; routed with
# the rest, which cross the same ground to u_din/_4607_ and the or3, it took 230 um and 0.55 ns.
route_first net71535

# Take a NOR for the first two terms
use_spare spare_04_05_nor2_0
create_net eco_din_first_terms_n
connect spare_04_05_nor2_0 A net22010
connect spare_04_05_nor2_0 B net13442
connect spare_04_05_nor2_0 Y eco_din_first_terms_n

# Take an o21a for the marker and the third term: (not bit 31 | not bit 30) & not third
use_spare spare_04_05_o21a_0
create_net eco_din_last_terms_n
connect spare_04_05_o21a_0 A1 net19869
connect spare_04_05_o21a_0 A2 net19872
connect spare_04_05_o21a_0 B1 eco_din_third_term_n
connect spare_04_05_o21a_0 X eco_din_last_terms_n

# Take a NAND that joins both, and the cluster's buffer to drive it to B1 of the pulse's a21oi
# The NAND alone reached 0.46 ns of slew over the 175 um of wire to u_din/_4607_.
use_spare spare_04_05_nand2_0
use_spare spare_04_05_buf_0
create_net eco_din_no_flag_local
create_net eco_din_no_flag
connect spare_04_05_nand2_0 A eco_din_first_terms_n
connect spare_04_05_nand2_0 B eco_din_last_terms_n
connect spare_04_05_nand2_0 Y eco_din_no_flag_local
connect spare_04_05_buf_0 A eco_din_no_flag_local
connect spare_04_05_buf_0 X eco_din_no_flag
connect u_din/_4607_ B1 eco_din_no_flag

# Route again the net on the met2 track beside _1181_'s column above u_din/remap68368
# The pulse's B1 pin lies in that column, and with its neighbours held the router left the new
# wire one short there. A second neighbour, net74670, once released as well, came back on its
# old wires and is held.
reroute net64390

# ID 0x5050_4502: bit 0 from 1 to 0 and bit 1 from 0 to 1
# The or2_4 u_axi/_375_ drives u_axi/_182_ = u_axi/_141_ | u_axi/_065_, which is low exactly when
# the read data register loads the ID: _141_ is low when it loads a local register's value, and
# _065_ when the local index is 0. Bit 0 keeps its D unless the ID is loaded: D0 & _182_.
# Bit 1's D comes from the o2bb2ai u_axi/_337_, (A1_N & A2_N) | (not B1 & not B2). Raising both
# A inputs to 1 while the ID is loaded, A_N | not _182_ = nand(not A_N, _182_), adds the ID load
# and nothing else. B2 would serve as well, but its a221oi_2 is too weak for the 100 um to the
# cluster (0.71 ns of slew at ss); A1_N comes from the inv_6 rebuffer8556, whose wire passes the
# cluster, and A2_N from net21951, the buf_4 copy of net62575. The strong or2_4 drives every
# new wire of _182_; the weak nand3 that makes _065_ stays as it is.

# Take the a21o of the cluster nearest the host port's read data, as an AND (B1 stays tied), for bit 0
use_spare spare_07_09_a21o_0
create_net eco_axi_read_data0_d
connect spare_07_09_a21o_0 A1 u_axi/_143_
connect spare_07_09_a21o_0 A2 u_axi/_182_
connect spare_07_09_a21o_0 X eco_axi_read_data0_d
connect {u_axi/read_data[0]$_DFFE_PP_} D eco_axi_read_data0_d

# Take an inverter and a NAND of the same cluster for A1_N of bit 1's o2bb2ai
use_spare spare_07_09_inv_0
use_spare spare_07_09_nand2_0
create_net eco_axi_read_data1_a1
create_net eco_axi_read_data1_a1_n
connect spare_07_09_inv_0 A net8557
connect spare_07_09_inv_0 Y eco_axi_read_data1_a1
connect spare_07_09_nand2_0 A eco_axi_read_data1_a1
connect spare_07_09_nand2_0 B u_axi/_182_
connect spare_07_09_nand2_0 Y eco_axi_read_data1_a1_n
connect u_axi/_337_ A1_N eco_axi_read_data1_a1_n

# Take the other inverter and NAND for A2_N of the same o2bb2ai
use_spare spare_07_09_inv_1
use_spare spare_07_09_nand2_1
create_net eco_axi_read_data1_a2
create_net eco_axi_read_data1_a2_n
connect spare_07_09_inv_1 A net21951
connect spare_07_09_inv_1 Y eco_axi_read_data1_a2
connect spare_07_09_nand2_1 A eco_axi_read_data1_a2
connect spare_07_09_nand2_1 B u_axi/_182_
connect spare_07_09_nand2_1 Y eco_axi_read_data1_a2_n
connect u_axi/_337_ A2_N eco_axi_read_data1_a2_n
