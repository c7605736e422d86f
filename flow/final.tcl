# Final database, checks and timing

source flow/load_corners.tcl
source flow/summary.tcl
set reports $build/reports

# Save the database, its DEF and netlist ahead of extraction
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $build/6_final.v

# Check the wiring, the rules and the antennas
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/6_drc.rpt
set report [open $reports/6_drc.rpt]
set drc [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/6_antenna.rpt]
check_placement

# Extract and time both corners
# The kit has one set of extraction rules, which serves both corners.
source flow/routed_rc.tcl
extract_routed
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/6_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/6_hold_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end > $reports/6_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
source flow/clock_report.tcl
clock_report $reports/6_clock_tree.txt
set report [open $reports/6_electrical.txt]
set electrical [regexp -all -line {\(VIOLATED\)} [read $report]]
close $report
stage_summary $reports/6_summary.txt [list drc $drc wiring_faults $wiring_faults antenna_violations $antennas electrical_violations $electrical]
