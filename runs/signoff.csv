name,figure,value
fit_tile,bench_candidates_per_kcycle,420
fit_tile,bench_lanes,3
fit_tile,bench_latency_crowded_cycles,54
fit_tile,bench_latency_cycles,54
fit_tile,bench_latency_later_windows_cycles,54
fit_tile,bench_refit_permille,250
fit_tile,cell_area_um2,563632
fit_tile,core_area_um2,816807
fit_tile,die_area_um2,829747
fit_tile,excepted_endpoints,0
fit_tile,exceptions,4
fit_tile,hold_slack_ns,0.122987
fit_tile,period_ns,7.3
fit_tile,power_mw,18.6702
fit_tile,setup_slack_ns,1.16604
fit_tile,synth_cells,21808
fit_tile,timed_endpoints,32500
fit_tile,wire_length_um,1.61294e+06
rpc_fitter,bench_candidates_per_kcycle,420
rpc_fitter,bench_lanes,3
rpc_fitter,bench_latency_crowded_cycles,54
rpc_fitter,bench_latency_cycles,54
rpc_fitter,bench_latency_later_windows_cycles,54
rpc_fitter,bench_refit_permille,250
rpc_fitter,candidates_per_kcycle_at_six_lanes,840
rpc_fitter,cell_area_um2,1.86034e+06
rpc_fitter,core_area_um2,1.42884e+07
rpc_fitter,die_area_um2,1.46077e+07
rpc_fitter,excepted_endpoints,364
rpc_fitter,exceptions,11
rpc_fitter,hold_slack_ns,0.101407
rpc_fitter,max_delays_ns,7.3
rpc_fitter,period_ns,7.3
rpc_fitter,power_mw,171.521
rpc_fitter,setup_slack_ns,0.300608
rpc_fitter,synth_cells,80012
rpc_fitter,timed_endpoints,68945
rpc_fitter,wire_length_um,9.27707e+06
