name,figure,value
gse,bench_cycles,7001
gse,bench_mbist_cycles,2560
gse,bench_sample_px_per_kcycle,1497
gse,bench_slices,6
gse,bench_splat_px_per_kcycle,1287
gse,bench_splat_six_px_per_kcycle,1287
gse,bench_steady_end_ns,5897
gse,bench_steady_start_ns,1655
gse,cell_area_um2,8282.18
gse,core_area_um2,169864
gse,die_area_um2,179256
gse,excepted_endpoints,29124
gse,exceptions,16
gse,hold_slack_ns,0.002085
gse,max_delays_ns,10.8889
gse,period_ns,0.8889
gse,power_mw,638.221
gse,sample_rate_margin,297
gse,setup_slack_ns,0.001391
gse,splat_rate_margin,87
gse,synth_cells,45602
gse,timed_endpoints,77068
gse,wire_length_um,787095
gse_slice,bench_cycles,7001
gse_slice,bench_mbist_cycles,2560
gse_slice,bench_sample_px_per_kcycle,1497
gse_slice,bench_slices,6
gse_slice,bench_splat_px_per_kcycle,1287
gse_slice,bench_splat_six_px_per_kcycle,1287
gse_slice,bench_steady_end_ns,5897
gse_slice,bench_steady_start_ns,1655
gse_slice,cell_area_um2,7625.15
gse_slice,core_area_um2,19677.1
gse_slice,die_area_um2,20966
gse_slice,excepted_endpoints,0
gse_slice,exceptions,8
gse_slice,hold_slack_ns,0.008765
gse_slice,period_ns,0.8889
gse_slice,power_mw,100.328
gse_slice,setup_slack_ns,0.002931
gse_slice,synth_cells,48931
gse_slice,timed_endpoints,54515
gse_slice,wire_length_um,308910
