# fru_bank scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM macros
# Derate the macros by 10% each way, because they come with a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Scan on
# Hold scan_en high, so that every scan flop takes its scan input, every
# clock gate is open and every macro is idle.
set_case_analysis 1 [get_ports scan_en]

# Output loads
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Boundary share
# The tester and the top's wiring take 4 ns of the shift period outside, and at least 15 ps.
set outside_max 4000
set outside_min 15

# Scan chains
set_input_delay {*}$core -max $outside_max [get_ports scan_in*]
set_input_delay {*}$core -min $outside_min [get_ports scan_in*]
set_output_delay {*}$core -max $outside_max [get_ports scan_out*]
set_output_delay {*}$core -min -$outside_min [get_ports scan_out*]

# Functional ports
# Give them the same budget, because the scan flops keep their data arcs
# under case analysis and would otherwise leave these ports unconstrained.
set functional_inputs [get_ports {rst_n cmd_valid cmd_kind* cmd_set* cmd_generation cmd_new cmd_slow cmd_policy* cmd_frag_offset* cmd_frag_length* cmd_total_known cmd_total_length* cmd_beat_granule* cmd_first cmd_last cmd_mask* cmd_data* cmd_key* cmd_alert* cmd_more dgram_grant event_credit}]
set functional_outputs [get_ports {cmd_credit dgram_valid dgram_ready dgram_data* dgram_key* dgram_offset* dgram_bytes* dgram_sop dgram_eop dgram_more dgram_slow dgram_evasion verdict_valid verdict_overlap verdict_keep_new verdict_alert_valid verdict_alert_data* event_valid event_set* stat_free_pages* stat_verdict_latency_max* stat_overlap stat_stale stat_completed stat_slow}]
set_input_delay {*}$core -max $outside_max $functional_inputs
set_input_delay {*}$core -min $outside_min $functional_inputs
set_output_delay {*}$core -max $outside_max $functional_outputs
set_output_delay {*}$core -min -$outside_min $functional_outputs
