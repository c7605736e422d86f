# Constraints of one level, mode and corner with the clock reference resolved

source flow/load.tcl
source scripts/port_slacks.tcl
set corner $env(CORNER)
set mode $env(MODE)
set out $env(HANDOFF)/sdc
file mkdir $out
set name $out/$level.$mode.$corner
puts "handoff: resolving the $mode constraints of $level at the $corner corner"

# Read the routed wires as sign-off extracts them
source flow/routed_rc.tcl
read_routed $env(ROUTED_SPEF)

# Record the port slacks under the constraints as sign-off reads them
write_port_slacks $name.slacks

# Write the constraints as the timer holds them
write_sdc -digits 4 $name.written.sdc

# Resolve each port delay's reference pin
# A port delay against a reference pin counts from that register's clock
# arrival: late for an input's -max and an output's -min, early for the
# other two. The number takes the arrival at this corner, so each corner
# gets a file of its own. An output loses the reconvergence credit that the
# timer gives between its launching register and the reference, so the
# resolved file is never more optimistic than the original.
set source [open $name.written.sdc]
set lines {}
set resolved 0
set references {}
while {[gets $source line] >= 0} {
  if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} {
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay options pin rest]} {
    if {[string match "*-reference_pin*" $line]} {
      error "unparsed reference pin in: $line"
    }
    lappend lines $line
    continue
  }
  if {[string match "*-clock_fall*" $options] || [string match "*-clock_fall*" $rest]} {
    error "falling reference edge in: $line"
  }
  set reference [get_pins $pin]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  dict set references $pin [list $early $late]
  set sides {}
  foreach side {max min} {
    if {[string match "*-$side *" "$options $rest "]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  regsub -all { -(max|min)( |$)} "$options $rest" { } words
  set words [string trim $words]
  foreach side $sides {
    if {($command eq "set_input_delay") == ($side eq "max")} {
      set arrival $late
    } else {
      set arrival $early
    }
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    lappend lines [format "%s %.4f -%s %s" $command $value $side $words]
    incr resolved
  }
}
close $source
file delete $name.written.sdc

# Write the resolved file, naming each reference at its head
# A mode timed against the clock pin has no reference; its references file
# then holds the pin with no arrival, so that the check allows no credit.
set target [open $name.sdc w]
puts $target "# $level $mode mode, $corner corner"
set channel [open $name.references w]
if {[dict size $references] == 0} {
  puts $target "# Port delays count from the clock edge at the clock pin, as a tester times them;\n# the project's flat check judges this mode, which sign-off does not time."
  puts $channel [list clock_pin 0.0 0.0]
  puts "handoff: no reference pin, port delays count from the clock pin"
} else {
  puts $target "# Port delays count from the clock edge at the port. Sign-off counts them from"
  puts $target "# the register nearest the mean clock arrival, whose arrival is added here:"
}
dict for {pin times} $references {
  puts $target [format "#   %s, %.2f ps early, %.2f ps late" $pin {*}$times]
  puts $channel [list $pin {*}$times]
  puts [format "handoff: reference %s at %.2f ps early, %.2f ps late" $pin {*}$times]
}
close $channel
puts $target [join $lines "\n"]
close $target

# Write a partition's budget, its clocks and port constraints alone
if {$mode eq "func" && $level ne "hvar_fru"} {
  set source [open $name.sdc]
  set target [open $out/$level.budget.$corner.sdc w]
  puts $target "# $level port budgets, $corner corner, resolved as in $level.func.$corner.sdc"
  while {[gets $source line] >= 0} {
    if {[regexp {^(current_design|create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_driving_cell) } $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  puts "handoff: wrote $out/$level.budget.$corner.sdc"
}
puts "handoff: wrote $name.sdc with $resolved port delays resolved"
