# Release 1.3 on release 1.2's layout: CTRL.TX_HOLD and the revision in
# STATUS, with spare cells only. Run by flow/eco_metal.tcl at commit 53795af;
# this checkout's build carries the change in its RTL.

# spares used
eco_spare spare_g40_sdfrbp_1_0
eco_spare spare_g40_mux2_1_0
eco_spare spare_g40_nand2_1_0
eco_spare spare_g40_buf_4_0
eco_spare spare_g46_nor2_1_0
eco_spare spare_g46_nand2_1_0
eco_spare spare_g46_buf_4_0
eco_spare spare_g74_nor2_1_0
eco_spare spare_g74_nor2_1_1
eco_spare spare_g74_inv_2_0
eco_spare spare_g70_inv_2_0
eco_spare spare_g70_o21ai_1_0

# hold flop
# A spare on the register file's unit gate, whose enable covers every
# write; the mux keeps it unless the write is to CTRL. _011318_ is the
# write-to-CTRL select of the enable register's next state, and net9353 the
# csr reset beside it. _012526_ is write data bit 1.
eco_net eco_tx_hold
eco_net eco_tx_hold_n
eco_net eco_tx_hold_next
eco_net eco_tx_hold_far
eco_connect spare_g40_sdfrbp_1_0 Q eco_tx_hold
eco_connect spare_g40_sdfrbp_1_0 Q_N eco_tx_hold_n
eco_connect spare_g40_sdfrbp_1_0 D eco_tx_hold_next
eco_connect spare_g40_sdfrbp_1_0 RESET_B net9353
eco_connect spare_g40_mux2_1_0 A0 eco_tx_hold
eco_connect spare_g40_mux2_1_0 A1 _012526_
eco_connect spare_g40_mux2_1_0 S _011318_
eco_connect spare_g40_mux2_1_0 X eco_tx_hold_next
eco_connect spare_g40_buf_4_0 A eco_tx_hold
eco_connect spare_g40_buf_4_0 X eco_tx_hold_far

# grant gate
# The gate's enable is a NAND3 of ~slot_en (net13108), ~grant_valid and
# the core reset; its first input becomes ~(slot_en & ~tx_hold).
eco_net eco_grant_slot_n
eco_connect spare_g40_nand2_1_0 A net12687
eco_connect spare_g40_nand2_1_0 B eco_tx_hold_n
eco_connect spare_g40_nand2_1_0 Y eco_grant_slot_n
eco_connect _075120_ B eco_grant_slot_n

# CTRL read-back
# net11299 and net4385 are low together exactly for a read of CTRL; the
# term is taken beside that decode and driven to rdata[1], whose next state
# _030230_ gains it while the read is accepted (net15295 low).
eco_net eco_ctrl_read
eco_net eco_ctrl_hold_n
eco_net eco_ctrl_hold_far_n
eco_net eco_rdata1_term
eco_net eco_rdata1_next_n
eco_net eco_rdata1_next
eco_connect spare_g46_nor2_1_0 A net11299
eco_connect spare_g46_nor2_1_0 B net4385
eco_connect spare_g46_nor2_1_0 Y eco_ctrl_read
eco_connect spare_g46_nand2_1_0 A eco_ctrl_read
eco_connect spare_g46_nand2_1_0 B eco_tx_hold_far
eco_connect spare_g46_nand2_1_0 Y eco_ctrl_hold_n
eco_connect spare_g46_buf_4_0 A eco_ctrl_hold_n
eco_connect spare_g46_buf_4_0 X eco_ctrl_hold_far_n
eco_connect spare_g74_nor2_1_0 A eco_ctrl_hold_far_n
eco_connect spare_g74_nor2_1_0 B net15295
eco_connect spare_g74_nor2_1_0 Y eco_rdata1_term
eco_connect spare_g74_nor2_1_1 A _030230_
eco_connect spare_g74_nor2_1_1 B eco_rdata1_term
eco_connect spare_g74_nor2_1_1 Y eco_rdata1_next_n
eco_connect spare_g74_inv_2_0 A eco_rdata1_next_n
eco_connect spare_g74_inv_2_0 Y eco_rdata1_next
eco_connect {u_csr.rdata[1]$_DFFE_PN0P_} D eco_rdata1_next

# STATUS revision
# _004265_ is low exactly for a read of STATUS; rdata[24]'s next state
# _034322_ gains a 1 while such a read is accepted.
eco_net eco_rdata24_old_n
eco_net eco_rdata24_next
eco_connect spare_g70_inv_2_0 A _034322_
eco_connect spare_g70_inv_2_0 Y eco_rdata24_old_n
eco_connect spare_g70_o21ai_1_0 A1 net15295
eco_connect spare_g70_o21ai_1_0 A2 _004265_
eco_connect spare_g70_o21ai_1_0 B1 eco_rdata24_old_n
eco_connect spare_g70_o21ai_1_0 Y eco_rdata24_next
eco_connect {u_csr.rdata[24]$_DFFE_PN0P_} D eco_rdata24_next
