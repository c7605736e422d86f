# Top floorplan

# Find the partitions in their row, west to east
set block [ord::get_db_block]
set partitions [lmap name $partition_row {$block findInst $name}]
set row_width [expr {$partition_channel * ([llength $partitions] - 1)}]
foreach partition $partitions {
  set row_width [expr {$row_width + [ord::dbu_to_microns [[$partition getMaster] getWidth]]}]
}

# Place the partition row on the strip
# The row is centred, and every partition keeps its pins on its south edge,
# facing the strip. Each partition stands on a 0.432 um grid, a multiple
# of the site and of the M3 and M5 track pitches (0.036 and 0.048 um), so
# that its pins lie on the top's tracks as they lie on its own. The row
# fills the core to 0.1 um, so each channel takes the grid step nearest to
# its width, 9.8 to 9.9 um.
set partition_grid 0.432
set x [expr {ceil(max([lindex $core_box 0], ($die_width - $row_width) / 2) / $partition_grid - 1e-6) * $partition_grid}]
set row_y [snap $strip_height 0.27]
set partition_x {}
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x $row_y] -orientation R0 -exact
  dict set partition_x [$partition getName] [list $x [expr {$x + [ord::dbu_to_microns [[$partition getMaster] getWidth]]}]]
  set x [expr {round(($x + [ord::dbu_to_microns [[$partition getMaster] getWidth]] + $partition_channel) / $partition_grid) * $partition_grid}]
}

# Keep the channels for wires
# No horizontal layer of the top crosses a bank, so a cell in a channel
# reaches the strip only along its own channel. Placement blockages keep
# the top's cells in the strip, but for the alert queue; they are soft,
# so that the taps in the channels stay legal.
lassign $core_box core_west core_south core_east core_north
set alert_west [lindex [dict get $partition_x u_bank1] 1]
set alert_east [lindex [dict get $partition_x u_bank2] 0]
set alert_south [expr {$core_north - $alert_queue_height}]
set edges [list $core_west]
foreach partition $partitions {
  lappend edges {*}[dict get $partition_x [$partition getName]]
}
lappend edges $core_east
foreach {west east} $edges {
  if {$east - $west < 0.05} {
    continue
  }
  if {$west == $alert_west} {
    create_blockage -soft -region [list $west $row_y $east $alert_south]
  } else {
    create_blockage -soft -region [list $west $row_y $east $core_north]
  }
}

# Hold the alert queue's clock gates at the north end of the channel between
# banks 1 and 2, where its ports are on the north edge
# The flops leave the group when the scan swap makes them anew, and the
# placer puts them in the strip. Kept in the group, they overflowed global
# route (1117% of the tracks near the region; run record "Partition clock
# plan", Facing clock ECO).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region [odb::dbRegion_create $block alert_queue]
odb::dbBox_create $region [expr {round($alert_west * $dbu)}] [expr {round($alert_south * $dbu)}] \
  [expr {round($alert_east * $dbu)}] [expr {round($core_north * $dbu)}]
set group [odb::dbGroup_create $region alert_queue]
set alert_cells 0
foreach inst [$block getInsts] {
  if {[string match u_alerts.* [$inst getName]]} {
    $group addInst $inst
    incr alert_cells
  }
}
puts "Alert queue: $alert_cells cells in [format %.2f [expr {$alert_east - $alert_west}]] x $alert_queue_height um"

# Collect port names by interface
proc ports {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Place the ingress on the strip's part of the west edge
set_io_pin_constraint -region left:1-[expr {$strip_height - 1}] \
  -pin_names [ports {in_valid in_ready in_sop in_data* in_key* in_offset* in_length* in_more}]

# Place the egress on the strip's part of the east edge
set_io_pin_constraint -region right:1-[expr {$strip_height - 1}] \
  -pin_names [ports {out_valid out_ready out_channel* out_data* out_key* out_offset* out_bytes* out_sop out_eop out_more out_slow out_evasion}]

# Place the alerts on the north edge above the channel between banks 1 and 2
set_io_pin_constraint -region top:$alert_west-$alert_east \
  -pin_names [ports {alert_valid alert_ready alert_data*}]

# Place clocks, resets, ring and test ports in the middle of the south edge
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$middle - 40}]-[expr {$middle + 40}] \
  -pin_names [ports {rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_in* scan_out*}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
