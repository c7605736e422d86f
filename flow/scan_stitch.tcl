# Scan chain stitching

source flow/load.tcl
set block [ord::get_db_block]

# Find the clock port behind a clock pin
# The walk goes back through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Give a pin a net, making one if it has none
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Remove a net that nothing reads, and the cell that drives it
proc remove_unread {net} {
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
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inputs {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unread $input
  }
}

# Drive a scan_out port from a chain's last net
# The tie cell that the RTL left on the port is removed; a port buffer next
# to the pin stays.
proc drive_scan_out {index net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set buffer NULL
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer ne "NULL"} {
    set tied [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  } else {
    set tied $port_net
    $port disconnect
    $port connect $net
  }
  remove_unread $tied
}

# Sort scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
dict for {clock flops} $domains {
  if {![dict exists $scan_chains $clock]} {
    error "[llength $flops] scan flops are clocked from '$clock', which has no chain"
  }
}

# Order each chain by location
# The flops of a domain are cut into chains by x, and each chain runs up and
# down an even number of columns about scan_column_width wide, so that it
# starts and ends at the south edge where the scan ports are.
# The centres are in database units, doubled.
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {[$box xMin] + [$box xMax]}]
}
proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {[$box yMin] + [$box yMax]}]
}
proc by_x {a b} {
  return [expr {[centre_x $a] - [centre_x $b]}]
}
proc by_y {a b} {
  return [expr {[centre_y $a] - [centre_y $b]}]
}
proc cut {items parts} {
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# Keep the first stage of a synchronizer off the end of a chain
set first_stage {(^|\.)meta(\[[0-9]+\])?\$}

set report [open $build/reports/scan_chains.txt w]
puts $report "chain\tclock\tflops\tcolumns\twire_um\tfirst\tlast"
set order [open $build/reports/scan_order.txt w]
dict for {clock indexes} $scan_chains {
  set flops [lsort -command by_x [dict get $domains $clock]]
  foreach index $indexes chain_flops [cut $flops [llength $indexes]] {
    set span [expr {([centre_x [lindex $chain_flops end]] - [centre_x [lindex $chain_flops 0]]) / 2000.0}]
    set columns [expr {2 * max(1, int(ceil($span / (2.0 * $scan_column_width))))}]
    set chain {}
    set column 0
    foreach column_flops [cut $chain_flops $columns] {
      set column_flops [lsort -command by_y $column_flops]
      if {$column % 2} {
        set column_flops [lreverse $column_flops]
      }
      lappend chain {*}$column_flops
      incr column
    }
    set end [expr {[llength $chain] - 1}]
    set keep $end
    while {$keep > 0 && [regexp $first_stage [[lindex $chain $keep] getName]]} {
      incr keep -1
    }
    if {$keep < $end} {
      set chain [concat [lreplace $chain $keep $keep] [list [lindex $chain $keep]]]
    }
    if {[regexp $first_stage [[lindex $chain end] getName]]} {
      error "scan chain $index ends on a synchronizer's first stage, [[lindex $chain end] getName]"
    }

    # Join the chain from its scan_in port to its scan_out port
    set previous [net_of [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
    set length 0.0
    set last_flop {}
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
      puts $order "$index\t[$flop getName]"
      if {$last_flop ne ""} {
        set length [expr {$length + (abs([centre_x $flop] - [centre_x $last_flop]) + abs([centre_y $flop] - [centre_y $last_flop])) / 2000.0}]
      }
      set last_flop $flop
    }

    drive_scan_out $index $previous
    puts $report "$index\t$clock\t[llength $chain]\t$columns\t[format %.0f $length]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
  }
}

# Join the partitions' own chains to the top's scan outputs
foreach {instance first} $scan_partitions {
  set partition [$block findInst $instance]
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set net [net_of [$partition findITerm "scan_out\[$chain\]"] "${instance}_scan_out\[$chain\]"]
    drive_scan_out [expr {$first + $chain}] $net
    puts $report "[expr {$first + $chain}]\tclk\tin $instance\t\t\t$instance/scan_in\[$chain\]\t$instance/scan_out\[$chain\]"
  }
}
close $report
close $order

# Buffer scan_en and repair slews
# The functional constraints hold scan_en by case analysis, which would
# leave its net unbuffered; the case is lifted for the repair alone, and
# every later stage reads the constraints again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Count the scan_en tree
set buffers 0
set scan_pins 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![$term isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      incr buffers
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[$term getMTerm] eq [$master findMTerm SE]} {
      incr scan_pins
    }
  }
}
puts "Scan enable: $buffers buffers and inverters drive $scan_pins SE pins"

write_db $build/3_2_scan_stitch.odb
