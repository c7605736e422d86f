# Scan chain order by clock leaf

source flow/load.tcl
set block [ord::get_db_block]

# Find the scan pins and ports that a net reaches through buffers
# Repair may have buffered a scan net since the chains were stitched, with
# buffers or with pairs of inverters, so the walk counts inverters and
# takes only pins reached through an even number.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        if {$inverted} {
          error "[$port getName] is reached through an odd number of inverters"
        }
        lappend found $port
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "[$inst getName]/SI is reached through an odd number of inverters"
        }
        lappend found $term
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set parity [expr {[string match INV* $master] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $parity]
          }
        }
      }
    }
  }
  return $found
}

# Find the pins of a scan_out port's own path, the port first
# The walk goes back from the port through buffers while each net feeds
# nothing else, and the last pin is where the path begins. A buffer that also drives logic stays on its flop: the
# last flop of a chain can be a functional output's register, whose
# buffer the port's path shares (ring_out_data[0] and scan_out[23]).
proc scan_tail {port} {
  set path [list $port]
  set net [$port getNet]
  while {[llength [$net getBTerms]] + [llength [$net getITerms]] == 2} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    lappend path [$driver findITerm A]
    set net [[lindex $path end] getNet]
  }
  return $path
}

# Remove buffers and inverters that drive nothing, and their nets
proc remove_idle {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
    set driver [$term getInst]
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  incr ::removed_buffers
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_idle $input
  }
}

# Find the pin or port that drives a net, through buffers
proc source_of {net} {
  global sources
  set name [$net getName]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  set source ""
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set source [$port getName]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set input [$inst findITerm A]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set source [source_of [$input getNet]]
    } else {
      set source "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  dict set sources $name $source
  return $source
}

# Map every input pin and output port to the pin that drives it
# Buffers are looked through, and SI pins are left out, since the order
# changes them.
proc driver_map {} {
  global sources
  set sources {}
  set map {}
  foreach net [[ord::get_db_block] getNets] {
    set source [source_of $net]
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] ne "SI"} {
        dict set map "[[$term getInst] getName]/[[$term getMTerm] getName]" $source
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        dict set map [$port getName] $source
      }
    }
  }
  return $map
}

# Leaf of a flop: the cell that drives its clock pin
proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  return [$net getName]
}

# Centres in database units, doubled
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {[$box xMin] + [$box xMax]}]
}
proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {[$box yMin] + [$box yMax]}]
}

# Length of a chain between its flops and its changes of leaf
proc chain_length {chain} {
  set length 0.0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set a [lindex $chain [expr {$i - 1}]]
    set b [lindex $chain $i]
    set length [expr {$length + (abs([centre_x $a] - [centre_x $b]) + abs([centre_y $a] - [centre_y $b])) / 2000.0}]
  }
  return $length
}
proc leaf_changes {chain} {
  set changes 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[leaf_of [lindex $chain [expr {$i - 1}]]] ne [leaf_of [lindex $chain $i]]} {
      incr changes
    }
  }
  return $changes
}

# Sort leaves by their place
proc by_x {a b} {
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}
proc by_y {a b} {
  return [expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2]}]
}

