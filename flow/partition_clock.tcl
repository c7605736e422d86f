# Partition clock trunks

# Take each partition's clock pin off the clock net
# The tree builder would balance the partitions as sinks whose insertion is
# that of their views, behind a trunk of its own, and then delay every
# register of the top to match them.
proc detach_partition_clocks {} {
  set partitions {}
  foreach lib [split $::env(BLOCK_LIBS)] {
    lappend partitions [string range [file rootname [file tail $lib]] 0 end-5]
  }
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $partitions [[$inst getMaster] getName]] < 0} {
      continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend detached [list $inst [$pin getNet]]
    $pin disconnect
  }
  return $detached
}

# Find the top's registers that face each partition, and take them off the
# clock net
# A register faces a partition when it drives one of its pins or is driven
# by one; only those named by the patterns are moved. A register that faces
# several partitions goes with the one whose clock pin is nearest.
proc detach_facing_registers {detached patterns} {
  set block [ord::get_db_block]
  set nearest {}
  foreach item $detached {
    lassign $item inst net
    set name [$inst getName]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    foreach pin [get_pins -quiet $name/*] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {$port in {clk scan_en} || [string match scan_* $port]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set registers [get_fanin -to $pin -startpoints_only]
      } else {
        set registers [get_fanout -from $pin -endpoints_only]
      }
      foreach register $registers {
        if {[$register is_top_level_port]} {
          continue
        }
        set register_name [get_full_name [$register instance]]
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $register_name]} {
            set matched 1
          }
        }
        if {!$matched} {
          continue
        }
        set cell [$block findInst $register_name]
        lassign [$cell getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![dict exists $nearest $register_name] || $distance < [lindex [dict get $nearest $register_name] 1]} {
          dict set nearest $register_name [list $name $distance]
        }
      }
    }
  }
  set facing {}
  dict for {register_name choice} $nearest {
    set clock_pin [[$block findInst $register_name] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    $clock_pin disconnect
    dict lappend facing [lindex $choice 0] $register_name
  }
  return $facing
}

# Delay the top's own tree behind the clock port
# Each buffer of the list goes ahead of the tree's root, in order from the
# port, beside the root. The partitions' trunks stay on the port's net, so
# that each starts early against its targets at both corners and its pads
# can balance the two. Returns the cells added.
proc delay_top_tree {masters} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[$block findBTerm clk] getNet]
  set roots {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT" && ![string match clkbuf_partition_* [[$term getInst] getName]]} {
      lappend roots [$term getInst]
    }
  }
  if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
    error "the clock port drives [llength $roots] cells, not the tree's root buffer alone"
  }
  set cell [lindex $roots 0]
  set added {}
  foreach master [lreverse $masters] {
    set input [$cell findITerm A]
    set feed [$input getNet]
    $input disconnect
    set index 0
    while {[$block findInst clkbuf_top_delay_$index] ne "NULL"} {
      incr index
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_top_delay_$index]
    set output [odb::dbNet_create $block clknet_top_delay_$index]
    $output setSigType CLOCK
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $output
    $input connect $output
    lassign [$cell getLocation] x y
    $pad setLocation $x [expr {$y - round(1.0 * $dbu)}]
    $pad setPlacementStatus PLACED
    lappend added $pad
    set cell $pad
  }
  return $added
}

# Add a clock buffer of the trunks
proc trunk_buffer {master input x y} {
  global partition_cell_count
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_partition_$partition_cell_count]
  set output [odb::dbNet_create $block clknet_partition_$partition_cell_count]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr partition_cell_count
  return [list $cell $output]
}

# Put a pad buffer ahead of a buffer, beside it
proc pad_ahead {master cell step} {
  set input [$cell findITerm A]
  set feed [$input getNet]
  $input disconnect
  lassign [$cell getLocation] x y
  lassign [trunk_buffer $master $feed $x [expr {$y - $step}]] pad output
  $input connect $output
  return $pad
}

# Mean mid latency of registers of clk at a corner
# With no names, every register of clk at the top but those in skip;
# partitions and unclocked registers are left out.
proc register_mean_latency {{names {}} {skip {}} {corner slow}} {
  set block [ord::get_db_block]
  if {[llength $names]} {
    set pins [lmap name $names {get_pins $name/CLK}]
  } else {
    set pins [all_registers -clock [get_clocks clk] -clock_pins]
  }
  set latencies {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $skip $name] || [[[$block findInst $name] getMaster] isBlock]} {
      continue
    }
    set latency [clock_latency $pin $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    error "no clocked register to take a mean of"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Feed each partition's clock pin, and the top's registers that face it,
# from the clock port by a trunk of its own
# The trunk runs north from the port and then along the lane, with a
# buffer every step_um, on wires of the rule. Its last buffer stands next to
# the pin and drives it, and a tap buffer on the same net clocks the facing
# registers, on a tree of their own.
proc attach_partition_clocks {detached facing} {
  global partition_cell_count partition_trunk_buffer partition_trunk_step partition_trunk_lane
  global partition_trunk_rule partition_tap_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set root [$block findBTerm clk]
  set root_net [$root getNet]
  set root_box [$root getBBox]
  set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
  set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
  set lane [expr {round($partition_trunk_lane * $dbu)}]
  set step [expr {round($partition_trunk_step * $dbu)}]
  set near [expr {round(2.0 * $dbu)}]
  set partition_cell_count 0
  set trunks {}
  set tap_nets {}

  foreach item $detached {
    lassign $item inst old_net
    set name [$inst getName]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    # Lay the trunk's buffers north from the port, then along the lane
    # The first stands beside the port, so that the port's own driver sees
    # no long wire and the top's tree is not delayed by the trunks.
    set rise [expr {abs($lane - $root_y)}]
    set run [expr {abs($pin_x - $root_x)}]
    set length [expr {$rise + $run}]
    set stages [expr {max(1, int(ceil(double($length - $near) / $step)))}]
    set net $root_net
    set wide {}
    lassign [trunk_buffer $partition_trunk_buffer $net $root_x [expr {$root_y + $near}]] last net
    lappend wide [$net getName]
    for {set index 1} {$index <= $stages} {incr index} {
      set along [expr {$near + ($length - $near) * $index / $stages}]
      if {$along <= $rise} {
        set place [list $root_x [expr {$root_y + $along}]]
      } else {
        set sign [expr {$pin_x >= $root_x ? 1 : -1}]
        set place [list [expr {$root_x + $sign * ($along - $rise)}] $lane]
      }
      lassign [trunk_buffer $partition_trunk_buffer $net {*}$place] last net
      lappend wide [$net getName]
    }
    $pin connect $net

    # Route the trunk wide, where a rule is set
    if {$partition_trunk_rule ne ""} {
      foreach trunk_net $wide {
        assign_ndr -ndr $partition_trunk_rule -net $trunk_net
      }
    }

    # Tap the end for the facing registers
    set tap_cell ""
    if {[dict exists $facing $name]} {
      lassign [$last getLocation] end_x end_y
      lassign [trunk_buffer $partition_tap_buffer $net [expr {$end_x + round(2.0 * $dbu)}] $end_y] tap_cell tap_net
      foreach register [dict get $facing $name] {
        [[$block findInst $register] findITerm CLK] connect $tap_net
      }
      lappend tap_nets [$tap_net getName]
    }
    lappend trunks [list $inst $last $tap_cell]
  }
  return [list $trunks $tap_nets]
}

# Take a pad out again
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads {}
  foreach term [$output getITerms] {
    if {[$term getInst] ne $pad} {
      lappend loads $term
    }
  }
  odb::dbInst_destroy $pad
  foreach term $loads {
    $term disconnect
    $term connect $input
  }
  odb::dbNet_destroy $output
}

# Pad one branch of a trunk up to its targets
# Pads go ahead of the branch's buffer, which keeps driving its load: the
# partition's clock input slows a small buffer by over 30 ps. The measure
# gives the branch's offset from its target at the slow and the fast corner,
# which differ, as a trunk's wires do not speed up with its cells. Pads are
# added while the mean offset is early, and the last pad then takes
# whichever size, or none, leaves the larger of the two offsets nearest
# zero, since one pad moves the branch by about 20 ps.
proc pad_branch {cell measure} {
  global partition_pad_buffer partition_pad_limit partition_pad_sizes
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set offsets [{*}$measure]
  set first $cell
  set pads {}
  while {[tcl::mathop::+ {*}$offsets] < 0 && [llength $pads] < $partition_pad_limit} {
    set cell [pad_ahead $partition_pad_buffer $cell [expr {round(1.0 * $dbu)}]]
    lappend pads $cell
    set offsets [{*}$measure]
  }
  if {![llength $pads]} {
    return [list $offsets 0]
  }
  set pad [lindex $pads end]
  set best [list [worst_offset $offsets] $partition_pad_buffer]
  foreach master $partition_pad_sizes {
    $pad swapMaster [[ord::get_db] findMaster $master]
    set value [worst_offset [{*}$measure]]
    if {$value < [lindex $best 0]} {
      set best [list $value $master]
    }
  }
  remove_pad $pad
  set offsets [{*}$measure]
  if {[worst_offset $offsets] <= [lindex $best 0]} {
    return [list $offsets [expr {[llength $pads] - 1}]]
  }
  pad_ahead [lindex $best 1] [expr {[llength $pads] > 1 ? [lindex $pads end-1] : $first}] [expr {round(1.0 * $dbu)}]
  return [list [{*}$measure] [llength $pads]]
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
}

# Offsets of a pin's clock latency from its targets at the slow and fast
# corners, with a delay added at each
proc offsets_at {pin targets {added {0.0 0.0}}} {
  estimate_parasitics -placement
  set offsets {}
  foreach corner {slow fast} target $targets extra $added {
    lappend offsets [expr {[clock_latency $pin $corner] + $extra - $target}]
  }
  return $offsets
}

# Mean latency inside a partition of its registers that face the top
# Each view's stage writes a table of the late clock arrival at the
# registers behind each port; the mean of that table, without the late
# derate of the constraints, stands for the partition's registers. The
# midpoint of the view's earliest and latest clock paths does not: it
# follows the extremes, the SRAMs' gated clocks among them, and moved
# 14 ps against the port registers between two layouts of the context
# partition whose port registers sat 16 and 30 ps after it (trials T0 and
# T1, run record "Power and area of release 1.1", Clock and hold trials of
# release 1.2).
proc partition_port_mean {master corner} {
  global partition_table_derate
  set variable [expr {$corner eq "fast" ? "FAST_BLOCK_LIBS" : "BLOCK_LIBS"}]
  foreach lib [split $::env($variable)] {
    if {![string match "${master}_*.lib" [file tail $lib]]} {
      continue
    }
    set file [file join [file dirname $lib] ${master}_port_clocks_$corner.txt]
    set in [open $file]
    set values {}
    foreach line [split [read $in] "\n"] {
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      set fields [split $line "\t"]
      if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        error "$file: unreadable line: $line"
      }
      lappend values [lindex $fields 2]
    }
    close $in
    if {[llength $values] == 0} {
      error "$file lists no register"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values] / $partition_table_derate}]
  }
  error "no view of $master among $::env($variable)"
}

# Pad each trunk and its tap up to their targets
# The pin is clocked at the top's mean register latency less the mean
# latency of the partition's port registers, and the tap's registers at the
# partition's mean, at both corners. A partition that its trunk reaches late
# draws its tap's registers no further than the reach from the top's mean:
# some of them are port registers, which sign-off holds to a window of that
# mean. The top's tree comes out later after extraction than its estimate
# here, and a trunk near the port does not, so each pin aims later by the
# tree's growth, and earlier by its own growth where the settings give one.
proc balance_partition_clocks {trunks facing} {
  global partition_tap_reach
  # Time the top's tree and the tap trees
  set means [top_means $facing]
  puts [format "Partition clocks: top registers of clk at %.1f ps mean, %.1f fast, taps left out" {*}$means]
  set trees {}
  foreach trunk $trunks {
    lassign $trunk inst last tap_cell
    if {$tap_cell ne ""} {
      set registers [tap_registers $tap_cell]
      set input [get_pins [$tap_cell getName]/A]
      set tree {}
      foreach corner {slow fast} {
        lappend tree [expr {[register_mean_latency $registers {} $corner] - [clock_latency $input $corner]}]
      }
      dict set trees [$inst getName] [list $tree [llength $registers]]
    }
  }

  # Pad the trunks
  foreach trunk $trunks {
    lassign $trunk inst last tap_cell
    set name [$inst getName]
    set targets [pin_targets $inst $means]
    set pin [get_pins $name/clk]
    set start [offsets_at $pin $targets]
    lassign [pad_branch $last [list offsets_at $pin $targets]] offsets pads
    puts [format "Partition clocks: %s pin %+.1f ps from its target, %+.1f fast (%+.1f, %+.1f unpadded), %d pads" \
      $name {*}$offsets {*}$start $pads]
    if {$tap_cell eq ""} {
      continue
    }
    lassign [dict get $trees $name] tree count
    set input [get_pins [$tap_cell getName]/A]
    set tap_targets [lmap mean $means offset $offsets {
      expr {$mean + max(-$partition_tap_reach, min($partition_tap_reach, $offset))}
    }]
    set start [offsets_at $input $tap_targets $tree]
    lassign [pad_branch $tap_cell [list offsets_at $input $tap_targets $tree]] offsets pads
    puts [format "Partition clocks: %s tap of %d registers %+.1f ps from its target, %+.1f fast (%+.1f, %+.1f unpadded), %d pads" \
      $name $count {*}$offsets {*}$start $pads]
  }
}

# Mean latency of the top's registers of clk at the slow and fast corners,
# with the registers on the taps left out
proc top_means {facing} {
  set tapped {}
  dict for {name registers} $facing {
    foreach register $registers {
      dict set tapped $register 1
    }
  }
  estimate_parasitics -placement
  set means {}
  foreach corner {slow fast} {
    lappend means [register_mean_latency {} $tapped $corner]
  }
  return $means
}

# Targets of a partition's clock pin at the slow and fast corners
proc pin_targets {inst means} {
  global partition_tree_growth partition_pin_growth
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set insertion [list [partition_port_mean $master slow] [partition_port_mean $master fast]]
  set pin_growth {0.0 0.0}
  if {[dict exists $partition_pin_growth $name]} {
    set pin_growth [dict get $partition_pin_growth $name]
  }
  return [lmap mean $means value $insertion growth $partition_tree_growth pin $pin_growth {
    expr {$mean + $growth - $value - $pin}
  }]
}

# Delay the top's tree further while a trunk reaches its pin late unpadded
# Pads only add delay, so a trunk that is late stays late, as the context
# partition's did by 23 ps at both corners when its port registers came out
# 25.7 ps later than in an earlier layout (release 1.3, pending items of the
# flat clock check). Each buffer ahead of the top's tree moves every target
# later by its delay. A trunk counts as late when the mean of its two
# corners' offsets is over the given bound. Returns the number of buffers
# added.
proc delay_top_tree_for_trunks {trunks facing master limit bound} {
  set added 0
  while {1} {
    set means [top_means $facing]
    set latest ""
    set late_name ""
    foreach trunk $trunks {
      set inst [lindex $trunk 0]
      set offsets [offsets_at [get_pins [$inst getName]/clk] [pin_targets $inst $means]]
      set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {$latest eq "" || $mean > $latest} {
        set latest $mean
        set late_name [$inst getName]
      }
    }
    puts [format "Partition clocks: latest trunk %s at %+.1f ps over its target, mean of the corners" $late_name $latest]
    if {$latest <= $bound || $added >= $limit} {
      return $added
    }
    delay_top_tree [list $master]
    incr added
  }
}

# Registers below a tap buffer, through the tree built on its net
proc tap_registers {tap_cell} {
  set found {}
  set nets [list [[$tap_cell findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set cell [$term getInst]
      set master [$cell getMaster]
      if {[$master isSequential]} {
        lappend found [$cell getName]
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [$cell findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Keep the trunks as built
# Later repairs would otherwise size or remove the buffers, which were put
# in by script.
proc hold_partition_clocks {} {
  set cells [get_cells -quiet {clkbuf_partition_* clkbuf_top_delay_*}]
  set nets [get_nets -quiet {clknet_partition_* clknet_top_delay_*}]
  if {[llength $cells] == 0} {
    error "no partition clock trunk was built"
  }
  set_dont_touch $cells
  set_dont_touch $nets
}
