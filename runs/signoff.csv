name,figure,value
fru_bank,bench_egress_beats_per_kcycle,914
fru_bank,bench_ingress_beats_per_kcycle,955
fru_bank,bench_verdict_latency_cycles,2
fru_bank,cell_area_um2,13511.3
fru_bank,core_area_um2,28892.3
fru_bank,die_area_um2,29288.3
fru_bank,excepted_endpoints,0
fru_bank,exceptions,2
fru_bank,hold_slack_ns,0.009209
fru_bank,period_ns,0.853
fru_bank,power_mw,38.4772
fru_bank,setup_slack_ns,0.021579
fru_bank,synth_cells,61416
fru_bank,timed_endpoints,86172
fru_bank,wire_length_um,730127
fru_context,bench_egress_beats_per_kcycle,914
fru_context,bench_ingress_beats_per_kcycle,955
fru_context,bench_verdict_latency_cycles,2
fru_context,cell_area_um2,3120.29
fru_context,core_area_um2,21034.7
fru_context,die_area_um2,21396.7
fru_context,excepted_endpoints,0
fru_context,exceptions,2
fru_context,hold_slack_ns,0.009577
fru_context,period_ns,0.853
fru_context,power_mw,14.5655
fru_context,setup_slack_ns,0.036512
fru_context,synth_cells,16062
fru_context,timed_endpoints,19438
fru_context,wire_length_um,276686
hvar_fru,bench_egress_beats_per_kcycle,914
hvar_fru,bench_ingress_beats_per_kcycle,955
hvar_fru,bench_verdict_latency_cycles,2
hvar_fru,cell_area_um2,11742.9
hvar_fru,core_area_um2,174498
hvar_fru,die_area_um2,176418
hvar_fru,excepted_endpoints,2780
hvar_fru,exceptions,14
hvar_fru,hold_slack_ns,0.008075
hvar_fru,max_delays_ns,10.853
hvar_fru,period_ns,0.853
hvar_fru,power_mw,215.783
hvar_fru,setup_slack_ns,0.005087
hvar_fru,synth_cells,35588
hvar_fru,timed_endpoints,79146
hvar_fru,wire_length_um,1.29829e+06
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
