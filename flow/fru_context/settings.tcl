# Context partition settings

# Outline
# The context partition stands at the west end of the partition row, as tall
# as the banks. The context RAMs stand in a column along the west edge and
# the policy RAMs in one along the east edge, both facing a 34.16 um channel.
set die_width 85.212
set die_height 251.1
set core_margin 0.54
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Macros
set macro_halo 1.08
set macro_column_y 43.2
set macro_column_gap 2.16

# Routing
set top_layer M5
set pin_layers {M3 M5}

# Power grid
set grid_pin_layer M5
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3 via {}}
}
set grid_blocks {}

# Placement
# A band of 3 um along each SRAM's pin edge stays half empty during global
# placement, for the hold buffers that the SRAM inputs will need.
set place_density 0.55
set sram_pin_band 3.0
set sram_pin_density 50

# Scan
set scan_chains {clk {0 1 2 3}}
set scan_column_width 3.0
set scan_partitions {}
