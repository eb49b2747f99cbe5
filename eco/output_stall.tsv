# instance	pin	net
# read path: STATUS read decode, the flag with the core out of reset, ORed into bit 3 of the read-data hold register
spare_c15_nand0	A	u_registers._0294_
spare_c15_nand0	B	u_registers._0878_
spare_c15_nand0	Y	eco_stall_status_n
spare_c15_nor0	A	u_registers._0278_
spare_c15_nor0	B	eco_stall_status_n
spare_c15_nor0	Y	eco_stall_read
spare_c15_nor1	A	spare_c15_flop0_QN
spare_c15_nor1	B	u_registers._0205_
spare_c15_nor1	Y	eco_stall_held
spare_c15_ao210	A1	eco_stall_read
spare_c15_ao210	A2	eco_stall_held
spare_c15_ao210	B	u_registers._0519_
spare_c15_ao210	Y	eco_stall_rdata
u_registers.rdata_hold_q[3]$_DFFE_PP_	D	eco_stall_rdata
# flag: set by a stall, cleared by a STATUS write with bit 3, a set wins
spare_c15_inv0	A	u_cfg_port._060_
spare_c15_inv0	Y	eco_stall_wdata_n
spare_c15_or0	A	u_registers._0878_
spare_c15_or0	B	eco_stall_wdata_n
spare_c15_or0	Y	eco_stall_clear_n
spare_c15_nand1	A	eco_stall_held
spare_c15_nand1	B	eco_stall_clear_n
spare_c15_nand1	Y	eco_stall_keep_n
spare_c15_oai210	A1	u_registers._0205_
spare_c15_oai210	A2	net5488
spare_c15_oai210	B	eco_stall_keep_n
spare_c15_oai210	Y	eco_stall_next
spare_c15_flop0	D	eco_stall_next
