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

# Move each output port buffer next to its pin
# The placer leaves a port buffer where its driver is, so that the wire to
# the pin lies behind it, inside the partition's view: a context output
# buffered 146 um from its pin gave the pin 261 ps of transition at the
# least load, and the top's wire then broke the slew limit. The buffer
# stands a row inside the core at the pin, and the repairs below size the
# wire from its driver instead.
if {[info exists output_buffers_at_pins] && $output_buffers_at_pins} {
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set y [expr {max([$core yMin] + $row_height, min($y, [$core yMax] - 2 * $row_height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "Global placement: $moved output buffers moved to their pins"
}

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $build/3_1_global_place.odb