# Centre of a port, in database units, doubled
proc port_centre {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# Move the flop nearest to a point to one end of a chain
proc end_near {chain point side} {
  lassign $point x y
  set best 0
  set best_distance inf
  set i 0
  foreach flop $chain {
    set distance [expr {abs([centre_x $flop] - $x) + abs([centre_y $flop] - $y)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
    incr i
  }
  set flop [lindex $chain $best]
  set chain [lreplace $chain $best $best]
  if {$side eq "start"} {
    return [linsert $chain 0 $flop]
  }
  return [concat $chain [list $flop]]
}

# Order a leaf's flops, each next to the one before
# The walk starts at the flop nearest to the last one placed.
proc nearest_walk {flops last} {
  set walk {}
  if {$last eq ""} {
    set last [lindex $flops 0]
  }
  set x [centre_x $last]
  set y [centre_y $last]
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set i 0
    foreach flop $flops {
      set distance [expr {abs([centre_x $flop] - $x) + abs([centre_y $flop] - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend walk $flop
    set x [centre_x $flop]
    set y [centre_y $flop]
  }
  return [untangle $walk $last]
}

# Shorten a walk by reversing stretches of it (2-opt), its start fixed
proc untangle {walk last} {
  set points [list [list [centre_x $last] [centre_y $last]]]
  foreach flop $walk {
    lappend points [list [centre_x $flop] [centre_y $flop]]
  }
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $points [expr {$i - 1}]] ax ay
        lassign [lindex $points $i] bx by
        lassign [lindex $points $j] cx cy
        set before [expr {abs($ax - $bx) + abs($ay - $by)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$j < $count - 1} {
          lassign [lindex $points [expr {$j + 1}]] dx dy
          set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
          set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$after < $before} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] [lrange $points [expr {$j + 1}] end]]
          set walk [concat [lrange $walk 0 [expr {$i - 2}]] [lreverse [lrange $walk [expr {$i - 1}] [expr {$j - 1}]]] [lrange $walk $j end]]
          set improved 1
        }
      }
    }
  }
  return $walk
}

# Trace the chains as stitched
# Each chain is followed from its scan_in port to its scan_out port. The
# net into the first SI pin is kept as the chain's head, and the pin where
# the port's own path begins as its tail.
set chains {}
dict for {clock indexes} $scan_chains {
  foreach index $indexes {
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [scan_loads $head]
    if {[llength $loads] != 1 || [[lindex $loads 0] getTypeName] ne "dbITerm"} {
      error "scan_in\[$index\] reaches [llength $loads] scan pins, not one flop"
    }
    set head [[lindex $loads 0] getNet]
    set flops {}
    set seen {}
    set term [lindex $loads 0]
    while {[$term getTypeName] eq "dbITerm"} {
      set flop [$term getInst]
      if {[dict exists $seen [$flop getName]]} {
        error "scan chain $index loops at [$flop getName]"
      }
      dict set seen [$flop getName] 1
      lappend flops $flop
      set loads [scan_loads [[$flop findITerm QN] getNet]]
      if {[llength $loads] != 1} {
        error "[$flop getName] on scan chain $index reaches [llength $loads] scan pins"
      }
      set term [lindex $loads 0]
    }
    if {[$term getName] ne "scan_out\[$index\]"} {
      error "scan chain $index ends at [$term getName]"
    }
    set path [scan_tail $term]
    dict set chains $index [dict create clock $clock flops $flops head $head tail [lindex $path end] path $path]
  }
}

# Take the chains apart
# Buffers that served only a scan link go with it; the head keeps its
# port buffer.
set drivers_before [driver_map]
set removed_buffers 0
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  [[lindex $flops 0] findITerm SI] disconnect
  foreach flop [lrange $flops 1 end] {
    set net [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
    remove_idle $net
  }
  set tail [dict get $chain tail]
  set net [$tail getNet]
  $tail disconnect
  remove_idle $net
}
puts "Scan reorder: $removed_buffers buffers of the old links removed"

