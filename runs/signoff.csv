name,figure,value
otranto,bench_concurrent_bursts,4
otranto,bench_cycles,1.7471e+06
otranto,bench_reacquire_cycles,520
otranto,bench_sample_rate_ksps,7968.9
otranto,cell_area_um2,2.04767e+06
otranto,core_area_um2,4.18545e+06
otranto,die_area_um2,4.27641e+06
otranto,excepted_endpoints,28858
otranto,exceptions,10
otranto,hold_slack_ns,0.141871
otranto,max_delays_ns,7.843
otranto,period_ns,7.843
otranto,power_mw,80.1103
otranto,setup_slack_ns,0.228752
otranto,synth_cells,122385
otranto,timed_endpoints,87492
otranto,wire_length_um,6.00292e+06
otranto-eco,bench_concurrent_bursts,4
otranto-eco,bench_cycles,1.7471e+06
otranto-eco,bench_reacquire_cycles,520
otranto-eco,bench_sample_rate_ksps,7968.9
otranto-eco,cell_area_um2,1.97589e+06
otranto-eco,core_area_um2,4.18545e+06
otranto-eco,die_area_um2,4.27641e+06
otranto-eco,excepted_endpoints,29060
otranto-eco,exceptions,10
otranto-eco,hold_slack_ns,0.132669
otranto-eco,max_delays_ns,7.843
otranto-eco,period_ns,7.843
otranto-eco,power_mw,79.6533
otranto-eco,setup_slack_ns,0.207368
otranto-eco,synth_cells,118018
otranto-eco,timed_endpoints,85764
otranto-eco,wire_length_um,5.84949e+06
