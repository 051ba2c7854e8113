# gate, spare gate, and the spare inverter behind it for AND2 and OR2

# PIPE B LANE 1, REORDER CONTROL (cluster spare14)
# Count decode and clock-gate enables of the slot ring
_084570_    spare14_nor2_0     spare14_inv2_0
_084575_    spare14_nor2_1     spare14_inv2_1
_084612_    spare14_nor2_2
_084613_    spare14_nand2_0    spare14_inv1_0
_084617_    spare14_nand2_1    spare14_inv1_1
# Next state of slot map entry 6
_107490_    spare14_nand2_2
_107491_    spare14_nand2_3
_107489_    spare14_nor2_3

# OUTPUT STREAM CONTROL (cluster spare35)
# Beat count, pointers and clock-gate enables
_088093_    spare35_nand2_0
_100050_    spare35_nor2_0
_110411_    spare35_nand2_1    spare35_inv1_1
_110412_    spare35_nand2_2    spare35_inv2_0
# Last and user flags of the next beat
_100713_    spare35_oai22_0
_100058_    spare35_oai22_1
# Output-done flag of the overlap-add into its beat count
_100051_    spare35_nor2_1
