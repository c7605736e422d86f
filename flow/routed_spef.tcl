# Extraction of a routed layout as sign-off makes it
# Run by OpenROAD on the DEF in SPEF_DEF, with the LEF files of the stage's
# environment; writes SPEF_OUT. The layout tools' databases are of a
# newer schema than OpenROAD reads, so the layout comes as DEF.

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $env(SPEF_DEF)

# Give the cuts sign-off's resistances, in ohms a cut
# The kit's technology LEF gives its cuts none.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
foreach {name ohms} $cut_resistance {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "the technology has no cut layer $name"
  }
  $layer setResistance $ohms
}

# Extract with the kit's rules, which serve every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(SPEF_OUT)
if {![file isfile $env(SPEF_OUT)] || [file size $env(SPEF_OUT)] == 0} {
  error "no SPEF written to $env(SPEF_OUT)"
}
puts "routed_spef: wrote $env(SPEF_OUT)"
