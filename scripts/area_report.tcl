# Utilization, channels, SLVT share and hold-buffer area

source [file join [file dirname [info script]] check_common.tcl]
set check_name AREA

# Limits of the specification
set widest_channel_um 12.0
set slvt_limit_pct 28.0
set hold_limit_pct 10.0

# Targets of release 1.2 against release 1.1
# Hold cells of the whole design at most half of 1.1's 92,000, and no
# level's hold share of cell area above its 1.1 figure.
set whole_hold_limit 46000
set hold_share_limit_pct {fru_context 4.39 fru_bank 8.68 hvar_fru 5.19}

# Levels, their partitions and the copies of each
set partition_modules {hvar_fru {fru_context fru_bank} fru_context {} fru_bank {}}

# Cells that hold repair adds
# The repair names its buffers hold followed by a number, and the kit's
# delay cells (HB) serve no other purpose.
set hold_names {hold[0-9]*}
set hold_masters {HB*}

set level [setting LEVEL]
if {![dict exists $partition_modules $level]} {
  stop "LEVEL $level is none of [dict keys $partition_modules]"
}
set input [setting CHECK_INPUT build]
set out [setting CHECK_OUT build/checks/$level]
set platform [setting PLATFORM_DIR]
file mkdir $out
puts "$check_name: $level, from [source_name]"

# Read one level's layout into a database of its own
# The partitions' abstracts come from the build folder in every case.
proc load {module} {
  set db [odb::dbDatabase_create]
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {L SL} {
    lappend lefs $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    lappend lefs $::platform/lef/$sram.lef
  }
  foreach partition [dict get $::partition_modules $module] {
    lappend lefs $::input/$partition/$partition.lef
  }
  foreach lef $lefs {
    odb::read_lef $db [need $lef]
  }
  set def [level_file $module def]
  if {[catch {odb::read_def [$db getTech] $def} chip] || $chip eq "NULL"} {
    stop "$def does not read"
  }
  puts "$::check_name: $module layout $def"
  return [$chip getBlock]
}

