# Hold endpoints behind the clock tree, by pin and by clock relation

# Load the stage as the repair behind the tree does
# The stage comes from STAGE_INPUT, with the environment of a layout stage
# and CLOCK_TREE_BUILT set, so that the clocks are propagated.
if {![info exists env(CLOCK_TREE_BUILT)]} {
  error "hold_split.tcl: set CLOCK_TREE_BUILT, or the clocks stay ideal"
}
source flow/load_corners.tcl
set block [ord::get_db_block]
estimate_parasitics -placement
set stage [file rootname [file tail $env(STAGE_INPUT)]]
puts "Hold split: $level, $stage, hold margin $hold_margin ps"

# Tell clock cells, buffers and sequential pins apart by master
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc is_gate {master} {
  return [string match ICG* [$master getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk every clock from its port to the sinks
# Each sink (a flop, SRAM or partition clock pin) keeps its leaf, the cell
# that drives its clock net, and the nearest clock gate above it, or none.
set sink_leaf [dict create]
set sink_gate [dict create]
set clock_cells 0
set clock_buffers 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "hold_split.tcl: clock [get_name $clock] has no port net"
    }
    set front [list [list [$bterm getNet] port:[get_full_name $port] none]]
    while {[llength $front] > 0} {
      set next {}
      foreach item $front {
        lassign $item net leaf gate
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set name [$inst getName]
          if {[is_buffer $master] || ([is_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            set out [output_net $inst]
            if {$out eq "NULL"} {
              continue
            }
            incr clock_cells
            incr clock_buffers [is_buffer $master]
            lappend next [list $out $name [expr {[is_gate $master] ? $name : $gate}]]
          } elseif {![is_gate $master]} {
            dict set sink_leaf $name $leaf
            dict set sink_gate $name $gate
          }
        }
      }
      set front $next
    }
  }
}
if {$clock_buffers == 0} {
  error "hold_split.tcl: $stage has no clock tree"
}
puts "Hold split: [dict size $sink_leaf] clock sinks below $clock_cells clock cells"

# Find the flop or port that feeds a pin through buffers
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [$inst getName]
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return none
}

# Class of an endpoint pin
proc pin_class {iterm} {
  if {$iterm eq "NULL"} {
    return output_port
  }
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* [$master getName]] ? "sram_[regsub {_in.*} $pin {}]" : "partition"}]
  }
  if {[is_gate $master]} {
    return gate_enable
  }
  switch -- $pin {
    SI - SE { return scan }
    D { return data }
  }
  return other_$pin
}

# Relation of the launch and capture clock paths
proc relation {start end} {
  foreach name [list $start $end] {
    if {![dict exists $::sink_leaf $name]} {
      return [expr {[string match port:* $name] ? "port" : "unclocked"}]
    }
  }
  if {[dict get $::sink_leaf $start] eq [dict get $::sink_leaf $end]} {
    return same_leaf
  }
  set start_gate [dict get $::sink_gate $start]
  set end_gate [dict get $::sink_gate $end]
  if {$start_gate eq "none" && $end_gate eq "none"} {
    return tree_branch
  }
  return [expr {$start_gate eq $end_gate ? "same_gate" : "different_gates"}]
}

# Count the ends below the margin at the fast corner and at either corner
set found [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_margin]
set either [find_timing_paths -path_delay min -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_margin]
set either_ends [dict create]
foreach path $either {
  dict set either_ends [get_full_name [get_property $path endpoint]] 1
}
puts "Hold split: [llength $found] ends under $hold_margin ps at the fast corner, [dict size $either_ends] at either corner"

# Sort each fast-corner end by pin, relation and scan link
set out_file $build/hold_split_$stage.tsv
set out [open $out_file w]
puts $out "endpoint\tpin_class\trelation\tscan_link\tslack_ps\tstartpoint\tlaunch_gate\tcapture_gate"
set counts [dict create]
set below_zero 0
foreach path $found {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set slack [get_property $path slack]
  set end_iterm [expr {[$end_pin is_top_level_port] ? "NULL" : [sta::sta_to_db_pin $end_pin]}]
  set end_name [expr {$end_iterm eq "NULL" ? "port:[get_full_name $end_pin]" : [[$end_iterm getInst] getName]}]
  if {[$start_pin is_top_level_port]} {
    set start_name port:[get_full_name $start_pin]
  } else {
    set start_name [[[sta::sta_to_db_pin $start_pin] getInst] getName]
  }
  set class [pin_class $end_iterm]
  set kind [relation $start_name $end_name]
  set link 0
  if {$end_iterm ne "NULL" && [[$end_iterm getMTerm] getName] eq "SI" && [source_of $end_iterm] eq $start_name} {
    set link 1
  }
  set gates {}
  foreach name [list $start_name $end_name] {
    lappend gates [expr {[dict exists $sink_gate $name] ? [dict get $sink_gate $name] : "-"}]
  }
  dict incr counts $class,$kind
  dict incr counts $class,all
  dict incr counts all,$kind
  dict incr counts all,all
  dict incr counts links,$kind $link
  dict incr counts links,all $link
  if {$kind eq "different_gates"} {
    lassign $gates start_gate end_gate
    dict incr counts gates,[expr {$start_gate eq "none" ? "free" : "gated"}]_to_[expr {$end_gate eq "none" ? "free" : "gated"}]
  }
  if {$slack < 0} {
    incr below_zero
  }
  puts $out [join [concat [list [get_full_name $end_pin] $class $kind $link [format %.2f $slack] [get_full_name $start_pin]] $gates] \t]
}
close $out

# Report the table
set kinds {same_leaf same_gate different_gates tree_branch port unclocked all}
set classes {}
foreach key [dict keys $counts] {
  set class [lindex [split $key ,] 0]
  if {$class ni {all links gates} && $class ni $classes} {
    lappend classes $class
  }
}
puts "Hold split: $below_zero of them under 0 ps"
puts [join [concat pin $kinds] \t]
foreach class [concat [lsort $classes] all links] {
  set row [list $class]
  foreach kind $kinds {
    lappend row [expr {[dict exists $counts $class,$kind] ? [dict get $counts $class,$kind] : 0}]
  }
  puts [join $row \t]
}
foreach pair {free_to_gated gated_to_free gated_to_gated} {
  puts "Hold split: different gates, $pair [expr {[dict exists $counts gates,$pair] ? [dict get $counts gates,$pair] : 0}]"
}
puts "Hold split: ends written to $out_file"
