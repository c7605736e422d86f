# Ring frame ECO, placement of the new cells

source flow/load_corners.tcl
source eco/eco.tcl
set block [ord::get_db_block]
set reports $build/reports

# Find the cells that the edit added
proc placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![placed $inst]} {
    lappend new_cells $inst
  }
}
puts "ECO: [llength $new_cells] cells to place"

# Collect the rows
# Each row stretch is kept with its site width and orientation, keyed by
# the row's bottom edge.
set row_height 0
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  dict lappend stretches [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
}

# Mark what the new cells may not overlap
# Every placed cell but fill is kept, and so are the blockages and the
# exclusive regions, whose members alone may stand in them.
set occupied {}
set fill {}
proc mark {y0 y1 x0 x1} {
  global occupied row_height stretches
  dict for {y rows} $stretches {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}
set row_bottoms [lsort -integer [dict keys $stretches]]
set row_base [lindex $row_bottoms 0]
foreach inst [$block getInsts] {
  if {![placed $inst]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isFiller] ? "fill" : "cell"}]
  # Bucket a cell by the rows it spans
  for {set y [expr {$row_base + (([$box yMin] - $row_base) / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    if {$kind eq "fill"} {
      dict lappend fill $y [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    mark [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}

# Give the middle of an instance
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give the places of the placed cells and ports that a new cell connects to
# An input counts its driver, an output its loads.
proc neighbours {inst} {
  set places {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![placed $cell]} {
        continue
      }
      if {[$term isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      lappend places [center $cell]
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

# Give the median of a list of numbers
proc median {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2}]
}

# Find the nearest free stretch of a row for a width
# Returns the row's bottom, the left edge, the orientation and the
# distance, or nothing within the reach.
proc free_place {x y width reach} {
  global occupied stretches row_height
  set best {}
  dict for {bottom rows} $stretches {
    set dy [expr {abs($bottom + $row_height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set taken {}
    if {[dict exists $occupied $bottom]} {
      set taken [lsort -integer -index 0 [dict get $occupied $bottom]]
    }
    foreach stretch $rows {
      lassign $stretch left right site orient
      # Walk the gaps between the taken spans
      set start $left
      foreach span [concat $taken [list [list $right $right]]] {
        lassign $span span_left span_right
        set end [expr {min($span_left, $right)}]
        if {$end - $start >= $width} {
          set place [expr {max($start, min($x - $width / 2, $end - $width))}]
          set place [expr {$left + (($place - $left + $site - 1) / $site) * $site}]
          if {$place + $width > $end} {
            set place [expr {$place - $site}]
          }
          if {$place >= $start} {
            set distance [expr {abs($place + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 3]} {
              set best [list $bottom $place $orient $distance]
            }
          }
        }
        set start [expr {max($start, $span_right)}]
      }
    }
  }
  return $best
}

# Place each cell in free sites nearest its neighbours
# Fill in the way is taken out; no other cell moves. The cell with the
# most placed neighbours goes first, so that later ones can count it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $reports/8_2_place.txt w]
set removed_fill {}
while {[llength $new_cells] > 0} {
  set chosen ""
  set most -1
  foreach inst $new_cells {
    set count [llength [neighbours $inst]]
    if {$count > $most} {
      set chosen $inst
      set most $count
    }
  }
  set places [neighbours $chosen]
  if {[llength $places] == 0} {
    error "[$chosen getName] connects to nothing placed"
  }
  set x [median [lmap place $places {lindex $place 0}]]
  set y [median [lmap place $places {lindex $place 1}]]
  set width [[$chosen getMaster] getWidth]
  set found {}
  foreach reach [list [expr {5 * $dbu}] [expr {20 * $dbu}] [expr {80 * $dbu}]] {
    set found [free_place $x $y $width $reach]
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "no free sites for [$chosen getName] near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
  }
  lassign $found bottom left orient distance

  # Take out the fill in the way
  set kept {}
  if {[dict exists $fill $bottom]} {
    foreach span [dict get $fill $bottom] {
      lassign $span span_left span_right cell
      if {$span_left < $left + $width && $span_right > $left} {
        lappend removed_fill [$cell getName]
        puts $report "fill_removed [$cell getName] [[$cell getMaster] getName]"
        odb::dbInst_destroy $cell
      } else {
        lappend kept $span
      }
    }
    dict set fill $bottom $kept
  }

  # Place the cell
  $chosen setOrient $orient
  $chosen setLocation $left $bottom
  $chosen setPlacementStatus PLACED
  dict lappend occupied $bottom [list $left [expr {$left + $width}]]
  set line [format "placed %s %s at (%.3f, %.3f) um, %.2f um from the median of %d neighbours" [$chosen getName] \
    [[$chosen getMaster] getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($distance) / $dbu}] [llength $places]]
  puts "ECO: $line"
  puts $report $line
  set index [lsearch -exact $new_cells $chosen]
  set new_cells [lreplace $new_cells $index $index]
}
close $report
puts "ECO: [llength $removed_fill] fill cells taken out"

# Join the supplies and check the rows
global_connect
check_placement -verbose
write_db $build/8_2_place.odb
