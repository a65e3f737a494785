# Setup is repaired on the legalized placement and legalized again, so that the placed
# figures show what the layout reaches. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
