run,stage,WNS,TNS,hold,overflow,DRC count,area
placement-01-channels,global placement (legalization failed),-,-,-,-,-,-
placement-02-scan-enable,detailed placement,-,-,-,-,-,-
placement-03-grid,detailed placement,-,-,-,-,-,-
placement-04-trial,detailed placement,-46.1 ps,-3715.5 ps,17.8 ps,4 tracks in 4 gcells,-,7050.6 um2 cells and 15449.3 um2 macros
placement-05-rtl,detailed placement,20.7 ps,0 ps,27.0 ps,34 tracks in 33 gcells,-,7612.0 um2 cells and 15449.3 um2 macros
route-01-clock-tree,clock tree,16.8 ps,0 ps,5.1 ps,-,-,7824.6 um2 cells and 15449.3 um2 macros
route-02-global-route,global route,17.3 ps,0 ps,8.6 ps,27 tracks in 27 gcells over the derated capacity and none over the full,-,7945.1 um2 cells and 15449.3 um2 macros
route-03-memory-abutment,detailed route (final report stopped),-,-,-,-,10 router violations,7945.1 um2 cells and 15449.3 um2 macros
route-04-clock-slew,detailed route on the trial floorplan,32.4 ps,0 ps,6.1 ps,29 tracks in 29 gcells over the derated capacity and none over the full,0 router violations,8010.8 um2 cells and 15449.3 um2 macros
route-05-trial-floorplan,GDS and final DEF on the trial floorplan,32.4 ps,0 ps,6.1 ps,29 tracks in 29 gcells over the derated capacity and none over the full,0 router violations,8010.8 um2 cells and 15449.3 um2 macros
route-06-synthesized-netlist,detailed route on the committed floorplan (final report stopped),20.5 ps at global route,0 ps,7.6 ps at global route,32 tracks in 32 gcells over the derated capacity and none over the full,10 router violations,7928.5 um2 cells and 15449.3 um2 macros at global route
route-06-synthesized-netlist,GDS and final DEF on the trial floorplan,15.9 ps,0 ps,4.6 ps,25 tracks in 25 gcells over the derated capacity and none over the full,0 router violations,7903.0 um2 cells and 15449.3 um2 macros
signoff-01-first-run,GDS and whole sign-off (commit 514e7e4),20.6 ps,0 ps,6.8 ps,40 tracks on 40 gcell edges over the derated capacity and none short,0 router violations,8065.4 um2 cells and 15449.3 um2 macros
signoff-01-frozen-outline,GDS and whole sign-off (commit 96d9199),20.6 ps,0 ps,6.8 ps,40 tracks on 40 gcell edges over the derated capacity and none short,0 router violations,8065.4 um2 cells and 15449.3 um2 macros
signoff-02-clean-checkout,GDS and whole sign-off by make signoff from a clean checkout (commit 06746ae),20.6 ps,0 ps,6.8 ps,40 tracks on 40 gcell edges over the derated capacity and none short,0 router violations,8065.4 um2 cells and 15449.3 um2 macros
signoff-03-final-bench,GDS and whole sign-off by make signoff from a clean checkout (commit b955edc),20.6 ps,0 ps,6.8 ps,40 tracks on 40 gcell edges over the derated capacity and none short,0 router violations,8065.4 um2 cells and 15449.3 um2 macros
eco-01-added-cells,ECO and whole sign-off (frozen logic failed),20.5 ps,0 ps,6.8 ps,over the derated capacity on some gcell edges and none short,0 router violations,8428.4 um2 cells and 15449.3 um2 macros
eco-02-like-cells,ECO and whole sign-off (commit df1f177),17.6 ps,0 ps,7.3 ps,169 tracks on 156 gcell edges over the derated capacity in the last repair round and none short,0 router violations,8510.0 um2 cells and 15449.3 um2 macros
release-1.0,GDS of both databases and whole release sign-off of both by make signoff from a clean checkout (commit 47eb951),17.6 ps (ECO) and 20.6 ps (frozen),0 ps,7.3 ps (ECO) and 6.8 ps (frozen),none short,0 router violations,8510.0 um2 (ECO) and 8065.4 um2 (frozen) cells and 15449.3 um2 macros
release-1.0.1,GDS of both databases without the placement blockage and whole release sign-off of both by make signoff from a clean checkout beside the project (commit f040123),17.6 ps (ECO) and 20.6 ps (frozen),0 ps,7.3 ps (ECO) and 6.8 ps (frozen),none short,0 router violations,8510.0 um2 (ECO) and 8065.4 um2 (frozen) cells and 15449.3 um2 macros
lp-01-threshold-swaps,threshold swaps on the kit-update database and whole sign-off (commit 88b1f42),16.7 ps,0 ps,7.3 ps,no net rerouted,0 router violations,8510.0 um2 cells and 15449.3 um2 macros
release-1.1,GDS of all three databases and whole release sign-off of each by make signoff from a clean checkout beside the project (commit f8ababe),16.7 ps (recovered) and 17.6 ps (ECO) and 20.6 ps (frozen),0 ps,7.3 ps (recovered and ECO) and 6.8 ps (frozen),none short,0 router violations,8510.0 um2 (recovered and ECO) and 8065.4 um2 (frozen) cells and 15449.3 um2 macros
spare-01-clusters,81 spare clusters on the recovered database with ties routed on M2 and M3 and whole sign-off (commit 06b739c),16.7 ps,0 ps,7.3 ps,185 nets routed and M4 to M9 unchanged,0 router violations,8623.4 um2 cells and 15449.3 um2 macros
release-1.2,GDS of all four databases and whole release sign-off of each by make signoff from a clean checkout beside the project (commit 00fd86d),16.7 ps (spare cells and recovered) and 17.6 ps (ECO) and 20.6 ps (frozen),0 ps,7.3 ps (spare cells and recovered and ECO) and 6.8 ps (frozen),none short,0 router violations,8623.4 um2 (spare cells) and 8510.0 um2 (recovered and ECO) and 8065.4 um2 (frozen) cells and 15449.3 um2 macros
metal-01-header-bit,header bit 45 by five spare cells and 16 rerouted nets on M2 to M4 with whole sign-off (commit 3b225f1),16.7 ps,0 ps,7.3 ps,16 nets routed and M5 to M9 unchanged,0 router violations,8623.4 um2 cells and 15449.3 um2 macros
release-1.3,GDS of all five databases and whole release sign-off of each by make signoff from a clean checkout beside the project (commit 3b225f1),16.7 ps (metal change and spare cells and recovered) and 17.6 ps (ECO) and 20.6 ps (frozen),0 ps,7.3 ps (metal change and spare cells and recovered and ECO) and 6.8 ps (frozen),none short,0 router violations,8623.4 um2 (metal change and spare cells) and 8510.0 um2 (recovered and ECO) and 8065.4 um2 (frozen) cells and 15449.3 um2 macros
fast-01-start,stage timing of the metal-change database at 833 ps on the updated extraction (no layout made),-70.2 ps,-99863.6 ps,7.4 ps,-,-,8623.4 um2 cells and 15449.3 um2 macros
fast-02-first-layout,GDS and final DEF off the updated kit (17564 xp33 cells and the kit's layer RC before extraction),11.0 ps,0 ps,-2.8 ps,-,-,7725.6 um2 placed cells and 15449.3 um2 macros
fast-03-grade,ECO round on the route and spare clusters with whole sign-off (commit 12cd058),17.8 ps,0 ps,8.2 ps,39 tracks in 39 gcells over the derated capacity at global route and none over the full,0 router violations,8283.0 um2 cells and 15449.3 um2 macros
release-1.4,GDS of all six databases and whole release sign-off of each by make signoff from a clean checkout beside the project (commit 0e383fb),17.8 ps (grade at 833 ps) and 16.7 ps (metal change and spare cells and recovered) and 17.6 ps (ECO) and 20.6 ps (frozen),0 ps,8.2 ps (grade) and 7.3 ps (metal change and spare cells and recovered and ECO) and 6.8 ps (frozen),none short,0 router violations,8283.0 um2 (grade) and 8623.4 um2 (metal change) cells and 15449.3 um2 macros
compact-01-floorplan,GDS and spare clusters on the first rectangular floorplan (clock pin slew 59.7 ps at SS),24.0 ps,0 ps,7.5 ps,68 tracks over the derated capacity at global route and none short,0 router violations,7713.1 um2 placed cells and 15449.3 um2 macros
compact-02-repeaters,memory clock repeaters and whole sign-off without faults (electrical failed: 2 pins 1% over the slew limit),31.1 ps,0 ps,7.4 ps,73 tracks over the derated capacity at global route and none short,0 router violations,8213.2 um2 cells and 15449.3 um2 macros
compact-03-signed-off,spare clusters and GDS with whole sign-off and --record (commit 3cb0dcd),22.4 ps,0 ps,7.8 ps,73 tracks over the derated capacity at global route and none short,0 router violations,8267.3 um2 cells and 15449.3 um2 macros
release-1.5,GDS of all seven databases and whole release sign-off of each by make signoff from a clean checkout beside the project (commit 5d37f5b),22.4 ps (derivative) and 17.8 ps (grade at 833 ps) and 16.7 ps (metal change and spare cells and recovered) and 17.6 ps (ECO) and 20.6 ps (frozen),0 ps,7.8 ps (derivative) and 8.2 ps (grade) and 7.3 ps (metal change and spare cells and recovered and ECO) and 6.8 ps (frozen),none short,0 router violations,8267.3 um2 (derivative) and 8283.0 um2 (grade) and 8623.4 um2 (metal change) cells and 15449.3 um2 macros
counters-01-congestion,detailed route of the first counters layout stopped (1306 markers at the register pins),-,-,-,-,1306 router violations,-
counters-01-sizing,counters layout with padding routed; new logic sized for ideal wires (placed -1416.8 ps),-1079.6 ps,-80156.6 ps,-,-,0 router violations,-
counters-02-interval,resize stage and anchors; interval compare and clock leaves in five steps (flow timing),5.8 ps,0 ps,7.4 ps,-,0 router violations,-
counters-03-first-signoff,patch with proofs and port buffers; whole sign-off run (clocks failed: port skew 55.5 ps against 45.45 ps),6.2 ps (flow timing),0 ps,7.4 ps (flow timing),-,0 router violations,-
counters-04-early-leaf,overflow clock buffers on the earliest leaf in reach; clocks group only (port skew 51.1 ps against 45.45 ps),6.0 ps (flow timing),0 ps,7.4 ps (flow timing),-,0 router violations,-
error-clear-01-hand-off,metal-only change on the metal-change database (12 spare cells; 32 nets on M2 to M6); whole sign-off PASS,16.7 ps,0 ps,7.3 ps,-,0 router violations,8623.4 um2 cells
error-clear-01-grade,metal-only change on the grade's spare-cell database (12 spare cells; 31 nets); whole sign-off PASS,18.2 ps,0 ps,8.2 ps,-,0 router violations,8283.0 um2 cells
error-clear-01-derivative,metal-only change on the derivative's spare-cell database (16 spare cells; 34 nets); whole sign-off PASS,22.4 ps,0 ps,7.8 ps,-,0 router violations,8267.3 um2 cells
