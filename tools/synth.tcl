# Synthesis

set design $env(DESIGN)
set out $env(BUILD_DIR)
set_thread_count $env(THREADS)

# Read the slow corner
# The first Liberty sets the time unit, so the cells come before the SRAMs.
foreach lib [concat $env(CELL_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# Keep to cells that have a scan twin
set_dont_use $env(SYNTH_DONT_USE)

# Read the design
set blackboxes {}
foreach module $env(BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $design {*}$blackboxes {*}$env(RTL_FILES)

# Hold every register of the RTL
# The rtl check of sign-off pairs registers by name, and the scan swap
# expects the value of the source in each flop, never its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the constraints
foreach sdc $env(SDC_FILES) {
  read_sdc -read_dir /opt/signoff $sdc
}

# Build
synthesize -stages $out/stages
report_results
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt

# Write the netlist
write_netlist $out/1_synth.v
