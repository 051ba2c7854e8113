# gate, spare gate, and the spare inverter behind it for AND2 and OR2

# PIPE B LANE 1, REORDER CONTROL (clusters spare14, spare13 and spare31)
# Count decode and clock-gate enables of the slot ring, in spare14. The
# decode needs five NOR2 and a cluster holds four, so the OR2 of count[0]
# and count[1] takes the NOR2 of spare13, the next nearest cluster.
_080268_    spare13_nor2_2     spare13_inv2_0
_080274_    spare14_nor2_3     spare14_inv2_1
_080313_    spare14_nor2_1     spare14_inv2_0
_080314_    spare14_nor2_0
_080318_    spare14_nor2_2
# Next state of slot map entry 6, in spare31
_097298_    spare31_nand2_2
_097299_    spare31_nand2_0
_097297_    spare31_nor2_2

# OUTPUT STREAM CONTROL (cluster spare35)
# Beat count, pointers and clock-gate enables. The AND2 gates of the next
# state of count[0] and count[1] (_109256_, _109258_) stay out: they end a
# path from m_axis_tready with 71 ps, and the 10 um wire to any cluster cost
# 78 ps in a trial.
_080014_    spare35_nand2_1    spare35_inv1_1
_080210_    spare35_nor2_2
# Last and user flags of the next beat
_109500_    spare35_oai22_0
_080744_    spare35_oai22_1
# Output-done flag of the overlap-add into its beat count
_080212_    spare35_nor2_1
