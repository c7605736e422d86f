# Floorplan and scan targets

# Targets of the specification, with the tolerances of this check
set die_aspect 2.0
set die_aspect_tolerance 0.01
set start_utilization 0.52
set start_utilization_tolerance 0.02
set least_macro_channel_um 10.0
set widest_partition_channel_um 12.0
set top_layers {hvar_fru M7 fru_context M5 fru_bank M6}
set chain_clocks {
  hvar_fru {20 clk 21 clk 22 clk 23 ring_clk}
  fru_context {0 clk 1 clk 2 clk 3 clk}
  fru_bank {0 clk 1 clk 2 clk 3 clk}
}
set partition_chains {
  u_context {0 1 2 3}
  u_bank0 {4 5 6 7}
  u_bank1 {8 9 10 11}
  u_bank2 {12 13 14 15}
  u_bank3 {16 17 18 19}
}
set pin_sides {
  in_* west
  out_* east
  alert_* north
  ring_* south
  clk south
  rst_n south
  scan_* south
}
set copies {hvar_fru 1 fru_context 1 fru_bank 4}

# Count failures by item
# Missing inputs count under the item "inputs", which no open row can cover.
set failures 0
set failed {}
set item inputs
proc fail {message {item ""}} {
  if {$item eq ""} {
    set item $::item
  }
  incr ::failures
  dict incr ::failed $item
  puts "FAIL  $message"
}
proc pass {message} {
  puts "ok    $message"
}
proc stop {message} {
  fail $message inputs
  puts "CHECK FAIL: $::failures failures, stopped early"
  exit 1
}

# Find the inputs
if {![info exists ::env(LEVEL)] || [dict exists $top_layers $::env(LEVEL)] == 0} {
  stop "set LEVEL to one of [dict keys $top_layers]"
}
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/$level/3_place.def"}]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "check: level $level, placed design $def_file"
proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty file $path"
  }
  return $path
}

# Read the flow's settings of a level into a dictionary
proc settings {name} {
  set file [need flow/$name/settings.tcl]
  set reader [interp create]
  if {[catch {$reader eval [list source $file]} message]} {
    interp delete $reader
    stop "$file does not read: $message"
  }
  set values {}
  foreach variable [$reader eval {info vars}] {
    if {[$reader eval [list array exists $variable]] == 0 && ![string match tcl_* $variable] && $variable ni {argv argv0 argc env auto_path}} {
      dict set values $variable [$reader eval [list set $variable]]
    }
  }
  interp delete $reader
  return $values
}
proc setting {values name key} {
  if {![dict exists $values $key]} {
    stop "flow/$name/settings.tcl sets no $key"
  }
  return [dict get $values $key]
}

# Read the kit and the placed design
read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  read_lef [need $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_lef [need $platform/lef/$sram.lef]
}
if {$level eq "hvar_fru"} {
  foreach partition {fru_context fru_bank} {
    read_lef [need $build/$partition/$partition.lef]
  }
}
read_def [need $def_file]
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::micron}]
}
set values [settings $level]

# Whether a file is there, failing the check where it is not
proc present {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path" inputs
    return 0
  }
  return 1
}

# Area of the cells that a synthesized netlist instantiates, and its blocks
proc netlist_area {file} {
  set area 0.0
  set blocks {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(} $text] {
    if {$master in {module input output inout wire reg assign}} {
      continue
    }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL" || [dict exists $::copies $master]} {
      dict incr blocks $master
      continue
    }
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
  return [list $area $blocks]
}

# Check the die
puts "check: die"
set item die
set top_values [expr {$level eq "hvar_fru" ? $values : [settings hvar_fru]}]
set die_width [setting $top_values hvar_fru die_width]
set die_height [setting $top_values hvar_fru die_height]
set aspect [expr {double($die_width) / $die_height}]
if {abs($aspect / $die_aspect - 1) > $die_aspect_tolerance} {
  fail "die $die_width x $die_height um is [format %.3f $aspect]:1, not $die_aspect:1"
} else {
  pass "die $die_width x $die_height um is [format %.3f $aspect]:1"
}

