# Ring frame ECO, netlist edit

source flow/load_corners.tcl
source eco/eco.tcl
set block [ord::get_db_block]

# Registers that the change reads or rewires
set stage1_valid [register {stage1_valid$_DFF_P_}]
set position0 [register {stage1_position[0]$_DFF_P_}]
set position1 [register {stage1_position[1]$_DFF_P_}]
set frame_match [register {frame_match$_DFFE_PP_}]
set frame_write [register {frame_write$_DFFE_PP_}]
set stage2_data15 [register {stage2_data[15]$_DFF_P_}]
set out_data15 [register {ring_out_data[15]$_DFF_P_}]

# Name the signals read by the new gates
# The flops hold each value on QN. The valid input and the synchronized
# reset are taken where the stage 1 valid flop reads them, next to the node.
set valid_n [pin_net $stage1_valid QN]
set position0_n [pin_net $position0 QN]
set position1_n [pin_net $position1 QN]
set match_n [pin_net $frame_match QN]
set valid_gate [driver [pin_net $stage1_valid D]]
expect_master $valid_gate AND2*
set reset [pin_net $valid_gate A]
set ring_valid [pin_net $valid_gate B]
if {[net_source $reset] eq "ring_in_valid"} {
  lassign [list $ring_valid $reset] reset ring_valid
}
if {[net_source $ring_valid] ne "ring_in_valid"} {
  error "the stage 1 valid flop does not read ring_in_valid"
}

# Decide the reply as the header leaves stage 2
# ring_out_data[15] takes stage 2's bit 15, or 1 where a header for this
# node has its address word in stage 1 and its data word at the input.
set out_data15_gate [driver [pin_net $out_data15 D]]
expect_master $out_data15_gate INV*
expect_loads [pin_net $out_data15 D] 1
set stage2_data15_n [pin_net $out_data15_gate A]
set reply_frame [add_gate eco_ring_reply_frame NOR3x1_ASAP7_75t_L [list A $valid_n B $position0_n C $match_n]]
# The reply gate stands by the node and drives the wire of about 175 um to
# the output register at the south edge, so it takes twice the drive.
set reply_n [add_gate eco_ring_reply_n NAND3x2_ASAP7_75t_L [list A $reply_frame B $position1_n C $ring_valid]]
set out_data15_d [add_gate eco_ring_out_data15 NAND2x1_ASAP7_75t_L [list A $stage2_data15_n B $reply_n]]
move_pin $out_data15 D $out_data15_d
remove_gate $out_data15_gate

# Drop the reply from stage 2
# Bit 15 of stage 2 was forced where a matching header stood in stage 1
# with position 0. That term enters one AND-OR gate beside ~do_read, which
# is 1 whenever the position is 0, so tying the term to ~do_read leaves
# stage 2 the plain mux of read data and stage 1.
set stage2_gate [driver [pin_net $stage2_data15 D]]
expect_master $stage2_gate NOR2*
set stage2_andor [driver [pin_net $stage2_gate A]]
expect_master $stage2_andor AO32*
set header_n [pin_net $stage2_andor A2]
set header_inverter [driver $header_n]
expect_master $header_inverter INV*
expect_loads $header_n 1
if {[[pin_net $header_inverter A] getName] ne [[pin_net $position0 D] getName]} {
  error "the stage 2 header term is not the inverse of stage 1's header position"
}
move_pin $stage2_andor A2 [pin_net $stage2_andor A3]
remove_gate $header_inverter

# Hunt for a gap after a ring reset
# Position code 3 is loaded in reset where a word is offered, and kept
# while valid words follow: each position bit becomes
# reset ? (old | valid & hunt) : valid, since the old position logic gives
# 0 at code 3.
set hunt_or_reset [add_gate eco_ring_hunt_or_reset OAI21x1_ASAP7_75t_L [list A1 $position0_n A2 $position1_n B $reset]]
foreach flop [list $position0 $position1] bit {0 1} {
  set old_d [pin_net $flop D]
  set new_d [add_gate eco_ring_position$bit AO22x1_ASAP7_75t_L [list A1 $reset A2 $old_d B1 $ring_valid B2 $hunt_or_reset]]
  move_pin $flop D $new_d
}

# Take no header while hunting
# frame_match and frame_write hold unless a header arrives; the hold term
# gains reset & hunt, so a word at code 3 is never taken as a header.
set match_gate [driver [pin_net $frame_match D]]
expect_master $match_gate OAI22*
set hold [pin_net $match_gate A2]
expect_master [driver $hold] AO32*
set hunt [add_gate eco_ring_hunt NOR2x1_ASAP7_75t_L [list A $position0_n B $position1_n]]
set new_hold [add_gate eco_ring_header_hold AO21x1_ASAP7_75t_L [list A1 $reset A2 $hunt B $hold]]
set hold_loads {}
foreach term [$hold getITerms] {
  if {[$term isInputSignal] && [[$term getInst] getName] ne "eco_ring_header_hold_gate"} {
    lappend hold_loads $term
  }
}
if {[llength $hold_loads] != 3} {
  error "the header hold term has [llength $hold_loads] loads, where 3 are expected"
}
foreach term $hold_loads {
  move_pin [$term getInst] [[$term getMTerm] getName] $new_hold
}

# Save the edited netlist and the nets to route again
# The new cells are not placed yet.
set file [open $build/8_1_touched.txt w]
puts $file [join [lsort $::eco_touched] \n]
close $file
puts "ECO: [llength $::eco_touched] nets touched"
write_db $build/8_1_edit.odb
