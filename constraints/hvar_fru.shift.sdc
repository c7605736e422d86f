# hvar_fru scan shift mode

# Shift clocks
# The tester drives both clock ports at 100 MHz, and every chain stays on one clock.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan on
# Hold scan_en high, so that every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Output loads
set_load 10 [all_outputs]

# Scan ports against the clock at its pin
# The tester changes scan_in 1 ns after the edge at the clock pin at the
# earliest and strobes scan_out 4 ns before the next edge, so the scan
# ports count from the pin and not from the mean register arrival.
set core_pin [list -clock clk]
set ring_pin [list -clock ring_clk]

# Core scan chains, south edge
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_pin -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_pin -min 1000 [get_ports $core_scan_inputs]
set_output_delay {*}$core_pin -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_pin -min 0 [get_ports $core_scan_outputs]

# Ring scan chain, south edge
set_input_delay {*}$ring_pin -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$ring_pin -min 1000 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_pin -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$ring_pin -min 0 [get_ports {scan_out[23]}]

# Functional ports against the mean clock arrival
# Give them the tester's budget as well, because the scan flops keep their
# data arcs under case analysis and would otherwise leave these ports
# unconstrained.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_inputs [get_ports {in_valid in_sop in_data* in_key* in_offset* in_length* in_more out_ready alert_ready}]
set core_outputs [get_ports {in_ready out_valid out_channel* out_data* out_key* out_offset* out_bytes* out_sop out_eop out_more out_slow out_evasion alert_valid alert_data*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Asynchronous resets
# Bound each raw reset to one shift period from its pin to its synchronizer,
# since it has no clock of its own; its hold check is cut for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# Bound the functional paths between the two clocks to one shift period and
# cut their hold checks. The scan mux deselects them while shifting, but the
# timer keeps the flops' default data arcs, and the two trees are not
# balanced against each other.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
