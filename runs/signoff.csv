name,figure,value
fru_bank,bench_egress_beats_per_kcycle,941
fru_bank,bench_ingress_beats_per_kcycle,984
fru_bank,bench_verdict_latency_cycles,2
fru_bank,cell_area_um2,13646.4
fru_bank,core_area_um2,28892.3
fru_bank,die_area_um2,29288.3
fru_bank,excepted_endpoints,0
fru_bank,exceptions,2
fru_bank,hold_slack_ns,0.007469
fru_bank,period_ns,0.853
fru_bank,power_mw,38.7621
fru_bank,setup_slack_ns,0.0071
fru_bank,synth_cells,62243
fru_bank,timed_endpoints,86616
fru_bank,wire_length_um,739428
fru_context,bench_egress_beats_per_kcycle,941
fru_context,bench_ingress_beats_per_kcycle,984
fru_context,bench_verdict_latency_cycles,2
fru_context,cell_area_um2,3184.59
fru_context,core_area_um2,21034.7
fru_context,die_area_um2,21396.7
fru_context,excepted_endpoints,0
fru_context,exceptions,2
fru_context,hold_slack_ns,0.009083
fru_context,period_ns,0.853
fru_context,power_mw,14.7423
fru_context,setup_slack_ns,0.040526
fru_context,synth_cells,16157
fru_context,timed_endpoints,19502
fru_context,wire_length_um,277591
hvar_fru,bench_egress_beats_per_kcycle,941
hvar_fru,bench_ingress_beats_per_kcycle,984
hvar_fru,bench_verdict_latency_cycles,2
hvar_fru,cell_area_um2,10649.8
hvar_fru,core_area_um2,174498
hvar_fru,die_area_um2,176418
hvar_fru,excepted_endpoints,2780
hvar_fru,exceptions,14
hvar_fru,hold_slack_ns,0.0052
hvar_fru,max_delays_ns,10.853
hvar_fru,period_ns,0.853
hvar_fru,power_mw,214.351
hvar_fru,setup_slack_ns,0.002058
hvar_fru,synth_cells,35873
hvar_fru,timed_endpoints,79182
hvar_fru,wire_length_um,1.27467e+06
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
