# Threshold voltage swap on the routed layout

source flow/load_corners.tcl
source flow/summary.tcl
set reports $build/reports
set block [ord::get_db_block]

# Time the routed wires
source flow/routed_rc.tcl
extract_routed
stage_summary $reports/5_5_before.txt

# Find the SLVT cell of an LVT cell
# Both flavours share footprint, pins and wires, so a swap needs no new
# placement or routing.
proc faster_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return NULL
  }
  return [[ord::get_db] findMaster $faster]
}

# Swap the cell behind a pin, once
proc swap_cell {pin} {
  global block swapped
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
    return
  }
  set faster [faster_master [$inst getMaster]]
  if {$faster eq "NULL"} {
    return
  }
  $inst swapMaster $faster
  dict set swapped [$inst getName] 1
}

# Swap the cells of every late path and the drivers of nets over the slew limit
# The routed repair left a few paths late once its new wires were routed, and
# a few pins over the slew limit; both are closed here without new wires.
# Paths to output ports are swapped up to the routed repair's setup margin
# (ps), which the repair does not always reach. The output budgets count
# from the register nearest the mean clock arrival, which the flat check
# takes over every level and the flow over the top's registers alone: on
# the top of c11ff90 the repair left seven outputs at +21.0 to +31.3 ps, and
# the flat check, whose reference stood 22.9 ps before the flow's at the
# slow corner, put four of them short by up to 1.9 ps (run record "Release
# 1.4").
set swapped {}
if {![info exists swap_rounds]} {
  set swap_rounds 3
}
if {![info exists swap_output_margin]} {
  set swap_output_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0.0}]
}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  if {$swap_output_margin > 0.0} {
    set paths [concat $paths [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1 -slack_max $swap_output_margin]]
  }
  sta::with_output_to_variable violators {report_check_types -max_slew -violators}
  set slew_pins [regexp -all -inline -line {^\S+/\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $violators]
  if {[llength $paths] == 0 && [llength $slew_pins] == 0} {
    break
  }
  set before [dict size $swapped]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        swap_cell $pin
      }
    }
  }
  foreach name $slew_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      swap_cell $driver
    }
  }
  puts "Threshold swap: round $round, [llength $paths] late ends or outputs under the margin, [llength $slew_pins] pins over the slew limit, [expr {[dict size $swapped] - $before}] cells swapped"
  if {[dict size $swapped] == $before} {
    break
  }
}
puts "Threshold swap: [dict size $swapped] cells swapped in all"

# Size up the buffers that still drive a pin over the slew limit
# A stronger buffer is wider, so it is placed again with every other cell
# held, and the nets at its pins are routed again.
if {![info exists slew_buffer]} {
  set slew_buffer BUFx4f_ASAP7_75t_SL
}
sta::with_output_to_variable violators {report_check_types -max_slew -violators}
set sized {}
foreach name [regexp -all -inline -line {^\S+/\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_property $driver instance]]]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [lsearch -exact $sized $inst] >= 0} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $slew_buffer]
    lappend sized $inst
  }
}
if {[llength $sized] > 0} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $sized {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_5_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  set report [open $reports/5_5_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    error "the threshold swap stage leaves $violations routing violations; see $reports/5_5_route_drc.rpt"
  }
  filler_placement $filler_cells
  check_placement
  global_connect
  extract_routed
}
puts "Threshold swap: [llength $sized] buffers sized up to $slew_buffer"

# Report and save
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_5_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/5_5_hold_paths.txt
stage_summary $reports/5_5_summary.txt [list swapped_cells [dict size $swapped] sized_buffers [llength $sized]]
write_db $build/5_5_swap.odb
