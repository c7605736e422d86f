# Top level settings

# Outline
# A 2:1 die at 52% utilization over the cells and macros of every level:
# synthesis gives 91,581 um2 (four banks of 19,353.3, the context
# partition 7,023.5 and the top 7,144.0, macros included), so 176,118 um2
# of die, rounded to 594.0 x 297.0 um. A strip along the south edge holds the ingress, aligner, steer
# and merge, and the partitions stand in one row above it, up to the core's
# north edge.
set die_width 594.0
set die_height 297.0
set core_margin 1.08
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set strip_height 45.0
set partition_channel 10.0
set partition_row {u_context u_bank0 u_bank1 u_bank2 u_bank3}

# Keep-out around the partitions
set macro_halo 1.08

# Alert queue at the north end of the channel between banks 1 and 2
# The queue takes about 250 um2, which fills half of 10 x 80 um.
set alert_queue_height 80.0

# Routing
# The top crosses a bank only on M7 and the context partition on M6 and M7,
# as the blocks' abstracts obstruct every layer that they use.
set top_layer M7

# Power grid
# M7 straps run over everything and join the banks' M6 pins. The M6 straps
# stand twice as far apart as in the partitions, to leave horizontal tracks
# in the strip, which carries the command bus and the merge chain. They are
# offset by half a pitch, 5.4 um clear of the partitions' south edge: at
# 0.513 um one VSS strap lay on that edge, over the context partition's
# pins, and the router shorted 15 of their wires to it.
set grid_pin_layer M7

# Over the context partition the grid keeps to the pitch of its M5 pins,
# 5.4 um. Its own M6 straps take the place of the core's there, and an M7
# strap is added between each two of the core's, so that each pin but the
# easternmost of each net has an M7 strap of its net over it (VSS) or
# beside it (VDD, 0.09 um off), and each crossing a V5 and V6 stack. The
# drop analysis draws a block's current at the middle of each of its pin
# shapes, and the M6 straps over the partition are laid so that a pair
# crosses there, 125.55 um above its south edge; the first pair stands
# 6.4 um clear of that edge.
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3 via {}}
  M6 {width 0.288 spacing 0.096 pitch 10.8 offset 5.913 via {}}
  M7 {width 0.544 spacing 0.128 pitch 10.8 offset 1.0 via {-cut_pitch {0.34 0.08}}}
}
set grid_blocks {
  fru_bank {connects {{M6 M7 {-cut_pitch {0.34 0.08}}}}}
  fru_context {
    straps {M6 {width 0.288 spacing 0.096 pitch 5.4 offset 6.558}}
    halve_pin_pitch 1
    connects {{M5 M6 {}} {M6 M7 {-cut_pitch {0.34 0.08}}}}
  }
}

# Placement
set place_density 0.6
set sram_pin_band 0
set sram_pin_density 0

# A band under each partition's pin edge stays half empty while the cells
# spread, for the routes into the partitions' pins.
set partition_pin_band 6.0
set partition_pin_density 50

# Scan
set scan_chains {clk {20 21 22} ring_clk {23}}
set scan_column_width 3.0

# Behind the tree the chains are stitched again leaf by leaf: neighbours on
# a chain share a clock leaf, but for one link at each change of leaf. The
# leaves are taken up and down columns about as wide as a leaf's flops
# spread (10 um at the median).
set scan_leaf_column_width 10.8

# Partition chains
set scan_partitions {u_context 0 u_bank0 4 u_bank1 8 u_bank2 12 u_bank3 16}
set partition_chains 4

# Clock tree
# The bound on skew is less than half of the specification's 100 ps window,
# which the top's trunk and routing share.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 40

