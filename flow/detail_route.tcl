# Detailed route

source flow/load_corners.tcl
source flow/route_repair.tcl
set reports $build/reports

# Route on the tracks
# The time limit stops a route that does not converge; the violations left
# are then reported and the stage goes on to the final checks.
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set first_violations [route_violations $reports/5_2_route_drc.rpt]

# Route again around the markers left
set violations [repair_route $reports/5_2_route_drc.rpt $route_repair_rounds $route_repair_margin $route_time_limit]
global_connect

# Count what the router left
set out [open $reports/5_2_summary.txt w]
puts $out "route_violations_first $first_violations"
puts $out "route_violations $violations"
close $out
puts "Detailed route: $violations violations left, $first_violations before the repair"

write_db $build/5_2_detail_route.odb
