# Partition timing view

source flow/load.tcl
set corner $env(CORNER)

# Write one corner from placed wires
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
