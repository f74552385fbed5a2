# Release 1.2.1 edit list on release 1.2's routed layout

# End-of-call marker: an index-3 word sets no overrun flag
# The overrun pulse register takes accept & flag_overrun from the a21oi u_din/_4607_, whose
# output is not((A1 & A2) | B1), and B1 is the or3 u_din/_3544_ of three terms. The change wants
# that value and also not (head_data[31] & head_data[30]), the head word's index bits. Feeding B1
# with (first | second) | ((bit 31 & bit 30) | third) gives exactly that. A1 ends the block's
# longest framing path, with about 0.6 ns to spare, so the spares stay off it. The or3 also feeds
# u_din/remap68368, which keeps it; taken to a cluster 100 um away, its output rose to 0.86 ns of
# slew at ss, so the OR is built again on spares, from buffered copies of the or3's inputs and of
# the index bits that stand beside the cluster: net22010 and net53572 for the first two terms,
# net71535 for the third, and net19869 and net19872, the complements of bits 31 and 30.

# Take a NOR for the first two terms
use_spare spare_04_05_nor2_0
create_net eco_din_first_terms_n
connect spare_04_05_nor2_0 A net22010
connect spare_04_05_nor2_0 B net53572
connect spare_04_05_nor2_0 Y eco_din_first_terms_n

# Take a second NOR for the end-of-call marker, both index bits at 1
use_spare spare_04_05_nor2_1
create_net eco_din_end_marker
connect spare_04_05_nor2_1 A net19869
connect spare_04_05_nor2_1 B net19872
connect spare_04_05_nor2_1 Y eco_din_end_marker

# Take an a21oi for the marker and the third term, its A inputs joined as one
use_spare spare_04_05_a21oi_0
create_net eco_din_last_terms_n
connect spare_04_05_a21oi_0 A1 eco_din_end_marker
connect spare_04_05_a21oi_0 A2 eco_din_end_marker
connect spare_04_05_a21oi_0 B1 net71535
connect spare_04_05_a21oi_0 Y eco_din_last_terms_n

# Take a NAND that joins both, and put it on B1 of the pulse's a21oi
use_spare spare_04_05_nand2_0
create_net eco_din_no_flag
connect spare_04_05_nand2_0 A eco_din_first_terms_n
connect spare_04_05_nand2_0 B eco_din_last_terms_n
connect spare_04_05_nand2_0 Y eco_din_no_flag
connect u_din/_4607_ B1 eco_din_no_flag

# Route again the two nets on the met2 tracks beside _1181_'s column above u_din/remap68368
# The pulse's B1 pin lies in that column, and with its neighbours held the router left the new
# wire one short there.
reroute net64390
reroute net74670

# ID 0x5050_4502: bit 0 from 1 to 0 and bit 1 from 0 to 1
# The or2_4 u_axi/_375_ drives u_axi/_182_ = u_axi/_141_ | u_axi/_065_, which is low exactly when
# the read data register loads the ID: _141_ is low when it loads a local register's value, and
# _065_ when the local index is 0. Bit 0 keeps its D unless the ID is loaded: D0 & _182_. Bit 1's
# D comes from the o2bb2ai u_axi/_337_, (A1_N & A2_N) | (not B1 & not B2) with B1 = _141_, so
# B2 & _182_ on its B2 adds the ID load to the local term and nothing else. The strong or2_4 drives
# both new wires; the weak nand3 that makes _065_ stays as it is.

# Take the a21o of the cluster nearest the host port's read data, as an AND (B1 stays tied), for bit 0
use_spare spare_07_09_a21o_0
create_net eco_axi_read_data0_d
connect spare_07_09_a21o_0 A1 u_axi/_143_
connect spare_07_09_a21o_0 A2 u_axi/_182_
connect spare_07_09_a21o_0 X eco_axi_read_data0_d
connect {u_axi/read_data[0]$_DFFE_PP_} D eco_axi_read_data0_d

# Take the o21a of the same cluster, as an AND (A2 stays tied), before B2 of bit 1's o2bb2ai
use_spare spare_07_09_o21a_0
create_net eco_axi_read_data1_b2
connect spare_07_09_o21a_0 A1 net46444
connect spare_07_09_o21a_0 B1 u_axi/_182_
connect spare_07_09_o21a_0 X eco_axi_read_data1_b2
connect u_axi/_337_ B2 eco_axi_read_data1_b2
