# Extraction of the routed wires

# The kit's technology LEF gives its cuts no resistance, and sign-off's
# extraction gives them one. Where a level's settings list the cuts'
# resistances (ohms a cut), the routed wires of the stage's input layout
# are extracted as sign-off extracts them: by OpenROAD, with those
# resistances, into a SPEF that the stage reads at both corners. The flow's
# own extraction of the same top timed one hold end 17 ps better than
# sign-off, on the non-default-rule net under a gated subtree's root buffer,
# and with sign-off's SPEF read in its place gave sign-off's slack within
# 0.05 ps. Elsewhere the flow's own extraction serves.
proc extract_routed {} {
  global platform extraction_cut_resistance build
  if {![info exists extraction_cut_resistance]} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
    return
  }
  set stem $build/[file rootname [file tail $::env(STAGE_INPUT)]].routed
  set spef $stem.spef
  write_def $stem.def
  set ::env(SPEF_DEF) $stem.def
  set ::env(SPEF_OUT) $spef
  set ::env(CUT_RESISTANCE) $extraction_cut_resistance
  set ::env(EXTRACTION_RULES) $platform/rcx_patterns.rules
  if {[catch {exec openroad -no_splash -exit flow/routed_spef.tcl > $build/logs/[file tail $spef].log 2>@1} message]} {
    error "the extraction of $::env(STAGE_INPUT) failed: $message; see $build/logs/[file tail $spef].log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "the extraction of $::env(STAGE_INPUT) wrote no SPEF"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
