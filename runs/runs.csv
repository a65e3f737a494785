run,stage,WNS,TNS,hold,overflow,DRC count,area
placement-01-channels,global placement (legalization failed),-,-,-,-,-,-
placement-02-scan-enable,detailed placement,-,-,-,-,-,-
placement-03-grid,detailed placement,-,-,-,-,-,-
placement-04-trial,detailed placement,-46.1 ps,-3715.5 ps,17.8 ps,4 tracks in 4 gcells,-,7050.6 um2 cells and 15449.3 um2 macros
placement-05-rtl,detailed placement,20.7 ps,0 ps,27.0 ps,34 tracks in 33 gcells,-,7612.0 um2 cells and 15449.3 um2 macros
