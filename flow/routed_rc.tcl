# Extraction of the routed wires

# Extract the stage's input layout as sign-off extracts it
# OpenROAD extracts the routed wires from DEF with the cuts' resistances
# that sign-off gives them (flow/routed_spef.tcl), into a SPEF beside the
# stage's input. The layout tool's own extraction of the top timed one hold
# end 17 ps better than sign-off, on the non-default-rule net under a gated
# subtree's root buffer, and with sign-off's SPEF read in its place gave
# sign-off's slack within 0.05 ps.
proc extract_as_signoff {} {
  global build
  set stem $build/[file rootname [file tail $::env(STAGE_INPUT)]].routed
  set spef $stem.spef
  file delete -force $spef
  write_def $stem.def
  set ::env(SPEF_DEF) $stem.def
  set ::env(SPEF_OUT) $spef
  if {[catch {exec openroad -no_splash -exit flow/routed_spef.tcl > $build/logs/[file tail $spef].log 2>@1} message]} {
    error "the extraction of $::env(STAGE_INPUT) failed: $message; see $build/logs/[file tail $spef].log"
  }
  return $spef
}

# Read a SPEF of the loaded layout
# A SPEF of another layout reads with warnings alone and leaves its nets
# without wires, so a driver that has loads and no parasitics stops the run.
# Drivers with no load, such as unused carry outputs, have no wire.
proc read_routed {spef {corners {}}} {
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "missing or empty SPEF $spef"
  }
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "unparsed parasitic annotation report after reading $spef"
  }
  set missing {}
  set listing 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[string match "Found * unannotated drivers*" $name]} {
      set listing 1
      continue
    }
    if {[string match "Found *" $name]} {
      set listing 0
    }
    if {!$listing || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $driver] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$driver eq "" || $loads} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "$spef leaves [llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 4]"
  }
  puts "Parasitics: $spef annotates every loaded driver ($count without a load)"
}

# Time the routed wires of a repair or report stage
# A level whose settings set routed_extraction to signoff is timed on
# sign-off's extraction; the others on the layout tool's own.
proc extract_routed {} {
  global platform routed_extraction
  if {![info exists routed_extraction] || $routed_extraction ne "signoff"} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
    return
  }
  set spef [extract_as_signoff]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
