# fru_context scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM macros
# Derate the macros by 10% each way, because they come with a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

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
set functional_inputs [get_ports {rst_n lookup_valid lookup_key* lookup_offset* lookup_length* lookup_more result_credit event_valid event_context* event_room* cfg_valid cfg_timeout* cfg_tick_shift* cfg_policy_valid cfg_policy_write cfg_policy_addr* cfg_policy_wdata*}]
set functional_outputs [get_ports {lookup_credit result_valid result_kind* result_context* result_generation result_new result_slow result_policy* result_total_known result_total_length* result_key* result_alert* cfg_policy_done cfg_policy_rdata* stat_lookups stat_allocations stat_timeouts stat_set_full stat_oversize}]
set_input_delay {*}$core -max $outside_max $functional_inputs
set_input_delay {*}$core -min $outside_min $functional_inputs
set_output_delay {*}$core -max $outside_max $functional_outputs
set_output_delay {*}$core -min -$outside_min $functional_outputs
