name,figure,value
lufira_hmr,bench_cpld_rate_pct,100
lufira_hmr,bench_read_latency_cycles,10
lufira_hmr,bench_segment_step_cycles,2
lufira_hmr,cell_area_um2,8760.31
lufira_hmr,core_area_um2,52037.8
lufira_hmr,die_area_um2,54082.1
lufira_hmr,excepted_endpoints,0
lufira_hmr,exceptions,2
lufira_hmr,hold_slack_ns,0.009871
lufira_hmr,period_ns,1
lufira_hmr,power_mw,167.437
lufira_hmr,setup_slack_ns,0.040913
lufira_hmr,synth_cells,45413
lufira_hmr,timed_endpoints,52014
lufira_hmr,wire_length_um,923707
lufira_hmr_11,bench_cpld_rate_pct,100
lufira_hmr_11,bench_crossing_step_cycles,2
lufira_hmr_11,bench_read_latency_cycles,10
lufira_hmr_11,bench_segment_step_cycles,2
lufira_hmr_11,cell_area_um2,9395.99
lufira_hmr_11,core_area_um2,52037.8
lufira_hmr_11,die_area_um2,54082.1
lufira_hmr_11,excepted_endpoints,0
lufira_hmr_11,exceptions,2
lufira_hmr_11,hold_slack_ns,0.011639
lufira_hmr_11,period_ns,1
lufira_hmr_11,power_mw,168.43
lufira_hmr_11,setup_slack_ns,0.017105
lufira_hmr_11,synth_cells,47725
lufira_hmr_11,timed_endpoints,52678
lufira_hmr_11,wire_length_um,1.0012e+06
lufira_hmr_11_b,bench_cpld_rate_pct,100
lufira_hmr_11_b,bench_crossing_step_cycles,2
lufira_hmr_11_b,bench_read_latency_cycles,10
lufira_hmr_11_b,bench_segment_step_cycles,2
lufira_hmr_11_b,cell_area_um2,9396.31
lufira_hmr_11_b,core_area_um2,52037.8
lufira_hmr_11_b,die_area_um2,54082.1
lufira_hmr_11_b,eco_touched_pct,0.576382
lufira_hmr_11_b,excepted_endpoints,0
lufira_hmr_11_b,exceptions,2
lufira_hmr_11_b,hold_slack_ns,0.01162
lufira_hmr_11_b,period_ns,0.962
lufira_hmr_11_b,power_mw,171.916
lufira_hmr_11_b,setup_slack_ns,0.020951
lufira_hmr_11_b,synth_cells,47725
lufira_hmr_11_b,timed_endpoints,52678
lufira_hmr_11_b,wire_length_um,1.00127e+06
lufira_hmr_11_c,bench_cpld_rate_pct,100
lufira_hmr_11_c,bench_crossing_step_cycles,2
lufira_hmr_11_c,bench_read_latency_cycles,10
lufira_hmr_11_c,bench_segment_step_cycles,2
lufira_hmr_11_c,cell_area_um2,9396.49
lufira_hmr_11_c,core_area_um2,52037.8
lufira_hmr_11_c,die_area_um2,54082.1
lufira_hmr_11_c,eco_touched_pct,1.79559
lufira_hmr_11_c,excepted_endpoints,0
lufira_hmr_11_c,exceptions,2
lufira_hmr_11_c,hold_slack_ns,0.011599
lufira_hmr_11_c,period_ns,0.926
lufira_hmr_11_c,power_mw,175.494
lufira_hmr_11_c,setup_slack_ns,0.019406
lufira_hmr_11_c,synth_cells,47725
lufira_hmr_11_c,timed_endpoints,52678
lufira_hmr_11_c,wire_length_um,1.00143e+06
lufira_hmr_2,bench_cpld_rate_pct,100
lufira_hmr_2,bench_crossing_step_cycles,2
lufira_hmr_2,bench_inorder_rate_pct,100
lufira_hmr_2,bench_read_latency_cycles,10
lufira_hmr_2,bench_segment_step_cycles,2
lufira_hmr_2,cell_area_um2,9765.7
lufira_hmr_2,core_area_um2,53627.4
lufira_hmr_2,die_area_um2,55702.5
lufira_hmr_2,excepted_endpoints,0
lufira_hmr_2,exceptions,2
lufira_hmr_2,hold_slack_ns,0.012399
lufira_hmr_2,period_ns,1
lufira_hmr_2,power_mw,169.028
lufira_hmr_2,setup_slack_ns,0.034907
lufira_hmr_2,synth_cells,50427
lufira_hmr_2,timed_endpoints,56070
lufira_hmr_2,wire_length_um,974904
lufira_hmr_22,bench_cpld_rate_pct,100
lufira_hmr_22,bench_crossing_step_cycles,2
lufira_hmr_22,bench_inorder_rate_pct,100
lufira_hmr_22,bench_read_latency_cycles,10
lufira_hmr_22,bench_segment_step_cycles,2
lufira_hmr_22,cell_area_um2,9706.15
lufira_hmr_22,core_area_um2,53627.4
lufira_hmr_22,die_area_um2,55702.5
lufira_hmr_22,excepted_endpoints,0
lufira_hmr_22,exceptions,2
lufira_hmr_22,hold_slack_ns,0.012008
lufira_hmr_22,period_ns,1
lufira_hmr_22,power_mw,169.222
lufira_hmr_22,setup_slack_ns,-0.182339
lufira_hmr_22,synth_cells,50351
lufira_hmr_22,timed_endpoints,56054
lufira_hmr_22,wire_length_um,994955
lufira_hmr_22_b,bench_cpld_rate_pct,100
lufira_hmr_22_b,bench_crossing_step_cycles,2
lufira_hmr_22_b,bench_inorder_rate_pct,100
lufira_hmr_22_b,bench_read_latency_cycles,10
lufira_hmr_22_b,bench_segment_step_cycles,2
lufira_hmr_22_b,cell_area_um2,9705.96
lufira_hmr_22_b,core_area_um2,53627.4
lufira_hmr_22_b,die_area_um2,55702.5
lufira_hmr_22_b,excepted_endpoints,0
lufira_hmr_22_b,exceptions,2
lufira_hmr_22_b,hold_slack_ns,0.012007
lufira_hmr_22_b,period_ns,0.962
lufira_hmr_22_b,power_mw,172.733
lufira_hmr_22_b,setup_slack_ns,-0.203928
lufira_hmr_22_b,synth_cells,50351
lufira_hmr_22_b,timed_endpoints,56054
lufira_hmr_22_b,wire_length_um,994943
lufira_hmr_22_c,bench_cpld_rate_pct,100
lufira_hmr_22_c,bench_crossing_step_cycles,2
lufira_hmr_22_c,bench_inorder_rate_pct,100
lufira_hmr_22_c,bench_read_latency_cycles,10
lufira_hmr_22_c,bench_segment_step_cycles,2
lufira_hmr_22_c,cell_area_um2,9705.18
lufira_hmr_22_c,core_area_um2,53627.4
lufira_hmr_22_c,die_area_um2,55702.5
lufira_hmr_22_c,excepted_endpoints,0
lufira_hmr_22_c,exceptions,2
lufira_hmr_22_c,hold_slack_ns,0.012051
lufira_hmr_22_c,period_ns,0.926
lufira_hmr_22_c,power_mw,176.334
lufira_hmr_22_c,setup_slack_ns,-0.224785
lufira_hmr_22_c,synth_cells,50351
lufira_hmr_22_c,timed_endpoints,56054
lufira_hmr_22_c,wire_length_um,995002
lufira_hmr_2_b,bench_cpld_rate_pct,100
lufira_hmr_2_b,bench_crossing_step_cycles,2
lufira_hmr_2_b,bench_inorder_rate_pct,100
lufira_hmr_2_b,bench_read_latency_cycles,10
lufira_hmr_2_b,bench_segment_step_cycles,2
lufira_hmr_2_b,cell_area_um2,9765.89
lufira_hmr_2_b,core_area_um2,53627.4
lufira_hmr_2_b,die_area_um2,55702.5
lufira_hmr_2_b,eco_touched_pct,0.0578475
lufira_hmr_2_b,excepted_endpoints,0
lufira_hmr_2_b,exceptions,2
lufira_hmr_2_b,hold_slack_ns,0.012399
lufira_hmr_2_b,period_ns,0.962
lufira_hmr_2_b,power_mw,172.532
lufira_hmr_2_b,setup_slack_ns,0.013375
lufira_hmr_2_b,synth_cells,50427
lufira_hmr_2_b,timed_endpoints,56070
lufira_hmr_2_b,wire_length_um,974912
lufira_hmr_2_c,bench_cpld_rate_pct,100
lufira_hmr_2_c,bench_crossing_step_cycles,2
lufira_hmr_2_c,bench_inorder_rate_pct,100
lufira_hmr_2_c,bench_read_latency_cycles,10
lufira_hmr_2_c,bench_segment_step_cycles,2
lufira_hmr_2_c,cell_area_um2,9765.28
lufira_hmr_2_c,core_area_um2,53627.4
lufira_hmr_2_c,die_area_um2,55702.5
lufira_hmr_2_c,eco_touched_pct,0.566296
lufira_hmr_2_c,excepted_endpoints,0
lufira_hmr_2_c,exceptions,2
lufira_hmr_2_c,hold_slack_ns,0.012405
lufira_hmr_2_c,period_ns,0.926
lufira_hmr_2_c,power_mw,176.123
lufira_hmr_2_c,setup_slack_ns,0.012341
lufira_hmr_2_c,synth_cells,50427
lufira_hmr_2_c,timed_endpoints,56070
lufira_hmr_2_c,wire_length_um,975035
lufira_hmr_b,bench_cpld_rate_pct,100
lufira_hmr_b,bench_read_latency_cycles,10
lufira_hmr_b,bench_segment_step_cycles,2
lufira_hmr_b,cell_area_um2,8760.52
lufira_hmr_b,core_area_um2,52037.8
lufira_hmr_b,die_area_um2,54082.1
lufira_hmr_b,eco_touched_pct,0.103561
lufira_hmr_b,excepted_endpoints,0
lufira_hmr_b,exceptions,2
lufira_hmr_b,hold_slack_ns,0.009871
lufira_hmr_b,period_ns,0.962
lufira_hmr_b,power_mw,170.879
lufira_hmr_b,setup_slack_ns,0.021913
lufira_hmr_b,synth_cells,45413
lufira_hmr_b,timed_endpoints,52014
lufira_hmr_b,wire_length_um,923708
