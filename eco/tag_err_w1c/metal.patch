# STATUS.TAG_ERR write-1-to-clear, on the base layers of release 1.3.
# Written against the routed database of release 1.3 (make final), whose cell
# and net names the 1.3 netlist gives. Cluster spare00 holds the request, the
# synchronizer and edge detector and the core side's gate term; cluster
# spare27 holds the clear of tag_err_q and the input unit's gate term.

# REQUEST DECODE
# tag_clear_req <= write && word == STATUS && apb_pwdata[8]. _056410_ is the
# STATUS decode and net4299 the completing write, as the COMMIT_ERR clear
# takes them; net3858 is apb_pwdata[8] behind its input buffer.
disconnect spare00_nand2_0 A
connect spare00_nand2_0 A net3858
disconnect spare00_nand2_0 B
connect spare00_nand2_0 B _056410_
create_net eco_clear_select_n
connect spare00_nand2_0 Y eco_clear_select_n
disconnect spare00_inv1_0 A
connect spare00_inv1_0 A net4299
create_net eco_clear_write_n
connect spare00_inv1_0 Y eco_clear_write_n
disconnect spare00_nor2_0 A
connect spare00_nor2_0 A eco_clear_select_n
disconnect spare00_nor2_0 B
connect spare00_nor2_0 B eco_clear_write_n
create_net eco_clear_request_d
connect spare00_nor2_0 Y eco_clear_request_d

# REQUEST REGISTER (u_apb_regs.tag_clear_req)
# On the pclk leaf of the status synchronizers, and in chain 7 between
# shadow[81] and shadow[9].
disconnect spare00_sdff_0 CLK
connect spare00_sdff_0 CLK clknet_leaf_8_pclk
disconnect spare00_sdff_0 D
connect spare00_sdff_0 D eco_clear_request_d
disconnect spare00_sdff_0 SE
connect spare00_sdff_0 SE net9
disconnect spare00_sdff_0 SI
connect spare00_sdff_0 SI _002795_
create_net eco_clear_request_n
connect spare00_sdff_0 QN eco_clear_request_n
disconnect u_apb_regs.shadow\[9\]$_SDFFE_PP1P_ SI
connect u_apb_regs.shadow\[9\]$_SDFFE_PP1P_ SI eco_clear_request_n
disconnect spare00_inv2_0 A
connect spare00_inv2_0 A eco_clear_request_n
create_net eco_clear_request
connect spare00_inv2_0 Y eco_clear_request

# SYNCHRONIZER AND EDGE DETECTOR (u_apb_regs.u_sync_clear, tag_clear_last)
# On the clk leaf of the request synchronizer of the configuration handshake,
# and at the end of chain 0 behind it, so that the chain ends on the edge
# detector.
disconnect spare00_sdff_1 CLK
connect spare00_sdff_1 CLK clknet_leaf_19_clock_trunk_04018
disconnect spare00_sdff_1 D
connect spare00_sdff_1 D eco_clear_request
disconnect spare00_sdff_1 SE
connect spare00_sdff_1 SE net9
disconnect spare00_sdff_1 SI
connect spare00_sdff_1 SI _010433_
create_net eco_clear_stage1_n
connect spare00_sdff_1 QN eco_clear_stage1_n
disconnect spare00_inv1_1 A
connect spare00_inv1_1 A eco_clear_stage1_n
create_net eco_clear_stage1
connect spare00_inv1_1 Y eco_clear_stage1

disconnect spare00_sdff_2 CLK
connect spare00_sdff_2 CLK clknet_leaf_19_clock_trunk_04018
disconnect spare00_sdff_2 D
connect spare00_sdff_2 D eco_clear_stage1
disconnect spare00_sdff_2 SE
connect spare00_sdff_2 SE net9
disconnect spare00_sdff_2 SI
connect spare00_sdff_2 SI eco_clear_stage1_n
create_net eco_clear_seen_n
connect spare00_sdff_2 QN eco_clear_seen_n
disconnect spare00_inv2_1 A
connect spare00_inv2_1 A eco_clear_seen_n
create_net eco_clear_seen
connect spare00_inv2_1 Y eco_clear_seen

