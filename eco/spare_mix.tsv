# The cells of one spare cluster, from the functions that the control logic uses most (see
# scripts/spare_mix.py and the integration notes' section on spare cells). Every spare input is
# tied to the cluster's own tie cells: the inputs named under "high" to the TIEHI cell's net
# spare_<cluster>_hi, those under "low" to the TIELO cell's net spare_<cluster>_lo. The outputs
# stay unconnected. Cells are named spare_<cluster>_<role>.
# role	master	high	low
oai22_a	OAI22x1_ASAP7_75t_R	A1,A2,B1,B2	-
oai22_b	OAI22x1_ASAP7_75t_R	A1,A2,B1,B2	-
inv_a	INVx1_ASAP7_75t_R	-	A
inv_b	INVx1_ASAP7_75t_R	-	A
aoi22	AOI22x1_ASAP7_75t_R	A1,A2,B1,B2	-
nor2	NOR2x1_ASAP7_75t_R	-	A,B
nand2	NAND2x1_ASAP7_75t_R	A,B	-
xnor2	XNOR2x1_ASAP7_75t_R	-	A,B
buf	BUFx2_ASAP7_75t_R	-	A
sdfh	SDFHx1_ASAP7_75t_R	-	CLK,D,SE,SI
tiehi	TIEHIx1_ASAP7_75t_R	-	-
tielo	TIELOx1_ASAP7_75t_R	-	-
