# port of the patch	kind	instance of the routed release	pin
clk	clock	u_registers.*	CLK
core_rst_n	driver	u_sweep.u_union._10058_	Y
valid_n	driver	u_sweep.u_union.valid_q$_SDFFE_PP0P_	QN
union_ready	port	union_ready	-
req_synced_n	driver	u_registers.u_req_sync.stage2_q$_DFF_P_	QN
seen_low_n	driver	u_registers.seen_low_q$_SDFFE_PP0P_	QN
ack_n	driver	u_registers.ack_q$_SDFFE_PP0P_	QN
write_n	driver	u_cfg_port.hold_write_q$_DFFE_PP_	QN
addr_n[11:2]	driver	u_cfg_port.hold_addr_q[11:2]$_DFFE_PP_	QN
wdata_clear_n	driver	u_cfg_port.hold_wdata_q[1]$_DFFE_PP_	QN
read_data[31:0]	or_into	u_registers.rdata_hold_q[31:0]$_DFFE_PP_	D
