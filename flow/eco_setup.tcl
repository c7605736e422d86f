# Setup and hold repair on the routed layout

source flow/load_corners.tcl
source flow/summary.tcl
source flow/route_repair.tcl
set reports $build/reports
set block [ord::get_db_block]

# Time the routed wires
source flow/routed_rc.tcl
extract_routed
stage_summary $reports/5_4_before.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $reports/5_4_before_ends.txt

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set area_before [cell_area]

# Take the fill out and open the routes
remove_fillers
global_route -start_incremental

# Repair setup, then pad the ends that the routed wires left short of hold
# Sizing may change a cell's threshold voltage here, since a swap keeps its
# footprint and so its place and most of its wires.
# A level that repairs no slews on its global routes repairs them here
# first, so that setup and hold are repaired on the buffers it adds.
set_opt_config -keep_sizing_vt 0
if {[info exists routed_slews_first] && $routed_slews_first} {
  repair_slews eco_hold
}
repair_timing -setup -setup_margin $eco_setup_margin
set area_setup [cell_area]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $delay_cells
set eco_hold_area [expr {[cell_area] - $area_setup}]
if {!([info exists routed_slews_first] && $routed_slews_first)} {
  repair_slews eco_hold
}

# Buffer a partition's output that still breaks its slew limit at the pin
# The partition's view gives the pin its own output transition, 261 ps at
# the least load for one pin of the context partition, so the repair above
# buffers the net further on and leaves the pin over the limit. A small
# buffer at the pin leaves the pin only its input and a short wire.
if {![info exists eco_pin_buffer]} {
  set eco_pin_buffer BUFx2_ASAP7_75t_L
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
sta::with_output_to_variable violators {report_check_types -max_slew -violators}
set pin_buffers 0
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set term [$inst findITerm [lindex [split $name /] end]]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    error "$name has no place on the layout"
  }
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $eco_pin_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_pin_buffer
  incr pin_buffers
}
puts "Routed repair: $pin_buffers partition outputs buffered at the pin"

# Place the new and resized cells, leaving the others where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find the cells that are new, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend touched $inst
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "Routed ECO: [llength $touched] cells new, resized or moved, $removed removed"

# Drop the wires of their nets and route again
# Besides the nets of the changed cells, a net that gained or lost a pin
# (where a buffer was taken out) has wires that no longer fit it.
set opened 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr opened
  }
}
foreach inst $touched {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
}
puts "Routed ECO: $opened nets opened"
global_route -end_incremental
detailed_route -output_drc $reports/5_4_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [repair_route $reports/5_4_route_drc.rpt $route_repair_rounds $route_repair_margin $route_time_limit]

# Fill again and time the result
filler_placement $filler_cells
check_placement
global_connect
extract_parasitics -for_timing
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_4_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/5_4_hold_paths.txt

# Add the hold cells of every repair
set route_summary [open $reports/5_1_summary.txt]
if {![regexp -line {^hold_area_total_um2 ([0-9.]+)$} [read $route_summary] -> earlier_hold_area]} {
  error "$reports/5_1_summary.txt gives no hold area"
}
close $route_summary
set hold_total [expr {$earlier_hold_area + $eco_hold_area}]
set hold_share [expr {100.0 * $hold_total / [cell_area]}]
stage_summary $reports/5_4_summary.txt [list eco_cells [llength $touched] eco_removed $removed \
  eco_area_um2 [format %.1f [expr {[cell_area] - $area_before}]] eco_hold_area_um2 [format %.1f $eco_hold_area] \
  hold_area_total_um2 [format %.1f $hold_total] hold_area_pct [format %.2f $hold_share] route_violations $violations]
write_db $build/5_4_eco.odb

if {$violations > 0} {
  error "the routed ECO leaves $violations routing violations; see $reports/5_4_route_drc.rpt"
}
if {$hold_share >= 10.0} {
  error "hold repair added [format %.1f $hold_share]% of the cell area over all repairs, against a limit of 10%"
}
