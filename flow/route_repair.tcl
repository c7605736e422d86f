# Repair of the router's markers

# No rounds of repair where a level's settings give none
if {![info exists route_repair_rounds]} {
  set route_repair_rounds 0
  set route_repair_margin 0.0
}

# Count the violations in a report of the router
proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Route again around the markers that a route left
# The router leaves markers where more nets cross a few gcells than they
# have tracks, and a further call from the same wires moves little there.
# Each round takes up the wires of every signal net whose global route
# passes within margin_um of a marker, routes them again globally, around
# the crowded gcells, and then in detail. Clock nets keep their wires.
# Taking up every net whose wire's bounding box came that near took 1,437
# nets for 47 markers, most of them long nets that pass elsewhere, and
# the markers moved without closing. Returns the violations left.
proc repair_route {report rounds margin_um time_limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set violations [route_violations $report]
  for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
    set file [open $report]
    set text [read $file]
    close $file
    set windows {}
    foreach {all x1 y1 x2 y2} [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend windows [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
        [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    }
    set nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      if {![overlaps [[$net getWire] getBBox] $windows]} {
        continue
      }
      foreach guide [$net getGuides] {
        if {[overlaps [$guide getBox] $windows]} {
          lappend nets $net
          break
        }
      }
    }
    puts "Route repair: round $round, $violations violations, [llength $nets] nets routed again"
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_time_limit $time_limit -verbose 1
    set violations [route_violations $report]
  }
  puts "Route repair: $violations violations left"
  return $violations
}

# Whether a box overlaps any of a list of windows, in database units
proc overlaps {box windows} {
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
