# Hand-off views of one level at one corner

source flow/load.tcl
set corner $env(CORNER)
set out $env(HANDOFF)
puts "handoff: $level at the $corner corner from $env(STAGE_INPUT)"

# Read the routed wires as sign-off extracts them
source flow/routed_rc.tcl
read_routed $env(ROUTED_SPEF)

# Write the timing view
# The constraints hold no input drivers, because a driver on the clock port
# would be counted into every arc of the view.
file mkdir $out/lib
write_timing_model -library_name ${level}_$corner $out/lib/${level}_$corner.lib
puts "handoff: wrote $out/lib/${level}_$corner.lib"

# Write the abstract and the netlist, which hold no corner
if {$corner eq "typical"} {
  file mkdir $out/lef $out/verilog
  write_abstract_lef -bloat_occupied_layers $out/lef/$level.lef
  puts "handoff: wrote $out/lef/$level.lef"
  write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $out/verilog/$level.v
  puts "handoff: wrote $out/verilog/$level.v"
}