# Partition clock trunks
# Each trunk runs from the clock port along a lane 5 um south of the
# partitions, with an SLVT BUFx16f every 150 um on wide wires, and its last
# buffer drives the pin. A tap buffer at the end can clock the facing
# registers, and small buffers ahead of the last trunk buffer and of the tap
# buffer delay each branch to its target.
set partition_trunk_buffer BUFx16f_ASAP7_75t_SL
# A trunk's long wires keep their delay at the fast corner while its cells
# and the top's tree speed up, so a trunk that meets its target at the slow
# corner comes 6 to 18 ps late at the fast one. Pads add delay at both
# corners in the ratio of the cells and cannot take it back, and the context
# partition and bank 3 came out late at both corners unpadded, which left
# their means up to 15.7 ps and their facing pairs up to 32 ps apart from
# the top's in the flat clock check. A buffer ahead of the top's own tree
# delays every register of the top by about one pad, so that every trunk
# starts early and its pads can split the two corners' offsets (trials T2
# and T3, run record "Power and area of release 1.1", Clock and hold trials
# of release 1.2).
set top_tree_delay {BUFx2_ASAP7_75t_L}
# Further buffers of that kind, at most the count given, go ahead of the top's
# tree while a trunk's unpadded offset from its target, the mean of the two
# corners in ps, is over the bound: about half the mean delay of one buffer,
# so that a buffer is added only where it brings the trunk nearer.
set top_tree_delay_more {BUFx2_ASAP7_75t_L 2 7.0}
set partition_tap_buffer BUFx12f_ASAP7_75t_L
set partition_pad_buffer BUFx2_ASAP7_75t_L
set partition_pad_limit 16
set partition_pad_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set partition_trunk_step 150.0
set partition_trunk_lane 40.0
# The trunks' wires take the second width of each layer's width table (five
# times the least on M4 to M7), with the spacing that the layer's table asks
# of it. At twice the width and spacing, which no table lists, the router
# wrote every trunk wire at the least width ("taper", with a warning), and
# the far trunks came out 15 to 29 ps later than at the tree; with the
# tables' widths they route wide on M6 and M7 and come out up to 26 ps
# earlier (run record "Partition clock plan", Wide trunks).
set partition_trunk_rule partition_trunk
set partition_trunk_width {M2:M3 0.018 M4:M5 0.12 M6:M7 0.16}
set partition_trunk_spacing {M2:M3 0.018 M4:M7 0.072}
set partition_tap_reach 5.0
# The top's registers of clk came out 9 ps later at the slow corner and 4 ps
# at the fast one after extraction than at the tree.
# Measured in the trials between bf51d0c and debc4fd (run record "Partition
# clock plan", Trunks). If a changed layout moves it, the flat clock check
# (scripts/clock_report.tcl) fails a partition mean more than 15 ps off the
# top's or a facing pair over 20 ps.
set partition_tree_growth {9.0 4.0}
# The estimate at the tree times a rule of given widths as wires of the
# least width, so each pin comes out this much later (negative: earlier)
# after extraction than there, in ps at the slow and fast corners. Each pin
# aims that much earlier.
# First measured in trial H2 (run record "Partition clock plan", Wide
# trunks); each figure here is that one plus what was still left in the
# layouts of ce0e9ae and da0802a: the partition's mean register offset from
# the top's in the flat clock check on sign-off's parasitics, less the
# offset of its pin at the tree in the clock tree log (run records "Release
# 1.4" and "Release 1.5"). If a
# changed layout moves it, the flat clock check (scripts/clock_report.tcl)
# fails a partition mean more than 15 ps off the top's or a facing pair
# over 20 ps.
# The partitions' tables of port register arrivals carry the late derate of
# their constraints (set_timing_derate -late 1.05), which the trunks' targets
# take off.
set partition_table_derate 1.05

set partition_pin_growth {
  u_context {-27.0 -21.1}
  u_bank0 {-29.3 -23.5}
  u_bank1 {-29.7 -23.9}
  u_bank2 {-34.5 -27.7}
  u_bank3 {-30.8 -24.5}
}

# Registers of the top on the partitions' taps
# The list is empty. The last stage of the command bus, the merge stage under
# each bank, and the lookup and result registers under u_context
# ({u_steer.cmd_* u_command_relay.* u_merge.g_channel* u_ingress.lookup_*
# u_steer.pin_*}) were tapped in a trial, and the short paths and scan links
# between their trees and the top's tree took hold cells of 11.4% of the cell
# area, over the limit of 10% (run record "Partition clock plan", Taps).
set partition_tap_registers {}

# Timing repair
# Hold is repaired 5 ps past the limit, for the couplings and the fill that
# the placed wires leave out.
set hold_margin 5

