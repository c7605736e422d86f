# Extraction of the routed wires

# The kit's technology LEF gives its cuts no resistance, and sign-off's
# extraction gives them one. Where a level's settings list the cuts'
# resistances (ohms a cut), they are set before the wires are extracted, so
# that the routed repairs time the wires as sign-off does. The values stay
# in the database that the stage writes.
proc extract_routed {} {
  global platform extraction_cut_resistance
  if {[info exists extraction_cut_resistance]} {
    set tech [ord::get_db_tech]
    dict for {name ohms} $extraction_cut_resistance {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "the technology has no cut layer $name"
      }
      $layer setResistance $ohms
    }
  }
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
}
