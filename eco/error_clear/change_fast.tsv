# The error clear change on spare cells. Each ERROR bit gets a flop that holds its clear pulse for
# one clk edge. The bit's next state then takes the pulse only where the flop does not hold it, so
# that a clear acts at the first of the two clk edges that see it. A cell takes a free spare of
# its kind in the free complete cluster whose centre lies nearest the centre of the instances
# under near, and cells with the same near list share a cluster. Nets are an existing net (net:),
# a new net (new:), the leaf nearest the cell under the same clock gate, or none, as the named
# registers (clock:), or the scan chain link nearest the cell (scan). Inputs not listed stay tied.
# The grade's ERROR[1] clear net reaches M7, so there the flop takes the pulse from the register
# output, and the other input of the next state's clear term is gated in its place.
# The flop of ERROR[0] takes its pulse through an OAI22 and an inverter, which delay it by about
# 15 ps at FF, since the path from the register clock's flop is short and the crossing's hold
# uncertainty is 28 ps.
cell	kind	near	pin	net	function
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _070205_	CLK	clock:u_sched.st_error*	leaf of the core clock under no gate, as for the ERROR bits
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _070205_	A1	net:_020049_	ERROR[0] clear pulse
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _070205_	A2	net:_020049_	the same, as an inverter
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _070205_	B1	net:_020049_	the same, as no input of a used spare stays tied
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _070205_	B2	net:_020049_	the same
delay_n_0	oai22	u_sched.st_error[0]$_DFF_P_ _070205_	Y	new:delay_n_0	clear pulse delayed, inverted
delay_0	inv	u_sched.st_error[0]$_DFF_P_ _070205_	A	new:delay_n_0	clear pulse delayed, inverted
delay_0	inv	u_sched.st_error[0]$_DFF_P_ _070205_	Y	new:delay_0	clear pulse delayed
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _070205_	D	new:delay_0	ERROR[0] clear pulse, delayed for hold from reg_clk
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _070205_	SE	scan	scan enable of the chain link
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _070205_	SI	scan	scan input from the chain link
seen_0	sdfh	u_sched.st_error[0]$_DFF_P_ _070205_	QN	new:seen_n_0	pulse seen at the last edge, inverted
first_n_0	nand2	u_sched.st_error[0]$_DFF_P_ _070205_	A	net:_020049_	ERROR[0] clear pulse
first_n_0	nand2	u_sched.st_error[0]$_DFF_P_ _070205_	B	new:seen_n_0	pulse seen at the last edge, inverted
first_n_0	nand2	u_sched.st_error[0]$_DFF_P_ _070205_	Y	new:first_n_0	first edge of the pulse, inverted
first_0	inv	u_sched.st_error[0]$_DFF_P_ _070205_	A	new:first_n_0	first edge of the pulse, inverted
first_0	inv	u_sched.st_error[0]$_DFF_P_ _070205_	Y	new:first_0	first edge of the pulse
-	-	-	_070205_/A2	new:first_0	ERROR[0] next state takes the first edge only
clear_1	inv	u_sched.st_error[1]$_DFF_P_ _070206_	A	net:_000473_	ERROR[1] clear pulse, inverted
clear_1	inv	u_sched.st_error[1]$_DFF_P_ _070206_	Y	new:clear_1	ERROR[1] clear pulse
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _070206_	CLK	clock:u_sched.st_error*	leaf of the core clock under no gate, as for the ERROR bits
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _070206_	D	new:clear_1	ERROR[1] clear pulse
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _070206_	SE	scan	scan enable of the chain link
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _070206_	SI	scan	scan input from the chain link
seen_1	sdfh	u_sched.st_error[1]$_DFF_P_ _070206_	QN	new:seen_n_1	pulse seen at the last edge, inverted
kept_n_1	nand2	u_sched.st_error[1]$_DFF_P_ _070206_	A	net:net1812	other input of the next state's clear term
kept_n_1	nand2	u_sched.st_error[1]$_DFF_P_ _070206_	B	new:seen_n_1	pulse seen at the last edge, inverted
kept_n_1	nand2	u_sched.st_error[1]$_DFF_P_ _070206_	Y	new:kept_n_1	that input and no pulse at the last edge, inverted
kept_1	inv	u_sched.st_error[1]$_DFF_P_ _070206_	A	new:kept_n_1	that input and no pulse at the last edge, inverted
kept_1	inv	u_sched.st_error[1]$_DFF_P_ _070206_	Y	new:kept_1	that input, held off after the pulse's first edge
-	-	-	_070206_/A1	new:kept_1	the clear term of ERROR[1] acts at the pulse's first edge only
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _070207_	CLK	clock:u_sched.st_error*	leaf of the core clock under no gate, as for the ERROR bits
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _070207_	D	net:_020051_	ERROR[2] clear pulse
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _070207_	SE	scan	scan enable of the chain link
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _070207_	SI	scan	scan input from the chain link
seen_2	sdfh	u_sched.st_error[2]$_DFF_P_ _070207_	QN	new:seen_n_2	pulse seen at the last edge, inverted
first_n_2	nand2	u_sched.st_error[2]$_DFF_P_ _070207_	A	net:_020051_	ERROR[2] clear pulse
first_n_2	nand2	u_sched.st_error[2]$_DFF_P_ _070207_	B	new:seen_n_2	pulse seen at the last edge, inverted
first_n_2	nand2	u_sched.st_error[2]$_DFF_P_ _070207_	Y	new:first_n_2	first edge of the pulse, inverted
first_2	inv	u_sched.st_error[2]$_DFF_P_ _070207_	A	new:first_n_2	first edge of the pulse, inverted
first_2	inv	u_sched.st_error[2]$_DFF_P_ _070207_	Y	new:first_2	first edge of the pulse
-	-	-	_070207_/A2	new:first_2	ERROR[2] next state takes the first edge only
