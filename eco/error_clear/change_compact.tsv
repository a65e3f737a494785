# The error clear change on spare cells. Each ERROR bit gets a flop that holds its clear pulse for
# one clk edge. The bit's next state then takes the pulse only where the flop does not hold it, so
# that a clear acts at the first of the two clk edges that see it. A cell takes a free spare of
# its kind in the free complete cluster whose centre lies nearest the centre of the instances
# under near, and cells with the same near list share a cluster. Nets are an existing net (net:),
# a new net (new:), the leaf nearest the cell under the same clock gate, or none, as the named
# registers (clock:), or the scan chain link nearest the cell (scan). Inputs not listed stay tied.
# Each flop takes its pulse through an OAI22 and an inverter, which delay it by about 15 ps at
# FF, since the path from the register clock's flop is short and the crossing's hold uncertainty
# is 28 ps. The flop of ERROR[1], whose path is the shortest, takes a buffer as well.
cell	kind	near	pin	net	function
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _075509_	CLK	clock:u_sched.st_error*	leaf of the core clock under no gate, as for the ERROR bits
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _075509_	A1	net:_021426_	ERROR[0] clear pulse
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _075509_	A2	net:_021426_	the same, as an inverter
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _075509_	B1	net:_021426_	the same, as no input of a used spare stays tied
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _075509_	B2	net:_021426_	the same
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _075509_	Y	new:delay_n_0	clear pulse delayed, inverted
delay_0	inv	u_sched.st_error[0]$_DFF_P_ _075509_	A	new:delay_n_0	clear pulse delayed, inverted
delay_0	inv	u_sched.st_error[0]$_DFF_P_ _075509_	Y	new:delay_0	clear pulse delayed
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _075509_	D	new:delay_0	ERROR[0] clear pulse, delayed for hold from reg_clk
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _075509_	SE	scan	scan enable of the chain link
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _075509_	SI	scan	scan input from the chain link
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _075509_	QN	new:seen_n_0	pulse seen at the last edge, inverted
first_n_0	nand2	u_sched.st_error[0]$_DFF_P_ _075509_	A	net:_021426_	ERROR[0] clear pulse
first_n_0	nand2	u_sched.st_error[0]$_DFF_P_ _075509_	B	new:seen_n_0	pulse seen at the last edge, inverted
first_n_0	nand2	u_sched.st_error[0]$_DFF_P_ _075509_	Y	new:first_n_0	first edge of the pulse, inverted
first_0	inv	u_sched.st_error[0]$_DFF_P_ _075509_	A	new:first_n_0	first edge of the pulse, inverted
first_0	inv	u_sched.st_error[0]$_DFF_P_ _075509_	Y	new:first_0	first edge of the pulse
-	-	-	_075509_/A2	new:first_0	ERROR[0] next state takes the first edge only
clear_1	inv	u_sched.st_error[1]$_DFF_P_ _063017_	A	net:_000473_	ERROR[1] clear pulse, inverted
clear_1	inv	u_sched.st_error[1]$_DFF_P_ _063017_	Y	new:clear_1	ERROR[1] clear pulse
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _063017_	CLK	clock:u_sched.st_error*	leaf of the core clock under no gate, as for the ERROR bits
delay_n_1	oai22	u_sched.st_error[1]$_DFF_P_ _063017_	A1	new:clear_1	ERROR[1] clear pulse
delay_n_1	oai22	u_sched.st_error[1]$_DFF_P_ _063017_	A2	new:clear_1	the same, as an inverter
delay_n_1	oai22	u_sched.st_error[1]$_DFF_P_ _063017_	B1	new:clear_1	the same, as no input of a used spare stays tied
delay_n_1	oai22	u_sched.st_error[1]$_DFF_P_ _063017_	B2	new:clear_1	the same
delay_n_1	oai22	u_sched.st_error[1]$_DFF_P_ _063017_	Y	new:delay_n_1	clear pulse delayed, inverted
delay_1	inv	u_sched.st_error[1]$_DFF_P_ _063017_	A	new:delay_n_1	clear pulse delayed, inverted
delay_1	inv	u_sched.st_error[1]$_DFF_P_ _063017_	Y	new:delay_1	clear pulse delayed
delay_more_1	buf	u_sched.st_error[1]$_DFF_P_ _063017_	A	new:delay_1	clear pulse delayed
delay_more_1	buf	u_sched.st_error[1]$_DFF_P_ _063017_	Y	new:delay_more_1	clear pulse delayed further
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _063017_	D	new:delay_more_1	ERROR[1] clear pulse, delayed for hold from reg_clk
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _063017_	SE	scan	scan enable of the chain link
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _063017_	SI	scan	scan input from the chain link
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _063017_	QN	new:seen_n_1	pulse seen at the last edge, inverted
first_n_1	nand2	u_sched.st_error[1]$_DFF_P_ _063017_	A	new:clear_1	ERROR[1] clear pulse
first_n_1	nand2	u_sched.st_error[1]$_DFF_P_ _063017_	B	new:seen_n_1	pulse seen at the last edge, inverted
first_n_1	nand2	u_sched.st_error[1]$_DFF_P_ _063017_	Y	new:first_n_1	first edge of the pulse, inverted
-	-	-	_063017_/A	new:first_n_1	ERROR[1] next state takes the first edge only, inverted
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _075581_	CLK	clock:u_sched.st_error*	leaf of the core clock under no gate, as for the ERROR bits
delay_n_2	oai22	u_sched.st_error[2]$_DFF_P_ _075581_	A1	net:_021427_	ERROR[2] clear pulse
delay_n_2	oai22	u_sched.st_error[2]$_DFF_P_ _075581_	A2	net:_021427_	the same, as an inverter
delay_n_2	oai22	u_sched.st_error[2]$_DFF_P_ _075581_	B1	net:_021427_	the same, as no input of a used spare stays tied
delay_n_2	oai22	u_sched.st_error[2]$_DFF_P_ _075581_	B2	net:_021427_	the same
delay_n_2	oai22	u_sched.st_error[2]$_DFF_P_ _075581_	Y	new:delay_n_2	clear pulse delayed, inverted
delay_2	inv	u_sched.st_error[2]$_DFF_P_ _075581_	A	new:delay_n_2	clear pulse delayed, inverted
delay_2	inv	u_sched.st_error[2]$_DFF_P_ _075581_	Y	new:delay_2	clear pulse delayed
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _075581_	D	new:delay_2	ERROR[2] clear pulse, delayed for hold from reg_clk
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _075581_	SE	scan	scan enable of the chain link
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _075581_	SI	scan	scan input from the chain link
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _075581_	QN	new:seen_n_2	pulse seen at the last edge, inverted
first_n_2	nand2	u_sched.st_error[2]$_DFF_P_ _075581_	A	net:_021427_	ERROR[2] clear pulse
first_n_2	nand2	u_sched.st_error[2]$_DFF_P_ _075581_	B	new:seen_n_2	pulse seen at the last edge, inverted
first_n_2	nand2	u_sched.st_error[2]$_DFF_P_ _075581_	Y	new:first_n_2	first edge of the pulse, inverted
first_2	inv	u_sched.st_error[2]$_DFF_P_ _075581_	A	new:first_n_2	first edge of the pulse, inverted
first_2	inv	u_sched.st_error[2]$_DFF_P_ _075581_	Y	new:first_2	first edge of the pulse
-	-	-	_075581_/B2	new:first_2	ERROR[2] next state takes the first edge only
