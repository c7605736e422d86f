# Clock ECO of the registers that face a partition, on the routed layout

source flow/load_corners.tcl
set reports $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corners {slow fast}

# Extract the routed wires
# The arrivals that the moves balance are read on the wires that the level's
# routed stages time, sign-off's extraction at the top.
source flow/routed_rc.tcl
extract_routed

# Late clock arrival at a pin, in ps
proc late_arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return $late
    }
  }
  error "[get_full_name $pin] has no rising clock arrival at the $scene corner"
}

# Partitions and their tables of port register arrivals
set partitions {}
foreach lib [split $env(BLOCK_LIBS)] {
  set master [string range [file rootname [file tail $lib]] 0 end-5]
  foreach corner $corners {
    set file [file join [file dirname $lib] ${master}_port_clocks_$corner.txt]
    set in [open $file]
    set table {}
    foreach line [split [read $in] "\n"] {
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      if {[llength [split $line "\t"]] != 3} {
        error "$file: unreadable line: $line"
      }
      lassign [split $line "\t"] port register late
      dict lappend table $port $late
    }
    close $in
    if {[dict size $table] == 0} {
      error "$file lists no register"
    }
    dict set partitions $master $corner $table
  }
}

# The top's register clock pins, by instance name
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  dict set clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
}

set clock_pin_set {}
dict for {register pin_name} $clock_pins {
  dict set clock_pin_set $pin_name $register
}