# Group each domain's flops by leaf
# A leaf's place is the mean centre of its flops. The leaves are sorted by
# x, cut into columns scan_leaf_column_width wide, and taken up and down
# the columns in turn.
set report [open $build/reports/scan_reorder.txt w]
puts $report "chain\tclock\tflops\tleaves\tleaf_changes_before\tleaf_changes_after\twire_um_before\twire_um_after\tfirst\tlast"
set order [open $build/reports/scan_leaf_order.txt w]
set first_stage {(^|\.)meta(\[[0-9]+\])?\$}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width [expr {2.0 * $scan_leaf_column_width * $dbu}]
dict for {clock indexes} $scan_chains {
  set groups {}
  foreach index $indexes {
    foreach flop [dict get $chains $index flops] {
      dict lappend groups [leaf_of $flop] $flop
    }
  }
  set leaves {}
  dict for {leaf flops} $groups {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      set x [expr {$x + [centre_x $flop]}]
      set y [expr {$y + [centre_y $flop]}]
    }
    lappend leaves [list $leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set leaves [lsort -command by_x $leaves]

  # Walk the columns
  set west [lindex $leaves 0 1]
  set columns {}
  foreach leaf $leaves {
    dict lappend columns [expr {int(([lindex $leaf 1] - $west) / $column_width)}] $leaf
  }
  set walk {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set column_leaves [lsort -command by_y [dict get $columns $column]]
    if {!$upward} {
      set column_leaves [lreverse $column_leaves]
    }
    foreach leaf $column_leaves {
      lappend walk {*}[nearest_walk [dict get $groups [lindex $leaf 0]] [lindex $walk end]]
    }
    set upward [expr {!$upward}]
  }

  # Cut the walk into the domain's chains, each as long as before
  set start 0
  foreach index $indexes {
    set before [dict get $chains $index flops]
    set chain [lrange $walk $start [expr {$start + [llength $before] - 1}]]
    incr start [llength $before]

    # Begin and end the chain at the flops nearest its ports
    # The walk's ends lie anywhere in the block, and the wire from a far
    # flop to the scan_out pin cost the bank 45 to 119 ps of clock to output.
    set chain [end_near $chain [port_centre "scan_in\[$index\]"] start]
    set chain [end_near $chain [port_centre "scan_out\[$index\]"] end]

    # Keep the first stage of a synchronizer off the end of the chain
    set keep [expr {[llength $chain] - 1}]
    while {$keep > 0 && [regexp $first_stage [[lindex $chain $keep] getName]]} {
      incr keep -1
    }
    if {$keep < [llength $chain] - 1} {
      set chain [concat [lreplace $chain $keep $keep] [list [lindex $chain $keep]]]
    }
    if {[regexp $first_stage [[lindex $chain end] getName]]} {
      error "scan chain $index ends on a synchronizer's first stage, [[lindex $chain end] getName]"
    }

    # Join the chain from its head to its tail
    set previous [dict get $chains $index head]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $order "$index\t[$flop getName]"
    }
    set tail [dict get $chains $index tail]
    $tail connect $previous

    set leaf_count [llength [lsort -unique [lmap flop $chain {leaf_of $flop}]]]
    puts $report [format "%d\t%s\t%d\t%d\t%d\t%d\t%.0f\t%.0f\t%s\t%s" $index $clock [llength $chain] $leaf_count \
      [leaf_changes $before] [leaf_changes $chain] [chain_length $before] [chain_length $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "Scan reorder: chain $index, [llength $chain] flops on $leaf_count leaves, [leaf_changes $before] changes of leaf before and [leaf_changes $chain] after"
  }
  if {$start != [llength $walk]} {
    error "the chains of $clock hold $start of [llength $walk] flops"
  }
}
close $report
close $order
puts [exec cat $build/reports/scan_reorder.txt]

# Check that only scan pins changed their drivers
# Every other input pin and output port must keep its driver; the pins of
# the scan_out ports' own paths are let through.
set tails {}
dict for {index chain} $chains {
  foreach pin [dict get $chain path] {
    if {[$pin getTypeName] eq "dbITerm"} {
      dict set tails "[[$pin getInst] getName]/[[$pin getMTerm] getName]" 1
    } else {
      dict set tails [$pin getName] 1
    }
  }
}
set changed 0
dict for {pin driver} [driver_map] {
  if {![dict exists $tails $pin] && [dict exists $drivers_before $pin] && [dict get $drivers_before $pin] ne $driver} {
    if {[incr changed] <= 5} {
      puts "Scan reorder: $pin was driven by [dict get $drivers_before $pin], now by $driver"
    }
  }
}
if {$changed > 0} {
  error "the new scan order changed the driver of $changed pins outside the chains"
}
puts "Scan reorder: every pin outside the chains keeps its driver"

write_db $build/4_1_scan_reorder.odb