# On the global routes the top repairs only ends that miss hold. The long
# wires that repair buffers there speed up paths that the repair behind
# the tree had padded just past 5 ps, and any margin there padded those
# again with over 14,000 cells (12.2% of the cell area at 2 ps).
set route_hold_margin -0.5
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold repair after routing
# The margin on the global routes is taken off, so extraction leaves a few
# ends a few ps short of hold; they are padded on the routed layout. The
# routed repair times the wires as sign-off extracts them (flow/routed_rc.tcl),
# and with sign-off's own SPEF read in its place the top's worst hold end
# came within 0.05 ps of sign-off's slack, so the margin there is 0.5 ps; at
# 1 ps the padding took the top's hold cells to 5.194% of its cell area,
# over release 1.1's 5.19%.
set eco_hold_margin 0.5
# Setup is repaired there too, 45 ps past the limit. The output budgets
# count from the register nearest the mean clock arrival, which the flat
# check takes over every level and the flow over the top's registers alone.
# With the facing clock ECO, a shift of that mean under 1 ps moved the flat
# check's reference register 11.4 ps earlier, and the alert outputs,
# repaired to +15 ps here, missed flat setup by 15.1 ps. Aimed 40 ps past
# the limit they passed by 2.9 ps, 45 ps by 13.1 ps; at 50 ps the routed
# repair left 42 routing violations (run record "Partition clock plan",
# Facing clock ECO).
set eco_setup_margin 45

# Clock ECO of the registers that face a partition, ahead of that repair
# The specification bounds each facing pair at 20 ps at both corners. The
# stage estimates a pair from the partition's own arrival at its register
# (its table beside the timing view) added to the arrival at its pin, and
# aims 2 ps inside the bound, for the new wires and the rest of the
# difference from the flat check. A partition trunk's buffer or the clock
# cells above a register may swap to SLVT; a register still over the bound
# moves to the leaf of its own clock source, with a sink within the reach,
# that brings its pairs closest, one register a leaf in each round (run
# record "Partition clock plan", Facing clock ECO).
set facing_clock_bound 18.0
set facing_clock_reach 10.0
set facing_clock_leaf_limit 1
set facing_clock_rounds 3

# The flat clock check's arrival at the partitions' clock pins (its arrival
# at their registers less theirs in the partitions' tables) came 2.8 to
# 3.8 ps later than the top's own timing at the slow corner and 1.6 to
# 2.2 ps later at the fast one, and the estimate adds 3.2 and 1.8 ps.
# Measured on the release layout of d010e1b (run record "Partition clock
# plan", Facing clock ECO, Method). If a changed layout moves it, every pair
# is off its estimate by as much, and only the facing-pair report of the
# flat clock check (scripts/clock_report.tcl) fails, on a pair over 20 ps.
set facing_clock_pin_offset {3.2 1.8}
# The clock cells up to this many levels above a register may swap their
# threshold voltage.
set facing_clock_levels 3
# A partition may be brought earlier while its earliest pair stays within
# this much past the bound (ps); the top's swaps then close those pairs.
set facing_clock_trunk_room 6.0

# Global route
set route_adjustments [list M2-M3 0.25 M4-$top_layer 0.15]

# Antennas
# The kit has neither antenna rules nor a diode cell.
set antenna_diode ""

# Detailed route
# The first route of the top leaves 47 markers at the south-west corner of
# u_bank3, where more nets cross a few gcells than they have tracks, and
# the hold stage's route left two of them as shorts. A round of repair
# routes again every net whose global route passes within 0.5 um of a
# marker: on that layout one round took up 891 nets and left no marker.
set route_time_limit 3600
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
# Only after the routed repair. One after the hold cells on the global
# routes strung weak buffers along the strip's long nets (the relay to
# u_bank3 lost 280 ps at global route) and crowded u_bank3's south-west
# corner, which the router then could not clear (1,986 markers after the
# routed hold stage). On the routed layout the repair cuts no net for its
# length and takes only pins over their limits: sign-off found one net of
# c9d7c58 over the 320 ps limit in both modes, 329 ps from
# u_context/result_key[11], which the flow had reported and left.
set slew_repair_steps {eco_hold}

# The plain repair on the global routes strung weak buffers along the
# strip's long nets too: on the top of 845e610 it took the worst setup path
# at global route from -144.8 to -222.5 ps, ten BUFx2 between the steer and
# the relay, and the router then left some 650 markers after half an hour.
# Only the tree stage repairs slews ahead of the routed repair.
set plain_slew_repair_steps {tree}

# The routed repair then meets the slew limits ahead of setup and hold: after
# them, on the top of 5f97108, it added 7,286 buffers (nets into the
# partitions over their pins' slew limits) and took setup from +11.0 to
# -116.6 ps and hold at the fast corner to -7.3 ps.
set routed_slews_first 1

# Extraction for the routed repair and the final report
# The layout tool's own extraction timed the top's hold at
# u_alerts.g_hold[2].held[1] at +16.3 ps, where sign-off found -1.1 ps on
# c9d7c58, the capture clock's gated subtree coming 24 ps later there; 14
# ends missed hold by up to 1.1 ps. The routed stages take sign-off's
# extraction instead.
set routed_extraction signoff
