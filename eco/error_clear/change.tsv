# The error clear change on spare cells. Each ERROR bit gets a flop that holds its clear pulse
# for one clk edge. The bit's next state then takes the pulse only where the flop does not hold
# it, so that a clear acts at the first of the two clk edges that see it. Three scan
# flops on the SE leaf next to the scan_en root take their scan enable through a buffer and two
# inverters, for hold in the shift mode. A cell takes a free spare of its kind in the free
# complete cluster whose centre lies nearest the centre of the instances under near, and cells
# with the same near list share a cluster. Nets are an existing net (net:), a new net (new:),
# the leaf nearest the cell under the same clock gate, or none, as the named registers (clock:),
# or the scan chain link nearest the cell (scan). Inputs not listed stay tied.
cell	kind	near	pin	net	function
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _064852_	CLK	clock:u_sched.st_error*	leaf of the core clock under no gate, as for the ERROR bits
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _064852_	D	net:net5825	ERROR[0] clear pulse
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _064852_	SE	scan	scan enable of the chain link
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _064852_	SI	scan	scan input from the chain link
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _064852_	QN	new:seen_n_0	pulse seen at the last edge, inverted
first_n_0	nand2	u_sched.st_error[0]$_DFF_P_ _064852_	A	net:net5825	ERROR[0] clear pulse
first_n_0	nand2	u_sched.st_error[0]$_DFF_P_ _064852_	B	new:seen_n_0	pulse seen at the last edge, inverted
first_n_0	nand2	u_sched.st_error[0]$_DFF_P_ _064852_	Y	new:first_n_0	first edge of the pulse, inverted
first_0	inv	u_sched.st_error[0]$_DFF_P_ _064852_	A	new:first_n_0	first edge of the pulse, inverted
first_0	inv	u_sched.st_error[0]$_DFF_P_ _064852_	Y	new:first_0	first edge of the pulse
-	-	-	_064852_/A1	new:first_0	ERROR[0] next state takes the first edge only
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _065196_	CLK	clock:u_sched.st_error*	leaf of the core clock under no gate, as for the ERROR bits
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _065196_	D	net:_018519_	ERROR[1] clear pulse
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _065196_	SE	scan	scan enable of the chain link
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _065196_	SI	scan	scan input from the chain link
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _065196_	QN	new:seen_n_1	pulse seen at the last edge, inverted
first_n_1	nand2	u_sched.st_error[1]$_DFF_P_ _065196_	A	net:_018519_	ERROR[1] clear pulse
first_n_1	nand2	u_sched.st_error[1]$_DFF_P_ _065196_	B	new:seen_n_1	pulse seen at the last edge, inverted
first_n_1	nand2	u_sched.st_error[1]$_DFF_P_ _065196_	Y	new:first_n_1	first edge of the pulse, inverted
first_1	inv	u_sched.st_error[1]$_DFF_P_ _065196_	A	new:first_n_1	first edge of the pulse, inverted
first_1	inv	u_sched.st_error[1]$_DFF_P_ _065196_	Y	new:first_1	first edge of the pulse
-	-	-	_065196_/A1	new:first_1	ERROR[1] next state takes the first edge only
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _064853_	CLK	clock:u_sched.st_error*	leaf of the core clock under no gate, as for the ERROR bits
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _064853_	D	net:_018520_	ERROR[2] clear pulse
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _064853_	SE	scan	scan enable of the chain link
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _064853_	SI	scan	scan input from the chain link
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _064853_	QN	new:seen_n_2	pulse seen at the last edge, inverted
first_n_2	nand2	u_sched.st_error[2]$_DFF_P_ _064853_	A	net:_018520_	ERROR[2] clear pulse
first_n_2	nand2	u_sched.st_error[2]$_DFF_P_ _064853_	B	new:seen_n_2	pulse seen at the last edge, inverted
first_n_2	nand2	u_sched.st_error[2]$_DFF_P_ _064853_	Y	new:first_n_2	first edge of the pulse, inverted
first_2	inv	u_sched.st_error[2]$_DFF_P_ _064853_	A	new:first_n_2	first edge of the pulse, inverted
first_2	inv	u_sched.st_error[2]$_DFF_P_ _064853_	Y	new:first_2	first edge of the pulse
-	-	-	_064853_/A1	new:first_2	ERROR[2] next state takes the first edge only
se_delay	buf	u_regs.write_data[18]$_DFFE_PP_ u_regs.write_strb[3]$_DFFE_PP_ u_regs.write_data[22]$_DFFE_PP_	A	net:scan_en_leaf_0	scan enable leaf
se_delay	buf	u_regs.write_data[18]$_DFFE_PP_ u_regs.write_strb[3]$_DFFE_PP_ u_regs.write_data[22]$_DFFE_PP_	Y	new:se_delay	scan enable, delayed
se_delay_n	inv	u_regs.write_data[18]$_DFFE_PP_ u_regs.write_strb[3]$_DFFE_PP_ u_regs.write_data[22]$_DFFE_PP_	A	new:se_delay	scan enable, delayed
se_delay_n	inv	u_regs.write_data[18]$_DFFE_PP_ u_regs.write_strb[3]$_DFFE_PP_ u_regs.write_data[22]$_DFFE_PP_	Y	new:se_delay_n	scan enable, delayed and inverted
se_delayed	inv	u_regs.write_data[18]$_DFFE_PP_ u_regs.write_strb[3]$_DFFE_PP_ u_regs.write_data[22]$_DFFE_PP_	A	new:se_delay_n	scan enable, delayed and inverted
se_delayed	inv	u_regs.write_data[18]$_DFFE_PP_ u_regs.write_strb[3]$_DFFE_PP_ u_regs.write_data[22]$_DFFE_PP_	Y	new:se_delayed	scan enable, delayed twice
-	-	-	u_regs.write_data[18]$_DFFE_PP_/SE	new:se_delayed	scan enable through the delay, for hold
-	-	-	u_regs.write_strb[3]$_DFFE_PP_/SE	new:se_delayed	scan enable through the delay, for hold
-	-	-	u_regs.write_data[22]$_DFFE_PP_/SE	new:se_delayed	scan enable through the delay, for hold
