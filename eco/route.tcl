# Ring frame ECO, routing of the touched nets

source flow/load_corners.tcl
source eco/eco.tcl
source flow/route_repair.tcl
set block [ord::get_db_block]
set reports $build/reports

# Read the nets that the edit touched
set file [open $build/8_1_touched.txt]
set names [split [string trim [read $file]] \n]
close $file

# Open the touched nets
# The edit and the placement were saved by earlier sessions, so each pin of
# a touched net is joined again inside the incremental window, and each new
# cell set down again, for global routing to see them.
global_route -start_incremental
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the touched net $name is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $net
  }
  lappend nets $net
}
foreach inst [$block getInsts] {
  if {[string match eco_ring_* [$inst getName]]} {
    $inst setLocation {*}[$inst getLocation]
  }
}
puts "ECO: [llength $nets] nets opened"
global_route -end_incremental

# Route them in detail
detailed_route -output_drc $reports/8_3_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [repair_route $reports/8_3_route_drc.rpt $route_repair_rounds $route_repair_margin $route_time_limit]

# Check that every touched net is routed
set open_nets {}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}

# Put the fill back in the gaps
filler_placement -prefix ECO_FILL_ $filler_cells
check_placement
global_connect
write_db $build/8_3_route.odb

if {[llength $open_nets] > 0} {
  error "[llength $open_nets] touched nets have no wires: [join $open_nets {, }]"
}
if {$violations > 0} {
  error "the ECO route leaves $violations routing violations; see $reports/8_3_route_drc.rpt"
}
