# Clock tree

source flow/load_corners.tcl

source flow/clock_report.tcl
source flow/partition_clock.tcl

# Take the partitions and the registers that face them off the clock net
# Balanced by the tree builder, the partitions sat behind a trunk of up to
# 215 ps and every register of the top waited for them, at 470 ps. Each
# partition gets a trunk of its own once the registers' tree is built, and
# the top's registers across its boundary that the settings name hang on a
# tap of that trunk.
set partitions [detach_partition_clocks]
set facing {}
if {[llength $partitions] > 0} {
  set facing [detach_facing_registers $partitions $partition_tap_registers]
}
dict for {name registers} $facing {
  puts "Partition clocks: [llength $registers] registers of the top face $name"
}

# Build the tree
# The SRAM clock pins stay on the tree with the registers, which balances
# them to the registers' latency. The skew bound leaves room in the
# specification's window for the top's own trunk and for routing.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr root_only

# Feed the partitions and their facing registers from the clock port
if {[llength $partitions] > 0} {
  if {[llength $top_tree_delay]} {
    set delayed [delay_top_tree $top_tree_delay]
    puts "Partition clocks: [llength $delayed] buffers ahead of the top's tree"
  }
  if {$partition_trunk_rule ne ""} {
    create_ndr -name $partition_trunk_rule -width $partition_trunk_width -spacing $partition_trunk_spacing
  }
  lassign [attach_partition_clocks $partitions $facing] trunks tap_nets
  if {[llength $tap_nets]} {
    clock_tree_synthesis -clk_nets $tap_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
      -max_skew $clock_max_skew -apply_ndr none
  }
  if {[llength $top_tree_delay_more]} {
    set more [delay_top_tree_for_trunks $trunks $facing {*}$top_tree_delay_more]
    puts "Partition clocks: $more more buffers ahead of the top's tree"
  }
  balance_partition_clocks $trunks $facing
  hold_partition_clocks
}

# Legalize the tree's cells and join their supplies
detailed_placement
check_placement
global_connect

# Report the tree at both corners
estimate_parasitics -placement
clock_report $build/reports/4_1_clock_tree.txt

write_db $build/4_1_clock_tree.odb