# Check the starting utilization of all levels
# Cells and macros are counted as synthesized, over the die's core.
set item utilization
lassign [setting $top_values hvar_fru core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
set counted 0
foreach name {hvar_fru fru_context fru_bank} {
  if {![present $build/$name/1_synth.v]} {
    continue
  }
  incr counted
  lassign [netlist_area $build/$name/1_synth.v] area blocks
  puts "check: $name synthesized cells and macros [format %.0f $area] um2, [dict get $copies $name] in the die"
  set used [expr {$used + $area * [dict get $copies $name]}]
  if {$name eq "hvar_fru"} {
    foreach partition {fru_context fru_bank} {
      set count [expr {[dict exists $blocks $partition] ? [dict get $blocks $partition] : 0}]
      if {$count != [dict get $copies $partition]} {
        fail "the top's netlist holds $count copies of $partition, not [dict get $copies $partition]"
      }
    }
  }
}
set utilization [expr {$used / $core_area}]
if {$counted < 3} {
  fail "starting utilization not judged: [expr {3 - $counted}] synthesized netlists are missing" inputs
} elseif {abs($utilization - $start_utilization) > $start_utilization_tolerance} {
  fail "starting utilization [format %.1f [expr {100 * $utilization}]]%, not within [expr {round(100 * $start_utilization_tolerance)}] points of [expr {round(100 * $start_utilization)}]%"
} else {
  pass "starting utilization [format %.1f [expr {100 * $utilization}]]% of the die's core"
}

# Sort the placed instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  stop "$def_file places no cells"
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level, [llength $cells] cells and [llength $macros] macros placed"

# Check the macro keep-outs
puts "check: keep-outs"
set item "$level/keep_outs"
set halo [expr {round([setting $values $level macro_halo] * $micron)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      if {[incr intruders] <= 5} {
        fail "[$cell getName] lies within the [um $halo] um keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within [um $halo] um of the [llength $macros] macros"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie within the keep-outs"
}

# Side of the die that a box touches
proc side {box} {
  set die $::die
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {name gap} $gaps {
    if {$best eq "" || $gap < $least} {
      set best $name
      set least $gap
    }
  }
  return [expr {$least <= $::micron / 10 ? $best : "inside"}]
}

# Check the pin sides
puts "check: pin sides"
set item "$level/pin_sides"
set wrong 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set wanted south
  if {$level eq "hvar_fru"} {
    set wanted ""
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted eq ""} {
      fail "port $name belongs to no interface with a side"
      continue
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[set found [side $box]] ne $wanted} {
        if {[incr wrong] <= 10} {
          fail "port $name is on the $found side, not the $wanted"
        }
      }
    }
  }
}
if {$signal_pins == 0} {
  fail "$def_file has no signal pins"
} elseif {$wrong == 0} {
  pass "$signal_pins signal pins on their sides"
} elseif {$wrong > 10} {
  fail "[expr {$wrong - 10}] more pins on the wrong side"
}

# Edge of a macro that its signal pins stand on, in its own frame
proc pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set gaps [list west [$box xMin] east [expr {$width - [$box xMax]}] south [$box yMin] north [expr {$height - [$box yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        dict incr edges $nearest
      }
    }
  }
  if {[dict size $edges] != 1} {
    return ""
  }
  return [dict keys $edges]
}

# Turn an edge by an orientation
proc turned {edge orientation} {
  set flips {R0 {} MY {west east east west} MX {south north north south} R180 {west east east west south north north south}}
  if {![dict exists $flips $orientation]} {
    return ""
  }
  set flip [dict get $flips $orientation]
  return [expr {[dict exists $flip $edge] ? [dict get $flip $edge] : $edge}]
}

