# Global route

source flow/load_corners.tcl
source flow/summary.tcl
set reports $build/reports

# Drop the congestion markers and report of earlier routes
# A route without congestion writes no report, or one with the markers
# that it finds in the database.
proc clear_congestion {} {
  global reports
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete -force $reports/5_1_congestion.rpt
}

# Count the gcell edges over capacity in the last route's report
proc congested_edges {} {
  global reports
  if {![file exists $reports/5_1_congestion.rpt]} {
    return 0
  }
  set report [open $reports/5_1_congestion.rpt]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# Route on the gcell grid
# Each layer keeps a reserve of tracks for the detailed router, which it
# needs most on the layers that reach the cell pins.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
clear_congestion
global_route -verbose -allow_congestion -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
stage_summary $reports/5_1_before.txt
global_route -start_incremental
repair_slews route
repair_timing -setup -skip_vt_swap
set cells_before [llength [[ord::get_db_block] getInsts]]
set area_before [cell_area]
unset_dont_use $delay_cells
if {[info exists route_hold_margin]} {
  repair_timing -hold -hold_margin $route_hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
set_dont_use $delay_cells
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
set hold_area [expr {[cell_area] - $area_before}]

# Give the hold cells' long wires a driver
# A delay cell drives little, and one that hold repair puts at the start of a
# long net, such as an SRAM input, breaks the slew limit.
repair_slews route_hold
detailed_placement
clear_congestion
global_route -end_incremental
global_connect

# Repair antennas where the technology has rules
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr rules
  }
}
if {$rules > 0} {
  repair_antennas $antenna_diode
} else {
  puts "Antennas: the technology LEF has no antenna rules, so nothing is repaired"
}

# Add the hold cells of both repairs
# The specification's limit on hold buffers counts every cell that a hold
# repair added, behind the tree and here, against the cell area of this
# stage.
set tree_summary [open $reports/4_2_summary.txt]
if {![regexp -line {^hold_area_um2 ([0-9.]+)$} [read $tree_summary] -> tree_hold_area]} {
  error "$reports/4_2_summary.txt gives no hold area"
}
close $tree_summary
set hold_share [expr {100.0 * ($tree_hold_area + $hold_area) / [cell_area]}]

# Report and save
estimate_parasitics -global_routing
set reserve_edges [congested_edges]
if {$reserve_edges > 0} {
  file rename -force $reports/5_1_congestion.rpt $reports/5_1_reserve.rpt
}
stage_summary $reports/5_1_summary.txt [list reserve_edges $reserve_edges antenna_rule_layers $rules \
  hold_cells $hold_cells hold_area_um2 [format %.1f $hold_area] hold_area_total_um2 [format %.1f [expr {$tree_hold_area + $hold_area}]] \
  hold_area_pct [format %.2f $hold_share]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_1_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/5_1_hold_paths.txt
write_db $build/5_1_global_route.odb

# Judge the overflow against the whole tracks
# The reserve above may be taken in a few places. Routed again without it,
# as in the placement report against which the floorplans and the strip
# were sized, every gcell edge must hold its wires. The saved database
# keeps the routes with the reserve.
set_global_routing_layer_adjustment M2-$top_layer 0
clear_congestion
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt
set overflow [congested_edges]
set summary [open $reports/5_1_summary.txt a]
puts $summary "overflow_edges $overflow"
close $summary

if {$overflow > 0} {
  error "global route leaves $overflow gcell edges over capacity; see $reports/5_1_congestion.rpt"
}

if {$hold_share >= 10.0} {
  error "hold repair added [format %.1f $hold_share]% of the cell area over both repairs, against a limit of 10%"
}
