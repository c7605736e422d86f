# Extraction of a routed layout as sign-off makes it
# Run by OpenROAD on the DEF in SPEF_DEF, with the LEF files of the stage's
# environment and the cut resistances in CUT_RESISTANCE (name and ohms a
# cut, in pairs); writes SPEF_OUT. The layout tools' databases are of a
# newer schema than OpenROAD reads, so the layout comes as DEF.

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $env(SPEF_DEF)
set tech [ord::get_db_tech]
foreach {name ohms} $env(CUT_RESISTANCE) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "the technology has no cut layer $name"
  }
  $layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $env(SPEF_OUT)
puts "routed_spef: wrote $env(SPEF_OUT)"
