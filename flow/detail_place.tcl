# Detailed placement

source flow/load.tcl

# Repair setup on placed wires
# The first pass keeps every cell's threshold voltage; only paths that it
# leaves late may then swap cells to SLVT.
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
if {[sta::worst_slack -max] < 0} {
  set_opt_config -keep_sizing_vt 0
  repair_timing -setup
}

# Legalize and improve
detailed_placement
improve_placement
check_placement

# Join the supplies of the cells that repair added
global_connect

# Save the database, its DEF and netlist
write_db $build/3_3_detail_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