# Sort and sum one level's instances
# Fill and decap cells are not counted, taps are counted as cells but not
# in the shares, and a partition counts through its own layout.
proc tally {block} {
  set micron [$block getDbUnitsPerMicron]
  set result [dict create logic 0 logic_area 0.0 slvt 0 tap_area 0.0 macro_area 0.0 hold 0 hold_area 0.0 fill 0 blocks {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[dict exists $::partition_modules $name]} {
      dict lappend result blocks $inst
    } elseif {[$master isBlock]} {
      dict set result macro_area [expr {[dict get $result macro_area] + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr result fill
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      dict set result tap_area [expr {[dict get $result tap_area] + $area}]
    } else {
      dict incr result logic
      dict set result logic_area [expr {[dict get $result logic_area] + $area}]
      if {[string match *_SL $name]} {
        dict incr result slvt
      }
      set held 0
      foreach pattern $::hold_names {
        if {[string match $pattern [$inst getName]]} {
          set held 1
        }
      }
      foreach pattern $::hold_masters {
        if {[string match $pattern $name]} {
          set held 1
        }
      }
      if {$held} {
        dict incr result hold
        dict set result hold_area [expr {[dict get $result hold_area] + $area}]
      }
    }
  }
  return $result
}

# Read every level
set modules [concat [dict get $partition_modules $level] $level]
foreach module $modules {
  set block [load $module]
  dict set blocks $module $block
  dict set tallies $module [tally $block]
}
set copies [dict create $level 1]
foreach partition [dict get $partition_modules $level] {
  set count 0
  foreach inst [dict get $tallies $level blocks] {
    if {[[$inst getMaster] getName] eq $partition} {
      incr count
    }
  }
  if {$count == 0} {
    fail "$level places no copy of $partition"
  }
  dict set copies $partition $count
}

# Judge each level on its own
set report [open $out/area.txt w]
puts $report "# Area figures of $level and its partitions, from [source_name]"
puts $report "level\tcopies\tcells\tcell_um2\ttap_um2\tmacro_um2\tslvt_cells\tslvt_pct\thold_cells\thold_um2\thold_pct"
set whole [dict create logic 0 slvt 0 hold 0 used 0.0]
foreach module $modules {
  set tally [dict get $tallies $module]
  set count [dict get $copies $module]
  set logic [dict get $tally logic]
  if {$logic == 0} {
    stop "$module places no cells"
  }
  set slvt_pct [expr {100.0 * [dict get $tally slvt] / $logic}]
  set hold_pct [expr {100.0 * [dict get $tally hold_area] / [dict get $tally logic_area]}]
  puts $report [format "%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%d\t%.2f\t%d\t%.1f\t%.2f" $module $count $logic \
    [dict get $tally logic_area] [dict get $tally tap_area] [dict get $tally macro_area] \
    [dict get $tally slvt] $slvt_pct [dict get $tally hold] [dict get $tally hold_area] $hold_pct]
  if {$slvt_pct > $slvt_limit_pct} {
    fail "$module: SLVT on [format %.1f $slvt_pct]% of $logic cells, over $slvt_limit_pct%"
  } else {
    pass "$module: SLVT on [format %.1f $slvt_pct]% of $logic cells"
  }
  if {$hold_pct >= $hold_limit_pct} {
    fail "$module: [dict get $tally hold] hold cells take [format %.2f $hold_pct]% of the cell area, not under $hold_limit_pct%"
  } else {
    pass "$module: [dict get $tally hold] hold cells take [format %.2f $hold_pct]% of the cell area"
  }
  set share_limit [dict get $hold_share_limit_pct $module]
  if {$hold_pct > $share_limit} {
    fail "$module: hold cells take [format %.2f $hold_pct]% of the cell area, over the $share_limit% of release 1.1"
  } else {
    pass "$module: hold cells take [format %.2f $hold_pct]% of the cell area, within the $share_limit% of release 1.1"
  }
  dict incr whole logic [expr {$count * $logic}]
  dict incr whole hold [expr {$count * [dict get $tally hold]}]
  dict incr whole slvt [expr {$count * [dict get $tally slvt]}]
  dict set whole used [expr {[dict get $whole used] + $count * ([dict get $tally logic_area] + [dict get $tally tap_area] + [dict get $tally macro_area])}]
}

# Judge the whole design
if {[llength $modules] > 1} {
  set slvt_pct [expr {100.0 * [dict get $whole slvt] / [dict get $whole logic]}]
  puts $report [format "whole\t\t%d\t\t\t\t%d\t%.2f\t%d" [dict get $whole logic] [dict get $whole slvt] $slvt_pct [dict get $whole hold]]
  if {[dict get $whole hold] > $whole_hold_limit} {
    fail "whole design: [dict get $whole hold] hold cells, over $whole_hold_limit"
  } else {
    pass "whole design: [dict get $whole hold] hold cells, within $whole_hold_limit"
  }
  if {$slvt_pct > $slvt_limit_pct} {
    fail "whole design: SLVT on [format %.1f $slvt_pct]% of [dict get $whole logic] cells, over $slvt_limit_pct%"
  } else {
    pass "whole design: SLVT on [format %.1f $slvt_pct]% of [dict get $whole logic] cells"
  }
}

# Report the utilization over the core
# All cells and macros of every level, taps included, over the core of
# this level's layout. The specification's 52% is a starting figure, which
# the floorplan check holds; the final figure is reported here.
set block [dict get $blocks $level]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * [dict get $whole used] / $core_area}]
puts $report [format "utilization\t%.1f um2 of %.1f um2 core\t%.2f%%" [dict get $whole used] $core_area $utilization]
puts "note  utilization [format %.1f $utilization]% ([format %.0f [dict get $whole used]] um2 of cells and macros of every level over a [format %.0f $core_area] um2 core)"

# Check the channels between the partitions
# Partitions that share a stretch of height are neighbours where no other
# partition stands between them.
if {[llength [dict get $tallies $level blocks]] > 1} {
  set boxes {}
  foreach inst [dict get $tallies $level blocks] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  foreach left $boxes {
    lassign $left x0 y0 x1 y1 name
    set nearest ""
    foreach right $boxes {
      lassign $right u0 v0 u1 v1 other
      if {$other eq $name || $u0 < $x0 || min($y1, $v1) <= max($y0, $v0)} {
        continue
      }
      if {$nearest eq "" || $u0 < [lindex $nearest 0]} {
        set nearest $right
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set gap [expr {double([lindex $nearest 0] - $x1) / $micron}]
    puts $report [format "channel\t%s\t%s\t%.2f um" $name [lindex $nearest 4] $gap]
    if {$gap < 0} {
      fail "$name and [lindex $nearest 4] overlap by [format %.2f [expr {-$gap}]] um"
    } elseif {$gap > $widest_channel_um} {
      fail "the channel between $name and [lindex $nearest 4] is [format %.2f $gap] um, over $widest_channel_um um"
    } else {
      pass "the channel between $name and [lindex $nearest 4] is [format %.2f $gap] um"
    }
  }
}
close $report
puts "$check_name: figures in $out/area.txt"

verdict "$level ([source_name])"
