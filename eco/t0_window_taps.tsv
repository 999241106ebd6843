# port	tap	target	meaning
clk	clock	-	a clk_core leaf with a free sink, chosen in layout
rst_n	reset	-	the core reset net of a neighbouring register, chosen in layout
state_q[0]	q	u_regs.state_q[0]	access state
state_q[1]	q	u_regs.state_q[1]	access state
state_q[2]	q	u_regs.state_q[2]	access state
cmd_write_q	q	u_regs.cmd_write_q	command is a write
cmd_addr_q[0]	q	u_regs.cmd_addr_q[0]	command address
cmd_addr_q[1]	q	u_regs.cmd_addr_q[1]	command address
cmd_addr_q[2]	q	u_regs.cmd_addr_q[2]	command address
cmd_addr_q[3]	q	u_regs.cmd_addr_q[3]	command address
cmd_addr_q[4]	q	u_regs.cmd_addr_q[4]	command address
cmd_addr_q[5]	q	u_regs.cmd_addr_q[5]	command address
cmd_addr_q[6]	q	u_regs.cmd_addr_q[6]	command address
cmd_addr_q[7]	q	u_regs.cmd_addr_q[7]	command address
cmd_addr_q[8]	q	u_regs.cmd_addr_q[8]	command address
cmd_addr_q[9]	q	u_regs.cmd_addr_q[9]	command address
cmd_addr_q[10]	q	u_regs.cmd_addr_q[10]	command address
cmd_addr_q[11]	q	u_regs.cmd_addr_q[11]	command address
cmd_wdata_q[0]	q	u_regs.cmd_wdata_q[0]	command write data
cmd_wdata_q[1]	q	u_regs.cmd_wdata_q[1]	command write data
cmd_wdata_q[2]	q	u_regs.cmd_wdata_q[2]	command write data
cmd_wdata_q[3]	q	u_regs.cmd_wdata_q[3]	command write data
cmd_wdata_q[4]	q	u_regs.cmd_wdata_q[4]	command write data
cmd_wdata_q[5]	q	u_regs.cmd_wdata_q[5]	command write data
cmd_wdata_q[6]	q	u_regs.cmd_wdata_q[6]	command write data
cmd_wdata_q[7]	q	u_regs.cmd_wdata_q[7]	command write data
cmd_wdata_q[8]	q	u_regs.cmd_wdata_q[8]	command write data
cmd_wdata_q[9]	q	u_regs.cmd_wdata_q[9]	command write data
rdata_d[0]	d	u_regs.rdata_q[0]	read data next state, replaced by rdata_d_new
rdata_d[1]	d	u_regs.rdata_q[1]	read data next state, replaced by rdata_d_new
rdata_d[2]	d	u_regs.rdata_q[2]	read data next state, replaced by rdata_d_new
rdata_d[3]	d	u_regs.rdata_q[3]	read data next state, replaced by rdata_d_new
rdata_d[4]	d	u_regs.rdata_q[4]	read data next state, replaced by rdata_d_new
rdata_d[5]	d	u_regs.rdata_q[5]	read data next state, replaced by rdata_d_new
rdata_d[6]	d	u_regs.rdata_q[6]	read data next state, replaced by rdata_d_new
rdata_d[7]	d	u_regs.rdata_q[7]	read data next state, replaced by rdata_d_new
rdata_d[8]	d	u_regs.rdata_q[8]	read data next state, replaced by rdata_d_new
rdata_d[9]	d	u_regs.rdata_q[9]	read data next state, replaced by rdata_d_new
err_d	d	u_regs.err_q	error next state, replaced by err_d_new
t0_low[0]	net	_01816_	bit 0 of check_icpt_q - check_prod_q
t0_low[1]	net	_01827_	bit 1 of check_icpt_q - check_prod_q
t0_low[2]	net	_01773_	bit 2 of check_icpt_q - check_prod_q
t0_low[3]	net	_01833_	bit 3 of check_icpt_q - check_prod_q
t0_low[4]	net	_01836_	bit 4 of check_icpt_q - check_prod_q
t0_low[5]	net	_01839_	bit 5 of check_icpt_q - check_prod_q
t0_low[6]	net	_01842_	bit 6 of check_icpt_q - check_prod_q
t0_low[7]	net	_01845_	bit 7 of check_icpt_q - check_prod_q
t0_low[8]	net	_01849_	bit 8 of check_icpt_q - check_prod_q
t0_sign	net	_01798_	bit 18 of check_icpt_q - check_prod_q
t0_upper_zero	net	_01819_	bits 17 to 9 of the difference are all 0
t0_upper_not_ones	net	_01810_	bits 17 to 9 of the difference are not all 1
check_valid_q	q	u_decision.check_valid_q	check stage holds a candidate
accept_d	d	u_decision.res_data_q[31]	result bit 31 next state, replaced by accept_d_new
