name,figure,value
zeballos_cwe,bench_factor_latency_cycles,851
zeballos_cwe,bench_full_load_end_ns,165129
zeballos_cwe,bench_full_load_start_ns,75165
zeballos_cwe,bench_idle_end_ns,6408
zeballos_cwe,bench_idle_start_ns,408
zeballos_cwe,bench_lanes,4
zeballos_cwe,bench_pixel_interval_cycles,48
zeballos_cwe,bench_prescan_end_ns,22972
zeballos_cwe,bench_prescan_start_ns,6567
zeballos_cwe,bench_sample_interval_cycles,72
zeballos_cwe,cell_area_um2,2.5283e+06
zeballos_cwe,core_area_um2,6.35739e+06
zeballos_cwe,die_area_um2,6.47309e+06
zeballos_cwe,excepted_endpoints,4825
zeballos_cwe,exceptions,11
zeballos_cwe,hold_slack_ns,0.021527
zeballos_cwe,max_delays_ns,114.7
zeballos_cwe,period_ns,7.35
zeballos_cwe,pixel_lane_cycles,192
zeballos_cwe,power_mw,159.935
zeballos_cwe,setup_slack_ns,-0.597528
zeballos_cwe,synth_cells,97117
zeballos_cwe,timed_endpoints,127361
zeballos_cwe,wire_length_um,1.17043e+07
