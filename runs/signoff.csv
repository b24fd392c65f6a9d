name,figure,value
amr,bench_first_sample_cycles,10
amr,bench_readout_rate_permille,1000
amr,bench_single_bank_rate_permille,875
amr,cell_area_um2,686246
amr,core_area_um2,3.35154e+06
amr,die_area_um2,3.41857e+06
amr,excepted_endpoints,0
amr,exceptions,6
amr,hold_slack_ns,0.016609
amr,period_ns,8.5106
amr,power_mw,50.4433
amr,setup_slack_ns,0.420902
amr,synth_cells,15471
amr,timed_endpoints,25140
amr,wire_length_um,2.71335e+06