# Differences (partition less top) of every facing pair, by top register
proc facing_differences {} {
  global block partitions clock_pins corners facing_clock_pin_offset partition_pairs
  set partition_pairs {}
  set differences {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $partitions $master]} {
      continue
    }
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    foreach corner $corners offset $facing_clock_pin_offset {
      set pin_late($corner) [expr {[late_arrival $clock_pin $corner] + $offset}]
    }
    foreach pin [get_pins $name/*] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {$port in {clk scan_en} || [string match scan_* $port]} {
        continue
      }
      if {![dict exists $partitions $master slow $port]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -startpoints_only]
      } else {
        set ends [get_fanout -from $pin -endpoints_only]
      }
      foreach end $ends {
        if {[$end is_top_level_port]} {
          continue
        }
        set register [get_full_name [$end instance]]
        if {![dict exists $clock_pins $register]} {
          continue
        }
        foreach corner $corners {
          set top_late [late_arrival [get_pins [dict get $clock_pins $register]] $corner]
          foreach inside [dict get $partitions $master $corner $port] {
            set value [expr {$pin_late($corner) + $inside - $top_late}]
            if {[dict exists $partition_pairs $name $corner]} {
              dict set partition_pairs $name $corner [concat [dict get $partition_pairs $name $corner] $value]
            } else {
              dict set partition_pairs $name $corner $value
            }
            if {[dict exists $differences $register $corner]} {
              dict set differences $register $corner [concat [dict get $differences $register $corner] $value]
            } else {
              dict set differences $register $corner $value
            }
          }
        }
      }
    }
  }
  return $differences
}

proc worst_of {values} {
  set worst 0.0
  foreach value $values {
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

proc write_differences {file differences} {
  set out [open $file w]
  puts $out "# Facing pairs by top register: worst difference in ps (partition less top), slow and fast"
  dict for {register record} $differences {
    puts $out [format "%s\t%+.1f\t%+.1f" $register [worst_of [dict get $record slow]] [worst_of [dict get $record fast]]]
  }
  close $out
}

# Clock source of a net: the first driver up the tree that is not a buffer
proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return NULL
}
proc clock_source {net} {
  while 1 {
    set term [driver_term $net]
    if {$term eq "NULL"} {
      return [$net getName]
    }
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf nets of the top's register clocks, with their clock source, sinks
# and sink places
proc clock_leaves {} {
  global block clock_pins
  set leaves {}
  dict for {register pin_name} $clock_pins {
    set term [[$block findInst $register] findITerm [lindex [split $pin_name /] end]]
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      if {[driver_term $net] eq "NULL"} {
        continue
      }
      dict set leaves $name [list source [clock_source $net] sinks {} places {}]
    }
    set record [dict get $leaves $name]
    dict lappend record sinks $pin_name
    dict lappend record places [[$term getInst] getLocation]
    dict set leaves $name $record
  }
  return $leaves
}

# Mean late arrival at a leaf's sinks
proc leaf_arrival {name} {
  global leaves corners arrival_cache
  if {![info exists arrival_cache($name)]} {
    set means {}
    foreach corner $corners {
      set values [lmap pin [dict get $leaves $name sinks] {late_arrival [get_pins $pin] $corner}]
      lappend means [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    set arrival_cache($name) $means
  }
  return $arrival_cache($name)
}

# Choose a leaf for each register over the bound
# A leaf qualifies when it has the register's clock source and a sink within
# the reach of the register; the one that brings the register's pairs
# closest wins, if it gains at least 1 ps. A leaf takes a few new sinks at
# most, and the registers furthest over the bound choose first. All is
# decided on the arrivals before any move.
proc nearest_sink {leaf x y} {
  set nearest ""
  foreach place [dict get $leaf places] {
    lassign $place sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
# Worst difference of a register's pairs, with its clock shifted by the
# given amounts (slow, fast)
proc shifted_worst {record {shift {0.0 0.0}}} {
  global corners
  set worst 0.0
  foreach corner $corners delta $shift {
    foreach value [dict get $record $corner] {
      set worst [expr {max($worst, abs($value - $delta))}]
    }
  }
  return $worst
}

# The same cell at the other threshold voltage, or "" where the kit has none
# The twins share footprint and pins, so a swap needs no new wires.
proc vt_twin {name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem vt]} {
    set twin $stem[expr {$vt eq "L" ? "SL" : "L"}]
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      return $twin
    }
  }
  return ""
}

# Register clock pins below a clock buffer or gate
proc clock_sinks {inst} {
  global clock_pin_set
  set sinks {}
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set load [$term getInst]
      set pin [string map {\\ ""} [$load getName]]/[[$term getMTerm] getName]
      if {[dict exists $clock_pin_set $pin]} {
        lappend sinks $pin
      } elseif {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match ICG* [[$load getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
        lappend nets [[$load findITerm GCLK] getNet]
      }
    }
  }
  return $sinks
}

# Clock cells on a register's path, from its leaf up
proc clock_path {pin_name levels} {
  set block [ord::get_db_block]
  set term [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  set cells {}
  while {[llength $cells] < $levels} {
    set driver [driver_term [$term getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set term [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set term [$inst findITerm CLK]
    } else {
      break
    }
    lappend cells $inst
  }
  return $cells
}

# Swap a clock cell to its other threshold voltage if its registers gain
# The swap is timed in place; it stays if the facing registers below the
# cell end with no more of them over the bound and the worst of them at
# least 0.3 ps closer. The differences of those registers are updated.
proc try_vt_swap {inst} {
  global differences corners facing_clock_bound
  set twin [vt_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    return {}
  }
  set scope {}
  foreach pin [clock_sinks $inst] {
    set register [file dirname $pin]
    if {[dict exists $differences $register]} {
      lappend scope $register [get_pins $pin] [lmap corner $corners {late_arrival [get_pins $pin] $corner}]
    }
  }
  if {[llength $scope] == 0} {
    return {}
  }
  set original [$inst getMaster]
  set before_worst 0.0
  set before_over 0
  foreach {register pin was} $scope {
    set worst [shifted_worst [dict get $differences $register]]
    set before_worst [expr {max($before_worst, $worst)}]
    incr before_over [expr {$worst > $facing_clock_bound}]
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  set after_worst 0.0
  set after_over 0
  set shifts {}
  foreach {register pin was} $scope {
    set shift [lmap corner $corners then $was {expr {[late_arrival $pin $corner] - $then}}]
    lappend shifts $shift
    set worst [shifted_worst [dict get $differences $register] $shift]
    set after_worst [expr {max($after_worst, $worst)}]
    incr after_over [expr {$worst > $facing_clock_bound}]
  }
  if {$after_over > $before_over || $after_worst > $before_worst - 0.3} {
    $inst swapMaster $original
    return {}
  }
  foreach {register pin was} $scope shift $shifts {
    foreach corner $corners delta $shift {
      dict set differences $register $corner [lmap value [dict get $differences $register $corner] {expr {$value - $delta}}]
    }
  }
  return [list [$original getName] $twin $before_worst $after_worst]
}

# Estimate the pairs before any change
set reach [expr {$facing_clock_reach * $dbu}]
set moves [open $reports/5_3_facing_moves.txt w]
puts $moves "# Round (0: partition trunks), register or clock cell, its leaf or master before and after, worst facing difference before and after (estimate) in ps"
set differences [facing_differences]
if {[dict size $differences] == 0} {
  error "no pair of facing registers found across the partition pins"
}
write_differences $reports/5_3_facing_before.txt $differences
set total 0

# Bring a partition earlier where its registers come later than the top's
# by more than the bound
# The top's swaps make its own registers earlier, which closes pairs whose
# partition register comes first; a partition register that comes later
# needs the partition earlier. The buffers that clock one partition alone,
# from its pin up to the first net shared with others, may take their
# faster threshold voltage, one at a time, while the latest pair stays over
# the bound and each swap closes it. The earliest pair may then open up to
# facing_clock_trunk_room past the bound, for the top's swaps to close.
proc partition_latest {instance} {
  global partition_pairs corners
  set latest -1e9
  set earliest 1e9
  foreach corner $corners {
    foreach value [dict get $partition_pairs $instance $corner] {
      set latest [expr {max($latest, $value)}]
      set earliest [expr {min($earliest, $value)}]
    }
  }
  return [list $latest $earliest]
}
foreach inst [$block getInsts] {
  if {![dict exists $partitions [[$inst getMaster] getName]]} {
    continue
  }
  set instance [$inst getName]
  set trunk {}
  set net [[$inst findITerm clk] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [driver_term $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend trunk [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach cell $trunk {
    lassign [partition_latest $instance] latest earliest
    if {$latest <= $facing_clock_bound} {
      break
    }
    set original [$cell getMaster]
    set twin [vt_twin [$original getName]]
    if {$twin eq "" || ![string match *_SL $twin]} {
      continue
    }
    # The trunk is kept from the repairs; the swap keeps its place and wires
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $twin]
    $cell setDoNotTouch $kept
    set differences [facing_differences]
    lassign [partition_latest $instance] new_latest new_earliest
    if {$new_latest < $latest - 0.3 && $new_earliest >= -($facing_clock_bound + $facing_clock_trunk_room)} {
      puts $moves [format "0\t%s\t%s\t%s\t%.1f\t%.1f" [$cell getName] [$original getName] $twin $latest $new_latest]
      puts [format "Facing clocks: %s on the trunk of %s takes %s, its latest pair %+.1f ps from %+.1f, its earliest %+.1f from %+.1f" \
        [$cell getName] $instance $twin $new_latest $latest $new_earliest $earliest]
      incr total
    } else {
      $cell setDoNotTouch 0
      $cell swapMaster $original
      $cell setDoNotTouch $kept
      set differences [facing_differences]
    }
  }
}

# Swap and move in rounds
for {set round 1} {$round <= $facing_clock_rounds} {incr round} {
  set leaves [clock_leaves]
  array unset arrival_cache
  set over {}
  dict for {register record} $differences {
    set worst [expr {max(abs([worst_of [dict get $record slow]]), abs([worst_of [dict get $record fast]]))}]
    if {$worst > $facing_clock_bound} {
      lappend over [list $register $worst]
    }
  }
  if {[llength $over] == 0} {
    break
  }

  # Swap the threshold voltage of the clock cells above the registers over
  # the bound, leaves first
  set swapped {}
  set cells {}
  foreach item [lsort -real -decreasing -index 1 $over] {
    foreach inst [clock_path [dict get $clock_pins [lindex $item 0]] $facing_clock_levels] {
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  foreach inst $cells {
    set change [try_vt_swap $inst]
    if {[llength $change]} {
      lassign $change from to worst new_worst
      lappend swapped $inst
      puts $moves [format "%d\t%s\t%s\t%s\t%.1f\t%.1f" $round [$inst getName] $from $to $worst $new_worst]
    }
  }
  set over {}
  dict for {register record} $differences {
    set worst [shifted_worst $record]
    if {$worst > $facing_clock_bound} {
      lappend over [list $register $worst]
    }
  }
  if {$round == $facing_clock_rounds} {
    puts "Facing clocks, round $round: [llength $swapped] clock cells swapped to the other threshold voltage, then [llength $over] registers over the bound of $facing_clock_bound ps"
    incr total [llength $swapped]
    break
  }

  # Move each register still over the bound to a better leaf
  set plan {}
  set added {}
  set left {}
  foreach item [lsort -real -decreasing -index 1 $over] {
    lassign $item register worst
    set record [dict get $differences $register]
    set pin_name [dict get $clock_pins $register]
    set inst [$block findInst $register]
    set own [[[$inst findITerm [lindex [split $pin_name /] end]] getNet] getName]
    set source [dict get $leaves $own source]
    lassign [$inst getLocation] x y
    set own_arrival [lmap corner $corners {late_arrival [get_pins $pin_name] $corner}]
    set best ""
    set best_worst [expr {$worst - 1.0}]
    dict for {name leaf} $leaves {
      if {$name eq $own || [dict get $leaf source] ne $source
          || ([dict exists $added $name] && [dict get $added $name] >= $facing_clock_leaf_limit)
          || [nearest_sink $leaf $x $y] > $reach} {
        continue
      }
      set new_worst 0.0
      foreach corner $corners now $own_arrival then [leaf_arrival $name] {
        foreach value [dict get $record $corner] {
          set new_worst [expr {max($new_worst, abs($value - ($then - $now)))}]
        }
      }
      if {$new_worst < $best_worst} {
        set best $name
        set best_worst $new_worst
      }
    }
    if {$best eq ""} {
      lappend left [list $register $own $worst]
      continue
    }
    dict incr added $best
    lappend plan [list $register $own $best $worst $best_worst]
  }

  # Move the registers
  set changed_nets {}
  foreach move $plan {
    lassign $move register own best worst best_worst
    set pin_name [dict get $clock_pins $register]
    set term [[$block findInst $register] findITerm [lindex [split $pin_name /] end]]
    $term disconnect
    $term connect [$block findNet $best]
    dict set changed_nets $own 1
    dict set changed_nets $best 1
    puts $moves [format "%d\t%s\t%s\t%s\t%.1f\t%.1f" $round $register $own $best $worst $best_worst]
  }
  foreach item $left {
    lassign $item register own worst
    puts $moves [format "%d\t%s\t%s\t-\t%.1f\t-" $round $register $own $worst]
  }
  set moved [llength $plan]
  incr total [expr {$moved + [llength $swapped]}]
  puts "Facing clocks, round $round: [llength $swapped] clock cells swapped to the other threshold voltage, then [llength $over] registers over the bound of $facing_clock_bound ps, $moved moved to another leaf, [llength $left] without a better leaf within $facing_clock_reach um"
  if {$moved == 0} {
    break
  }

  # Route the changed nets again, and time the new wires
  global_route -start_incremental
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_facing_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  set report [open $reports/5_3_facing_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    error "the facing clock ECO leaves $violations routing violations; see $reports/5_3_facing_drc.rpt"
  }
  extract_routed
  set differences [facing_differences]
}

# Write the estimate and the layout
close $moves
write_differences $reports/5_3_facing_after.txt $differences
puts "Facing clocks: $total moves in all"
write_db $build/5_3_facing.odb
