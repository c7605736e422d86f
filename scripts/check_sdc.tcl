# Resolved constraints against sign-off's

source [file join [file dirname [info script]] check_common.tcl]
set check_name SDC
set resolved [need [setting RESOLVED_SDC]]
set expected [need [setting PORT_SLACKS]]
set references [need [file rootname $expected].references]

# Check that the file stands alone
set text [read_text $resolved]
foreach word {source at_mean_arrival mean_clock_arrival reference_pin clock_arrival} {
  if {[regexp [string cat {(^|\W)} $word {(\W|$)}] $text]} {
    fail "$resolved still uses $word"
  }
}

# Time the level under the resolved file alone
set env(SDC_FILES) $resolved
unset -nocomplain env(CLOCK_TREE_BUILT)
source flow/load.tcl
source scripts/port_slacks.tcl
if {[llength [info commands at_mean_arrival]]} {
  fail "reading $resolved defined at_mean_arrival"
}
source flow/routed_rc.tcl
read_routed $env(ROUTED_SPEF)
write_port_slacks $resolved.slacks

# Compare each port's slack with sign-off's
# An input must agree to 0.05 ps. An output may lose the reconvergence
# credit between its register and the reference, which is at most the
# spread between the reference's early and late arrival, and never gain.
set tolerance 0.05
set credit_limit 0.0
foreach line [split [string trim [read_text $references]] "\n"] {
  if {[llength $line] != 3} {
    stop "unparsed line of $references: $line"
  }
  lassign $line pin early late
  set credit_limit [expr {max($credit_limit, $late - $early)}]
}
set before {}
foreach line [split [string trim [read_text $expected]] "\n"] {
  if {[llength $line] != 4} {
    stop "unparsed line of $expected: $line"
  }
  dict set before [lindex $line 0] [lrange $line 1 end]
}
set compared 0
set worst_loss 0.0
foreach line [split [string trim [read_text $resolved.slacks]] "\n"] {
  lassign $line port direction max min
  if {![dict exists $before $port]} {
    fail "port $port is not in $expected"
    continue
  }
  set was [dict get $before $port]
  dict unset before $port
  foreach side {max min} now [list $max $min] then [lrange $was 1 2] {
    if {$now eq "none" || $then eq "none"} {
      if {$now ne $then} {
        fail "$port $side: slack $now against $then"
      }
      continue
    }
    set change [expr {$now - $then}]
    incr compared
    if {$direction eq "input" && abs($change) > $tolerance} {
      fail [format "%s %s: input slack %.2f ps against %.2f ps" $port $side $now $then]
    } elseif {$direction eq "output" && ($change > $tolerance || $change < -$credit_limit - $tolerance)} {
      fail [format "%s %s: output slack %.2f ps against %.2f ps" $port $side $now $then]
    }
    set worst_loss [expr {min($worst_loss, $change)}]
  }
}
if {[dict size $before]} {
  fail "[dict size $before] ports of $expected are missing, such as [lrange [dict keys $before] 0 2]"
}
if {!$compared} {
  fail "no port slack was compared"
}
puts [format "ok    %d port slacks compared, the largest loss %.2f ps against a credit of %.2f ps at most" $compared [expr {-$worst_loss}] $credit_limit]
verdict "$resolved"