disconnect spare00_sdff_3 CLK
connect spare00_sdff_3 CLK clknet_leaf_19_clock_trunk_04018
disconnect spare00_sdff_3 D
connect spare00_sdff_3 D eco_clear_seen
disconnect spare00_sdff_3 SE
connect spare00_sdff_3 SE net9
disconnect spare00_sdff_3 SI
connect spare00_sdff_3 SI eco_clear_seen_n
create_net eco_clear_last_n
connect spare00_sdff_3 QN eco_clear_last_n
disconnect scan_out_gate_0 A
connect scan_out_gate_0 A eco_clear_last_n

# tag_clear = tag_clear_seen && !tag_clear_last, sent low-active to the input
# unit, 60 um north, through the cluster's SLVT buffer.
disconnect spare00_nand2_1 A
connect spare00_nand2_1 A eco_clear_seen
disconnect spare00_nand2_1 B
connect spare00_nand2_1 B eco_clear_last_n
create_net eco_tag_clear_local_n
connect spare00_nand2_1 Y eco_tag_clear_local_n
disconnect spare00_buf4_0 A
connect spare00_buf4_0 A eco_tag_clear_local_n
create_net eco_tag_clear_n
connect spare00_buf4_0 Y eco_tag_clear_n

# CORE SIDE OF THE STATUS CROSSING
# tag_err_reg <= tag_err: the hold input of its AND-OR gate (_110991_, A2)
# moves from the register's own value onto tag_err_q, which A1 already takes.
disconnect _110991_ A2
connect _110991_ A2 _033250_

# The gate's term tag_err && !tag_err_reg becomes tag_err != tag_err_reg.
# _033250_ is tag_err_q and _035515_ the inverse of tag_err_reg, so their
# XNOR is the difference, and it takes both inputs of the AND-OR (_110957_).
disconnect spare00_xnor2_0 A
connect spare00_xnor2_0 A _033250_
disconnect spare00_xnor2_0 B
connect spare00_xnor2_0 B _035515_
create_net eco_tag_err_change
connect spare00_xnor2_0 Y eco_tag_err_change
disconnect _110957_ A1
connect _110957_ A1 eco_tag_err_change
disconnect _110957_ A2
connect _110957_ A2 eco_tag_err_change

# rebuffer1556 fed only the hold input: its input is tied low by the
# cluster's tie cell and its output left open.
disconnect rebuffer1556 A
connect rebuffer1556 A spare00_lo_0
disconnect rebuffer1556 Y
delete_net net1556

# INPUT UNIT
# tag_err_q <= rst_n && (tag_err_q && !tag_clear || broken beat): the register's
# own value into its AND-OR gate (_121617_, A1 and B1) is taken through a NOR2
# with tag_clear. _012006_ is its QN.
disconnect spare27_inv1_0 A
connect spare27_inv1_0 A eco_tag_clear_n
create_net eco_tag_clear
connect spare27_inv1_0 Y eco_tag_clear
disconnect spare27_nor2_0 A
connect spare27_nor2_0 A _012006_
disconnect spare27_nor2_0 B
connect spare27_nor2_0 B eco_tag_clear
create_net eco_tag_err_kept
connect spare27_nor2_0 Y eco_tag_err_kept
disconnect _121617_ A1
connect _121617_ A1 eco_tag_err_kept
disconnect _121617_ B1
connect _121617_ B1 eco_tag_err_kept

# The gate's OR5 (_125558_) takes context_due on D. That input becomes
# context_due || tag_clear, a NAND2 of context_due's QN (_010426_) and the
# low-active clear, so the stream input's path is untouched.
disconnect spare27_nand2_0 A
connect spare27_nand2_0 A _010426_
disconnect spare27_nand2_0 B
connect spare27_nand2_0 B eco_tag_clear_n
create_net eco_gate_context_or_clear
connect spare27_nand2_0 Y eco_gate_context_or_clear
disconnect _125558_ D
connect _125558_ D eco_gate_context_or_clear
