# Bank partition settings

# Outline
# Four banks, the context partition and four 10 um channels fill the width
# of the top, and the partitions run from the top strip to the core's north
# edge. The core width holds the pool row (four 16.72 um macros and two
# channels of 24.3 um) and, above it, the coverage and page-table pair
# with a 49.06 um channel. The core keeps two rows from the die edge, so
# that no rail or via of the grid reaches past the outline.
set die_width 116.64
set die_height 251.1
set core_margin 0.54
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Macros
set macro_halo 1.08
set pool_to_row_gap 10.8

# Routing
set top_layer M6
set pin_layers {M3 M5}

# Power grid
set grid_pin_layer M6
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3 via {}}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513 via {}}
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
