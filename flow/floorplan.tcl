# Floorplan

source flow/load.tcl

# Snap a coordinate down to a grid step, in microns
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list {*}$core_box]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Place macros, blocks and pins
source flow/$level/floorplan.tcl

# Put every signal pin back where release 1.1 has it
# The pin placer follows the netlist, so a new netlist moves the pins. The
# level's table holds the routed pins of release 1.1, which the block's
# abstract and the top's floorplan must keep.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set placed_pins {}
foreach line [split [read [set table [open flow/$level/pins.txt]]] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "pin table names $name, which the design does not have"
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  dict set placed_pins $name 1
}
close $table
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed_pins [$port getName]]} {
    error "pin [$port getName] is not in the pin table"
  }
}
puts "Pins: [dict size $placed_pins] placed from the table of release 1.1"

# Cut rows around macros and insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Check the macros
# Every macro must be fixed inside the core and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $macro && $width > 0 && $height > 0} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}
puts "Macros: [llength $macros] fixed inside the core, none overlapping"

# Report and save
report_design_area
write_db $build/2_1_floorplan.odb
