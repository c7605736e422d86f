# Global placement

source flow/load.tcl
set block [ord::get_db_block]

# Buffer the ports
buffer_ports

# Leave room for hold buffers at the SRAM pins
# A band along the pin edge of each SRAM is held to a lower density while
# the cells spread. The bands are removed before detailed placement, because
# the legalizer takes a partial blockage for a full one.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bands {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set band [list $edge [expr {[$box yMin] / double($dbu)}] [expr {$edge + $sram_pin_band}] [expr {[$box yMax] / double($dbu)}]]
  } else {
    set edge [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set band [list [expr {$edge - $sram_pin_band}] [expr {[$box yMin] / double($dbu)}] $edge [expr {[$box yMax] / double($dbu)}]]
  }
  lappend bands [create_blockage -region $band -max_density $sram_pin_density]
}

# Leave room for routes at the partitions' pin edges
# Each partition has its pins on its south edge, a bank over 1,400 of them,
# and the placer packed the strip's cells against that edge: global route
# overflowed just under the east end of u_bank0, where its command and beat
# buses meet the merge and steer cells.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$box yMin] / double($dbu)}]
  set band [list [expr {[$box xMin] / double($dbu)}] [expr {$edge - $partition_pin_band}] [expr {[$box xMax] / double($dbu)}] $edge]
  lappend bands [create_blockage -region $band -max_density $partition_pin_density]
}

# Place for timing and routes
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach band $bands {
  odb::dbBlockage_destroy $band
}

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $build/3_1_global_place.odb
