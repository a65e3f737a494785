# The new register and its next-state logic on spare cells, and the one existing pin that
# moves. A cell takes a free spare of its kind in the cluster, complete before the change,
# whose centre lies nearest the centre of the instances under near. Nets are an existing net (net:), the net now on a pin
# (pin:), a new net (new:), the leaf nearest the cell under the same clock gate, or none,
# as the named registers (clock:), or the scan chain link nearest the cell (scan). Inputs
# not listed stay tied.
cell	kind	near	pin	net	function
copied	sdfh	_076051_ _065134__eco_0	CLK	clock:u_sched.sb_desc*	leaf of the core clock under no gate, as for the descriptor register
copied	sdfh	_076051_ _065134__eco_0	D	new:copied_next	next state
copied	sdfh	_076051_ _065134__eco_0	SE	scan	scan enable of the chain link
copied	sdfh	_076051_ _065134__eco_0	SI	scan	scan input from the chain link
copied	sdfh	_076051_ _065134__eco_0	QN	new:copied_n	copied flag, inverted
load_n	inv	_076051_ _065134__eco_0	A	net:_033786_	descriptor load enable
load_n	inv	_076051_ _065134__eco_0	Y	new:load_n	descriptor load enable, inverted
copied_next	oai22	_076051_ _065134__eco_0	A1	new:load_n	descriptor load enable, inverted
copied_next	oai22	_076051_ _065134__eco_0	A2	net:_065134__eco_net_0	copy condition, inverted
copied_next	oai22	_076051_ _065134__eco_0	B1	net:_033786_	descriptor load enable
copied_next	oai22	_076051_ _065134__eco_0	B2	new:copied_n	copied flag, inverted
copied_next	oai22	_076051_ _065134__eco_0	Y	new:copied_next	copied flag, next state
header_hold	inv	u_result.header[45]$_DFFE_PP_	A	pin:u_result.header[45]$_DFFE_PP_/D	header load enable low and bit 45 set
header_hold	inv	u_result.header[45]$_DFFE_PP_	Y	new:header_hold_n	header load enable high or bit 45 clear
header_next	oai22	u_result.header[45]$_DFFE_PP_	A1	net:net4829	header load enable, inverted
header_next	oai22	u_result.header[45]$_DFFE_PP_	A2	new:copied_n	copied flag, inverted
header_next	oai22	u_result.header[45]$_DFFE_PP_	B1	new:header_hold_n	header load enable high or bit 45 clear
header_next	oai22	u_result.header[45]$_DFFE_PP_	B2	new:header_hold_n	the same, as the cell has no single B input
header_next	oai22	u_result.header[45]$_DFFE_PP_	Y	new:header_next	header bit 45, next state
-	-	-	u_result.header[45]$_DFFE_PP_/D	new:header_next	header bit 45 takes the new next state
