name,figure,value
fru_bank,bench_egress_beats_per_kcycle,914
fru_bank,bench_ingress_beats_per_kcycle,955
fru_bank,bench_verdict_latency_cycles,2
fru_bank,cell_area_um2,14879.1
fru_bank,core_area_um2,28892.3
fru_bank,die_area_um2,29288.3
fru_bank,excepted_endpoints,0
fru_bank,exceptions,2
fru_bank,hold_slack_ns,0.008972
fru_bank,period_ns,0.853
fru_bank,power_mw,63.0057
fru_bank,setup_slack_ns,0.028893
fru_bank,synth_cells,66780
fru_bank,timed_endpoints,86050
fru_bank,wire_length_um,721588
fru_context,bench_egress_beats_per_kcycle,914
fru_context,bench_ingress_beats_per_kcycle,955
fru_context,bench_verdict_latency_cycles,2
fru_context,cell_area_um2,3218.29
fru_context,core_area_um2,21034.7
fru_context,die_area_um2,21396.7
fru_context,excepted_endpoints,0
fru_context,exceptions,2
fru_context,hold_slack_ns,0.006575
fru_context,period_ns,0.853
fru_context,power_mw,27.8118
fru_context,setup_slack_ns,0.060984
fru_context,synth_cells,16788
fru_context,timed_endpoints,18774
fru_context,wire_length_um,213314
hvar_fru,bench_egress_beats_per_kcycle,914
hvar_fru,bench_ingress_beats_per_kcycle,955
hvar_fru,bench_verdict_latency_cycles,2
hvar_fru,cell_area_um2,11785.8
hvar_fru,core_area_um2,174498
hvar_fru,die_area_um2,176418
hvar_fru,excepted_endpoints,2780
hvar_fru,exceptions,14
hvar_fru,hold_slack_ns,0.009105
hvar_fru,max_delays_ns,10.853
hvar_fru,period_ns,0.853
hvar_fru,power_mw,327.762
hvar_fru,setup_slack_ns,0.048831
hvar_fru,synth_cells,35884
hvar_fru,timed_endpoints,79142
hvar_fru,wire_length_um,1.30136e+06
hvar_fru_eco,bench_egress_beats_per_kcycle,914
hvar_fru_eco,bench_ingress_beats_per_kcycle,955
hvar_fru_eco,bench_verdict_latency_cycles,2
hvar_fru_eco,cell_area_um2,11786.8
hvar_fru_eco,core_area_um2,174498
hvar_fru_eco,die_area_um2,176418
hvar_fru_eco,excepted_endpoints,2780
hvar_fru_eco,exceptions,14
hvar_fru_eco,hold_slack_ns,0.009105
hvar_fru_eco,max_delays_ns,10.853
hvar_fru_eco,period_ns,0.853
hvar_fru_eco,power_mw,327.763
hvar_fru_eco,setup_slack_ns,0.048831
hvar_fru_eco,synth_cells,36023
hvar_fru_eco,timed_endpoints,79142
hvar_fru_eco,wire_length_um,1.30156e+06
