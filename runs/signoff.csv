name,figure,value
lesath_sync,bench_cells_per_kcycle,200
lesath_sync,bench_check_node_units,5
lesath_sync,bench_ddc_to_fft_latency_cycles,24
lesath_sync,bench_ncp_decode_cycles,73
lesath_sync,cell_area_um2,17538.3
lesath_sync,core_area_um2,38220.6
lesath_sync,die_area_um2,39121.1
lesath_sync,excepted_endpoints,690
lesath_sync,exceptions,13
lesath_sync,hold_slack_ns,0.005003
lesath_sync,max_delays_ns,19.6019
lesath_sync,ncp_decode_cycle_units,365
lesath_sync,period_ns,0.976562
lesath_sync,power_mw,41.1081
lesath_sync,setup_slack_ns,0.007132
lesath_sync,synth_cells,126325
lesath_sync,timed_endpoints,65687
lesath_sync,wire_length_um,601567
