# Ring frame ECO, timing of the changed logic and its repair

source flow/load_corners.tcl
source flow/summary.tcl
source eco/eco.tcl
set block [ord::get_db_block]
set reports $build/reports

# Time the routed wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# Find the pins that the change reaches
# These are the inputs of the new cells and of every cell on a touched
# net, and the data pins of the registers behind them.
set file [open $build/8_1_touched.txt]
set names [split [string trim [read $file]] \n]
close $file
set endpoints {}
foreach name $names {
  foreach term [[$block findNet $name] getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [[$inst getMaster] isSequential]} {
      lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$term getMTerm] getName]"]
    }
  }
}
foreach name {ring_out_data\[15\]$_DFF_P_ stage2_data\[15\]$_DFF_P_ stage1_position\[0\]$_DFF_P_ stage1_position\[1\]$_DFF_P_
  frame_match$_DFFE_PP_ frame_write$_DFFE_PP_} {
  lappend endpoints [get_pins u_ring_node.$name/D]
}

# Report the paths into them at both corners
set out [open $reports/8_4_paths.txt w]
set worst_setup 1e9
set worst_hold 1e9
foreach pin [lsort -unique $endpoints] {
  foreach scene {slow fast} {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes $scene] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene] 0] slack]
    puts $out [format "%-48s %-4s setup %9.1f ps hold %8.1f ps" [get_full_name $pin] $scene $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
}
close $out
foreach scene {slow fast} {
  foreach {check side} {setup max hold min} {
    report_checks -from [get_ports ring_in_valid] -to [get_pins {u_ring_node.ring_out_data\[15\]$_DFF_P_/D}] \
      -path_delay $side -scenes $scene -format full_clock_expanded -fields {slew cap fanout} > $reports/8_4_reply_${check}_$scene.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_4_electrical.txt
puts [exec cat $reports/8_4_paths.txt]
puts "ECO: changed logic, worst setup [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps"
stage_summary $reports/8_4_summary.txt [list eco_setup_ps [format %.1f $worst_setup] eco_hold_ps [format %.1f $worst_hold]]

# Repair only where the change misses its margins
set file [open $reports/8_4_electrical.txt]
set electrical [regexp -all {\(VIOLATED\)} [read $file]]
close $file
if {$worst_setup < $eco_setup_margin || $worst_hold < $eco_hold_margin || $electrical > 0} {
  error "the changed logic misses its margins (setup $worst_setup ps against $eco_setup_margin, hold $worst_hold ps against $eco_hold_margin, $electrical slew, load or fanout violations)"
}
puts "ECO: no repair needed"
write_db $build/8_4_repair.odb
