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
cdef_search_compact,bench_sb_cycles,11310
cdef_search_compact,cell_area_um2,8267.3
cdef_search_compact,core_area_um2,36770.8
cdef_search_compact,die_area_um2,38453.5
cdef_search_compact,excepted_endpoints,0
cdef_search_compact,exceptions,2
cdef_search_compact,hold_slack_ns,0.007823
cdef_search_compact,period_ns,0.909
cdef_search_compact,power_mw,98.8278
cdef_search_compact,setup_slack_ns,0.022363
cdef_search_compact,synth_cells,51544
cdef_search_compact,timed_endpoints,43664
cdef_search_compact,wire_length_um,466387
cdef_search_compact_error_clear,bench_sb_cycles,11310
cdef_search_compact_error_clear,cell_area_um2,8267.3
cdef_search_compact_error_clear,cells_start_changed,0
cdef_search_compact_error_clear,core_area_um2,36770.8
cdef_search_compact_error_clear,die_area_um2,38453.5
cdef_search_compact_error_clear,excepted_endpoints,0
cdef_search_compact_error_clear,exceptions,1
cdef_search_compact_error_clear,hold_slack_ns,0.007823
cdef_search_compact_error_clear,period_ns,0.909
cdef_search_compact_error_clear,power_mw,98.8348
cdef_search_compact_error_clear,setup_slack_ns,0.022363
cdef_search_compact_error_clear,synth_cells,50958
cdef_search_compact_error_clear,timed_endpoints,53826
cdef_search_compact_error_clear,wire_length_um,466522
cdef_search_eco,bench_sb_cycles,11310
cdef_search_eco,cell_area_um2,8510.01
cdef_search_eco,cell_changes,33705
cdef_search_eco,cell_changes_pct,55.7144
cdef_search_eco,core_area_um2,51735.3
cdef_search_eco,die_area_um2,53775.8
cdef_search_eco,excepted_endpoints,0
cdef_search_eco,exceptions,2
cdef_search_eco,hold_slack_ns,0.007261
cdef_search_eco,period_ns,0.909
cdef_search_eco,power_mw,98.8904
cdef_search_eco,setup_slack_ns,0.017645
cdef_search_eco,synth_cells,50667
cdef_search_eco,timed_endpoints,43660
cdef_search_eco,wire_length_um,480590
cdef_search_error_clear,bench_sb_cycles,11310
cdef_search_error_clear,cell_area_um2,8623.38
cdef_search_error_clear,cells_start_changed,0
cdef_search_error_clear,core_area_um2,51735.3
cdef_search_error_clear,die_area_um2,53775.8
cdef_search_error_clear,excepted_endpoints,0
cdef_search_error_clear,exceptions,1
cdef_search_error_clear,hold_slack_ns,0.007263
cdef_search_error_clear,period_ns,0.909
cdef_search_error_clear,power_mw,98.6884
cdef_search_error_clear,setup_slack_ns,0.016725
cdef_search_error_clear,synth_cells,50184
cdef_search_error_clear,timed_endpoints,53826
cdef_search_error_clear,wire_length_um,481677
cdef_search_fast,bench_sb_cycles,11310
cdef_search_fast,cell_area_um2,8283.03
cdef_search_fast,core_area_um2,51735.3
cdef_search_fast,die_area_um2,53775.8
cdef_search_fast,excepted_endpoints,0
cdef_search_fast,exceptions,2
cdef_search_fast,hold_slack_ns,0.008223
cdef_search_fast,period_ns,0.833
cdef_search_fast,power_mw,108.015
cdef_search_fast,setup_slack_ns,0.017793
cdef_search_fast,synth_cells,52641
cdef_search_fast,timed_endpoints,43664
cdef_search_fast,wire_length_um,474400
cdef_search_fast_error_clear,bench_sb_cycles,11310
cdef_search_fast_error_clear,cell_area_um2,8283.03
cdef_search_fast_error_clear,cells_start_changed,0
cdef_search_fast_error_clear,core_area_um2,51735.3
cdef_search_fast_error_clear,die_area_um2,53775.8
cdef_search_fast_error_clear,excepted_endpoints,0
cdef_search_fast_error_clear,exceptions,1
cdef_search_fast_error_clear,hold_slack_ns,0.008223
cdef_search_fast_error_clear,period_ns,0.833
cdef_search_fast_error_clear,power_mw,108.023
cdef_search_fast_error_clear,setup_slack_ns,0.018168
cdef_search_fast_error_clear,synth_cells,52117
cdef_search_fast_error_clear,timed_endpoints,53826
cdef_search_fast_error_clear,wire_length_um,474614
cdef_search_lp,bench_sb_cycles,11310
cdef_search_lp,cell_area_um2,8510.01
cdef_search_lp,cells_placed_changed,0
cdef_search_lp,core_area_um2,51735.3
cdef_search_lp,die_area_um2,53775.8
cdef_search_lp,excepted_endpoints,0
cdef_search_lp,exceptions,2
cdef_search_lp,hold_slack_ns,0.007263
cdef_search_lp,period_ns,0.909
cdef_search_lp,power_mw,98.6769
cdef_search_lp,setup_slack_ns,0.016725
cdef_search_lp,synth_cells,50667
cdef_search_lp,timed_endpoints,43660
cdef_search_lp,wire_length_um,480590
cdef_search_metal,bench_sb_cycles,11310
cdef_search_metal,cell_area_um2,8623.38
cdef_search_metal,cells_start_changed,0
cdef_search_metal,core_area_um2,51735.3
cdef_search_metal,die_area_um2,53775.8
cdef_search_metal,excepted_endpoints,0
cdef_search_metal,exceptions,2
cdef_search_metal,hold_slack_ns,0.007263
cdef_search_metal,period_ns,0.909
cdef_search_metal,power_mw,98.6814
cdef_search_metal,setup_slack_ns,0.016725
cdef_search_metal,synth_cells,50493
cdef_search_metal,timed_endpoints,43664
cdef_search_metal,wire_length_um,481488
cdef_search_spare,bench_sb_cycles,11310
cdef_search_spare,cell_area_um2,8623.38
cdef_search_spare,cells_start_changed,0
cdef_search_spare,core_area_um2,51735.3
cdef_search_spare,die_area_um2,53775.8
cdef_search_spare,excepted_endpoints,0
cdef_search_spare,exceptions,2
cdef_search_spare,hold_slack_ns,0.007263
cdef_search_spare,period_ns,0.909
cdef_search_spare,power_mw,98.6788
cdef_search_spare,setup_slack_ns,0.016725
cdef_search_spare,synth_cells,50667
cdef_search_spare,timed_endpoints,43660
cdef_search_spare,wire_length_um,481335
