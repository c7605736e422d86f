# Partition timing view and budget

source flow/load.tcl
set corner $env(CORNER)

# Time the routed wires as sign-off extracts them
source flow/routed_rc.tcl
read_routed [extract_as_signoff]

# Write one corner
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

# Write the budget that each port leaves to the top
# A line gives the port, its direction, and the worst slack inside the
# partition against the boundary share of the constraints: setup at the
# slow and typical corners, hold at the fast one.
set side [expr {$corner eq "fast" ? "min" : "max"}]
set out [open $build/reports/7_budget_$corner.txt w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[lsearch -exact {clk} $name] >= 0} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  if {[llength $paths] == 0} {
    puts $out "$name $direction unconstrained"
    continue
  }
  puts $out [format "%s %s %.1f" $name $direction [get_property [lindex $paths 0] slack]]
}
close $out

# Write the clock arrival at the registers behind each port
# A line gives the port, a register that the port reaches or that reaches
# it, and that register's late clock arrival in ps from the clock port, with
# the late derate of the constraints. The top reads these to compare its own
# registers with those that face them across the pins.
proc late_clock_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return $late
    }
  }
  return ""
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set out [open $build/${level}_port_clocks_$corner.txt w]
puts $out "# Late clock arrival in ps at the registers behind each port of $level, $corner corner"
set written 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk scan_en} || [string match scan_* $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only]
  } else {
    set ends [get_fanin -to $port -startpoints_only]
  }
  set registers {}
  foreach end $ends {
    if {![$end is_top_level_port]} {
      lappend registers [get_full_name [$end instance]]
    }
  }
  foreach register [lsort -unique $registers] {
    if {![dict exists $clock_pins $register]} {
      continue
    }
    set late [late_clock_arrival [dict get $clock_pins $register]]
    if {$late eq ""} {
      error "$register, behind port $name, has no rising clock arrival"
    }
    puts $out [format "%s\t%s\t%.3f" $name $register $late]
    incr written
  }
}
close $out
if {$written == 0} {
  error "no register behind any port of $level has a clock arrival"
}
puts "Port clocks: $written registers written to $build/${level}_port_clocks_$corner.txt"
