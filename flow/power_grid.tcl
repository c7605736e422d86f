# Power grid

source flow/load.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps up to the top layer
# The straps of the top layer become the supply pins of the level.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
  add_pdn_connect -grid core -layers [list $lower $layer] {*}[dict get $strap via]
  set lower $layer
}

# Join the SRAM supply pins on M4 to the first strap layer
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $srams] > 0} {
  define_pdn_grid -name sram -macro -cells [lsort -unique [lmap sram $srams {get_property $sram ref_name}]] \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo]
  add_pdn_connect -grid sram -layers [list M4 [lindex $grid_straps 0]]
}

# Join the blocks' supply pins from the layer above them
foreach {master connect} $grid_blocks {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -grid_over_pg_pins
  add_pdn_connect -grid $master -layers [dict get $connect layers] {*}[dict get $connect via]
}

pdngen

# Check that every supply shape is joined
check_power_grid -net VDD -floorplanning -error_file $build/reports/2_grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build/reports/2_grid_VSS.rpt

write_db $build/2_2_power_grid.odb
