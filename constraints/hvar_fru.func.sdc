# hvar_fru functional mode

# Core clock
create_clock -name clk -period 853 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan off
# Hold scan_en low, since nothing shifts in functional mode; the shift mode holds it high.
set_case_analysis 0 [get_ports scan_en]

# Output loads
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Ingress, west edge
set ingress_inputs [get_ports {in_valid in_sop in_data* in_key* in_offset* in_length* in_more}]
set_input_delay {*}$core -max 340 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 340 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Egress, east edge
set egress_outputs [get_ports {out_valid out_channel* out_data* out_key* out_offset* out_bytes* out_sop out_eop out_more out_slow out_evasion}]
set_output_delay {*}$core -max 385 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 385 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# Alerts, north edge
set alert_outputs [get_ports {alert_valid alert_data*}]
set_output_delay {*}$core -max 425 $alert_outputs
set_output_delay {*}$core -min 0 $alert_outputs
set_input_delay {*}$core -max 425 [get_ports alert_ready]
set_input_delay {*}$core -min 0 [get_ports alert_ready]

# Core scan chains, south edge
# Time the test ports in this mode too, at 40% of the period outside, so
# that no scan pin is left unconstrained; the scan flops' default arcs stay
# timed under case analysis.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 341 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 341 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

# Ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 2250 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2250 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Ring scan chain, south edge
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[23]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[23]}]

# Asynchronous resets
# Bound each raw reset to one core period from its pin to its synchronizer,
# since it has no clock of its own; its hold check is cut for the same
# reason, and the synchronizer takes the metastability.
set_max_delay 853 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# Bound every path between the two asynchronous clocks to one core period,
# from launch clock pin to capture data pin. Such paths end only on the
# first stage of a request or acknowledge synchronizer, or on held data that
# such a synchronizer qualifies two or more cycles later, so the bound keeps
# the data ahead of its qualifier; hold has no meaning between the clocks.
set_max_delay 853 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
