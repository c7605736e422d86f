# Partition abstract

source flow/load.tcl

# Block every layer that the partition uses, so that the top crosses it
# only above its top layer
write_abstract_lef -bloat_occupied_layers $build/$level.lef
