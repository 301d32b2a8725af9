name,figure,value
gse_slice,bench_cycles,6967
gse_slice,bench_mbist_cycles,2560
gse_slice,bench_sample_px_per_kcycle,1497
gse_slice,bench_slices,6
gse_slice,bench_splat_px_per_kcycle,1286
gse_slice,bench_splat_six_px_per_kcycle,1286
gse_slice,bench_steady_end_ns,5859
gse_slice,bench_steady_start_ns,1615
gse_slice,cell_area_um2,7493.3
gse_slice,core_area_um2,19677.1
gse_slice,die_area_um2,20966
gse_slice,excepted_endpoints,0
gse_slice,exceptions,9
gse_slice,hold_slack_ns,0.001382
gse_slice,period_ns,0.8889
gse_slice,power_mw,99.9647
gse_slice,setup_slack_ns,-0.021747
gse_slice,synth_cells,48845
gse_slice,timed_endpoints,47241
gse_slice,wire_length_um,297547
