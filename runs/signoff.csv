name,figure,value
otranto,bench_concurrent_bursts,4
otranto,bench_cycles,1.7471e+06
otranto,bench_reacquire_cycles,520
otranto,bench_sample_rate_ksps,7968.9
otranto,cell_area_um2,2.11695e+06
otranto,core_area_um2,4.37774e+06
otranto,die_area_um2,4.47075e+06
otranto,excepted_endpoints,29932
otranto,exceptions,10
otranto,hold_slack_ns,0.143074
otranto,max_delays_ns,7.843
otranto,period_ns,7.843
otranto,power_mw,83.9271
otranto,setup_slack_ns,0.214754
otranto,synth_cells,127791
otranto,timed_endpoints,88380
otranto,wire_length_um,6.27328e+06
