# Placement report

source flow/load.tcl
set reports $build/reports
set faults {}

# Check that every endpoint is constrained
# An endpoint that only a set_max_delay times, such as the first stage of a
# reset synchronizer, counts as constrained when a path to it is timed.
sta::with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [lrange [split [string trim $listing] "\n"] 1 end] {
  set name [string trim $line]
  if {[string first / $name] >= 0} {
    set endpoint [get_pins $name]
  } else {
    set endpoint [get_ports $name]
  }
  sta::with_output_to_variable path {report_checks -path_delay max -format end -to $endpoint}
  if {[string match "*No paths*" $path] || ![regexp {\d} $path]} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  lappend faults "constraints: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# Check that every cell is on both supplies and the grid is whole
set unsupplied 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
if {$unsupplied > 0} {
  lappend faults "supplies: $unsupplied supply pins of cells are not connected"
}
check_power_grid -net VDD -error_file $reports/3_grid_VDD.rpt
check_power_grid -net VSS -error_file $reports/3_grid_VSS.rpt

# Time at the slow corner on placed wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/3_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/3_hold_paths.txt
report_checks -path_delay max -group_path_count 500 -format end > $reports/3_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_electrical.txt

# Route globally for congestion
global_route -verbose -allow_congestion -congestion_report_file $reports/3_congestion.rpt

# Count the SLVT share of the logic cells
# The specification allows SLVT on at most 28% of the cells; taps are not
# counted.
set slvt_limit 28.0
set cells [llength [get_cells *]]
set taps [llength [get_cells -quiet -filter "ref_name =~ TAPCELL*" *]]
set slvt [llength [get_cells -quiet -filter "ref_name =~ *_SL" *]]
set slvt_share [expr {100.0 * $slvt / ($cells - $taps)}]
if {$slvt_share > $slvt_limit} {
  lappend faults "threshold: SLVT on [format %.1f $slvt_share]% of the cells, over $slvt_limit%"
}

# Sum the cell area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Summarize
set summary [open $reports/3_summary.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "cells $cells"
puts $summary "flops [llength [get_cells -filter "ref_name =~ SDFH*" *]]"
puts $summary "taps $taps"
puts $summary "slvt_cells $slvt ([format %.1f $slvt_share]% of the cells but taps)"
foreach fault $faults {
  puts $summary "fault $fault"
}
close $summary
report_design_area
puts [exec cat $reports/3_summary.txt]

if {[llength $faults] > 0} {
  error [join $faults "\n"]
}