# Check the macro orientations
# A macro's pins must face a channel of logic at least as wide as the least
# channel, and never the core's edge or another macro's side.
puts "check: macro orientation"
set item "$level/macro_orientation"
set srams 0
foreach macro $macros {
  set master [$macro getMaster]
  if {![string match fakeram* [$master getName]]} {
    continue
  }
  incr srams
  set edge [pin_edge $master]
  set facing [turned $edge [$macro getOrient]]
  if {$facing ni {west east}} {
    fail "[$macro getName] ([$master getName], [$macro getOrient]) has its pins facing '$facing', not east or west"
    continue
  }
  set box [$macro getBBox]
  if {$facing eq "east"} {
    set free [expr {[$core xMax] - [$box xMax]}]
  } else {
    set free [expr {[$box xMin] - [$core xMin]}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$facing eq "east" && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
    }
    if {$facing eq "west" && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
    }
  }
  if {[um $free] < $least_macro_channel_um} {
    fail "[$macro getName] faces $facing onto [format %.2f [um $free]] um, less than a $least_macro_channel_um um channel"
  } else {
    pass "[$macro getName] faces $facing onto a [format %.2f [um $free]] um channel"
  }
}
if {$level ne "hvar_fru" && $srams == 0} {
  fail "$def_file places no SRAM macro"
}

# Check the partitions in the top
if {$level eq "hvar_fru"} {
  puts "check: partitions"
  set item "$level/partitions"
  set row {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] in {fru_context fru_bank}} {
      lappend row [list [[$macro getBBox] xMin] $macro]
      if {[$macro getOrient] ni {R0 MY}} {
        fail "[$macro getName] is placed [$macro getOrient], so its pins leave the south edge"
      }
    }
  }
  set row [lsort -integer -index 0 $row]
  set names [lmap item $row {[lindex $item 1] getName}]
  if {$names ne {u_context u_bank0 u_bank1 u_bank2 u_bank3}} {
    fail "the partitions stand as {$names}, not u_context, u_bank0 to u_bank3 from west to east"
  }
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set gap [um [expr {[[[lindex $right 1] getBBox] xMin] - [[[lindex $left 1] getBBox] xMax]}]]
    if {$gap > $widest_partition_channel_um} {
      fail "the channel between [[lindex $left 1] getName] and [[lindex $right 1] getName] is $gap um, over $widest_partition_channel_um"
    } else {
      pass "the channel between [[lindex $left 1] getName] and [[lindex $right 1] getName] is $gap um"
    }
  }
}

# Next scan stops after a net: flop SI pins, block scan pins and scan outputs
# The walk passes through buffers and inverters, which port buffering and
# repair put on the chain.
proc scan_stops {net} {
  set stops {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend stops [list block $inst $pin]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set term [$driver findITerm $input]
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
  }
  return ""
}

# Check the scan chains
puts "check: scan chains"
set item "$level/scan_chains"
set wanted_chains [dict get $chain_clocks $level]
set flow_chains {}
dict for {clock indexes} [setting $values $level scan_chains] {
  foreach index $indexes {
    dict set flow_chains $index $clock
  }
}
if {[lsort -stride 2 -integer -index 0 $flow_chains] ne [lsort -stride 2 -integer -index 0 $wanted_chains]} {
  fail "the flow's scan_chains give {$flow_chains}, not {$wanted_chains} (chain clock)"
}
set flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    if {![string match SDFH* $master]} {
      fail "[$cell getName] is a $master, which has no scan input"
    } else {
      dict set flops [$cell getName] ""
    }
  }
}
set on_chains 0
dict for {index clock} $wanted_chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index has no connected scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set ended ""
  while {$ended eq ""} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      set ended "net [$net getName], which leads to [llength $stops] scan inputs"
      break
    }
    lassign [lindex $stops 0] kind thing
    if {$kind ne "flop"} {
      set ended [expr {$kind eq "port" && $thing eq "scan_out\[$index\]" ? "done" : "a $kind [expr {$kind eq "port" ? $thing : [$thing getName]}]"}]
      break
    }
    set name [$thing getName]
    if {[dict get $flops $name] ne ""} {
      set ended "a flop already on chain [dict get $flops $name] ($name)"
      break
    }
    dict set flops $name $index
    dict incr clocks [clock_port [$thing findITerm CLK]]
    incr length
    set net [[$thing findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ended "an open QN on $name"
      break
    }
  }
  incr on_chains $length
  if {$ended ne "done"} {
    fail "chain $index stops after $length flops at $ended, not at scan_out\[$index\]"
  } elseif {[dict keys $clocks] ne [list $clock]} {
    fail "chain $index has flops of the clocks {$clocks}, not $clock alone"
  } else {
    pass "chain $index runs $length flops on $clock from scan_in\[$index\] to scan_out\[$index\]"
  }
}
set loose {}
dict for {name index} $flops {
  if {$index eq ""} {
    lappend loose $name
  }
}
if {[dict size $flops] == 0} {
  fail "$def_file has no scan flops"
} elseif {[llength $loose]} {
  fail "[llength $loose] of [dict size $flops] scan flops are on no chain, such as [lindex $loose 0]"
} else {
  pass "all [dict size $flops] scan flops are on chains"
}

