run,stage,WNS,TNS,hold,overflow,DRC count,area
placement-01-channels,global placement (legalization failed),-,-,-,-,-,-
placement-02-scan-enable,detailed placement,-,-,-,-,-,-
placement-03-grid,detailed placement,-,-,-,-,-,-
placement-04-trial,detailed placement,-46.1 ps,-3715.5 ps,17.8 ps,4 tracks in 4 gcells,-,7050.6 um2 cells and 15449.3 um2 macros
placement-05-rtl,detailed placement,-16.9 ps,-70.9 ps,27.3 ps,28 tracks in 28 gcells,-,7593.0 um2 cells and 15449.3 um2 macros
