name,figure,value
rtx_partition,bench_bypass_bytes_per_kcycle,4000
rtx_partition,bench_bytes_per_kcycle,3578
rtx_partition,bench_mixed_bytes_per_kcycle,3795
rtx_partition,bench_staggered_bytes_per_kcycle,3445
rtx_partition,cell_area_um2,541112
rtx_partition,core_area_um2,2.94159e+06
rtx_partition,die_area_um2,2.99412e+06
rtx_partition,excepted_endpoints,8
rtx_partition,exceptions,6
rtx_partition,hold_slack_ns,0.037654
rtx_partition,max_delays_ns,8.69
rtx_partition,period_ns,17.39
rtx_partition,power_mw,14.8187
rtx_partition,setup_slack_ns,3.89814
rtx_partition,synth_cells,22228
rtx_partition,timed_endpoints,21797
rtx_partition,wire_length_um,1.60895e+06
rtx_top,bench_bypass_bytes_per_kcycle,4000
rtx_top,bench_bytes_per_kcycle,3578
rtx_top,bench_mixed_bytes_per_kcycle,3795
rtx_top,bench_staggered_bytes_per_kcycle,3445
rtx_top,cell_area_um2,1.13231e+06
rtx_top,core_area_um2,2.89742e+07
rtx_top,die_area_um2,2.9148e+07
rtx_top,excepted_endpoints,318
rtx_top,exceptions,17
rtx_top,hold_slack_ns,0.027372
rtx_top,max_delays_ns,58.695
rtx_top,period_ns,8.695
rtx_top,power_mw,181.502
rtx_top,setup_slack_ns,0.047958
rtx_top,synth_cells,37731
rtx_top,timed_endpoints,46413
rtx_top,wire_length_um,6.63732e+06