# Check the chains that pass through the partitions
if {$level eq "hvar_fru"} {
  dict for {instance indexes} $partition_chains {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      fail "no partition $instance"
      continue
    }
    foreach index $indexes pin {0 1 2 3} {
      set port [$block findBTerm "scan_in\[$index\]"]
      set stops [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [scan_stops [$port getNet]]}]
      if {$stops ne [list [list block $inst "scan_in\[$pin\]"]]} {
        fail "scan_in\[$index\] does not reach $instance/scan_in\[$pin\] alone"
      }
      set term [$inst findITerm "scan_out\[$pin\]"]
      set stops [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? {} : [scan_stops [$term getNet]]}]
      if {$stops ne [list [list port "scan_out\[$index\]"]]} {
        fail "$instance/scan_out\[$pin\] does not reach scan_out\[$index\] alone"
      }
    }
  }
  pass "partition chains checked at the top's pins"
}

# Check the routing layers
puts "check: routing layers"
set item "$level/routing_layers"
set tech [$db getTech]
proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    stop "no layer $name"
  }
  return [$layer getRoutingLevel]
}
set wanted_top [dict get $top_layers $level]
set highest [level_of $wanted_top]
set flow_top [setting $values $level top_layer]
if {$flow_top ne $wanted_top} {
  fail "the flow routes $level up to $flow_top, not $wanted_top"
}
set named [concat [dict keys [setting $values $level grid_straps]] [setting $values $level grid_pin_layer]]
if {[dict exists $values pin_layers]} {
  lappend named {*}[dict get $values pin_layers]
}
foreach name $named {
  if {[level_of $name] > $highest} {
    fail "the flow's settings use $name above $wanted_top"
  }
}
set above 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        incr above
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] == 0 && [[$wire getTechLayer] getRoutingLevel] > $highest} {
        incr above
      }
    }
  }
}
if {$above} {
  fail "$above pins or supply wires lie above $wanted_top"
} else {
  pass "pins and supply wires up to $wanted_top"
}

# Read the open rows of this run
# A row "check_targets/ITEM reason" in signoff/pending covers the failures
# of that item (die, utilization, or LEVEL/keep_outs and the like), and a
# row that covers no failure is itself a failure.
set open {}
if {[file isfile signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^check_targets/(\S+)\s+(.*\S)} $line -> key reason]} {
      if {$key in {die utilization} || [string match "$level/*" $key]} {
        dict set open $key $reason
      }
    }
  }
  close $channel
}
set excused 0
dict for {key reason} $open {
  if {[dict exists $failed $key]} {
    puts "open  $key: $reason"
    incr excused [dict get $failed $key]
  } else {
    fail "signoff/pending lists check_targets/$key, under which nothing fails: remove the row" inputs
  }
}

# Verdict
if {$failures > $excused} {
  puts "CHECK FAIL: $failures failures, [expr {$failures - $excused}] of them not on the open list"
  exit 1
}
if {$failures} {
  puts "CHECK OPEN: $level, every failure is on the open list"
  exit 0
}
puts "CHECK PASS: $level"
exit 0
