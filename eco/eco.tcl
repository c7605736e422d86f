# Ring frame ECO, common steps

# Find a register of the ring node by its name in the RTL
proc register {name} {
  set inst [[ord::get_db_block] findInst "u_ring_node.$name"]
  if {$inst eq "NULL"} {
    error "the start layout has no register u_ring_node.$name"
  }
  return $inst
}

# Give the net on an instance's pin
proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$term getNet]
}

# Give the instance that drives a net
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# Check that a net has the loads expected of it
proc expect_loads {net count} {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads != $count} {
    error "net [$net getName] has $loads loads, where the start layout is expected to have $count"
  }
}

# Check an instance's function by its master
proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "[$inst getName] is a $master, where a $pattern is expected"
  }
}

# Give the port or the cell from which a net's value comes, through buffers
proc net_source {net} {
  while 1 {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set inst [driver $net]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [pin_net $inst A]
  }
}

# Note a net whose pins change, so that it is routed again
set ::eco_touched {}
proc touch {net} {
  if {[lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

# Add a gate and its output net
# The net takes the signal's name, and the gate the same with _gate, since
# a netlist can't give a cell and a net one name.
proc add_gate {name master inputs} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_gate]
  set net [odb::dbNet_create $block $name]
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
    touch $input
  }
  [$inst findITerm Y] connect $net
  touch $net
  puts "ECO: added ${name}_gate ($master)"
  return $net
}

# Move a pin from its net to another
proc move_pin {inst pin net} {
  set term [$inst findITerm $pin]
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
  puts "ECO: [$inst getName]/$pin now on [$net getName]"
}

# Remove a cell and the net that it drove
proc remove_gate {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      touch [$term getNet]
    }
  }
  set net [[$inst findITerm Y] getNet]
  puts "ECO: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    set index [lsearch -exact $::eco_touched [$net getName]]
    set ::eco_touched [lreplace $::eco_touched $index $index]
    odb::dbNet_destroy $net
  }
}
