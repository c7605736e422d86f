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

# Behind the tree the chains are stitched again leaf by leaf, as at the top,
# in columns about as wide as a leaf's flops spread.
set scan_leaf_column_width 10.8

# Clock tree
# The bound on skew is less than half of the specification's 100 ps window,
# which the top's trunk and routing share.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 40

# Timing repair
# Hold is repaired 5 ps past the limit, for the couplings and the fill that
# the placed wires leave out.
set hold_margin 5
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routed repair
# Setup is repaired 5 ps past the limit on the extracted wires. Hold is
# padded to 7 ps, because flat timing at the top reads a block's hold 4 to
# 6 ps worse than the block alone.
set eco_setup_margin 5
set eco_hold_margin 7

# Global route
set route_adjustments [list M2-M3 0.25 M4-$top_layer 0.15]

# Antennas
# The kit has neither antenna rules nor a diode cell.
set antenna_diode ""

# Detailed route
set route_time_limit 3600

# Route again around any marker that the first route leaves, as at the top:
# a context layout of 555fccf left one short on M4.
set route_repair_rounds 3
set route_repair_margin 0.5

# Fill
# Each threshold voltage has its own fillers, since a gap takes the implant
# of the cells beside it.
set filler_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Slew repairs with scan_en free
set slew_repair_steps {tree route route_hold eco_hold}
