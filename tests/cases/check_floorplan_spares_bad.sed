# The bank's placed DEF with two spare faults: cluster c02's XOR2x1 made an
# XNOR2x1, so that the cluster lacks a type, and input B of cluster c01's
# NAND2x1 taken off its tie net
s/^\( *- spare_c02_xor2x1_0 \)XOR2x1_ASAP7_75t_R/\1XNOR2x1_ASAP7_75t_R/
s/ ( spare_c01_nand2x1_0 B )//
