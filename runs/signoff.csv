name,figure,value
amr,bench_first_sample_cycles,10
amr,bench_readout_rate_permille,1000
amr,bench_single_bank_rate_permille,875
amr,cell_area_um2,683504
amr,core_area_um2,3.35812e+06
amr,die_area_um2,3.42525e+06
amr,excepted_endpoints,0
amr,exceptions,6
amr,hold_slack_ns,0.053482
amr,period_ns,8.5106
amr,power_mw,58.4783
amr,setup_slack_ns,0.622173
amr,synth_cells,16610
amr,timed_endpoints,27401
amr,wire_length_um,3.30003e+06
amr_eco,bench_first_sample_cycles,10
amr_eco,bench_readout_rate_permille,1000
amr_eco,bench_single_bank_rate_permille,875
amr_eco,cell_area_um2,686358
amr_eco,changed_instances_pct,3.22486
amr_eco,core_area_um2,3.35812e+06
amr_eco,die_area_um2,3.42525e+06
amr_eco,excepted_endpoints,0
amr_eco,exceptions,6
amr_eco,hold_slack_ns,0.06407
amr_eco,period_ns,8.5106
amr_eco,power_mw,59.6208
amr_eco,setup_slack_ns,0.284672
amr_eco,synth_cells,16610
amr_eco,timed_endpoints,27401
amr_eco,wire_length_um,3.30773e+06
