name,figure,value
cdef_search,bench_sb_cycles,11310
cdef_search,cell_area_um2,8065.39
cdef_search,core_area_um2,51735.3
cdef_search,die_area_um2,53775.8
cdef_search,excepted_endpoints,0
cdef_search,exceptions,2
cdef_search,hold_slack_ns,0.006795
cdef_search,period_ns,0.909
cdef_search,power_mw,97.243
cdef_search,setup_slack_ns,0.020613
cdef_search,synth_cells,50667
cdef_search,timed_endpoints,43660
cdef_search,wire_length_um,473732
