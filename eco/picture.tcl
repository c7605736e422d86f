# Ring frame ECO, pictures of the changed region

set build $env(BUILD_DIR)

# Read the kit and the ECO's DEF
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $build/6_final.def

# Draw the two windows with the new cells highlighted
# One holds the ring node's registers and most new gates, the other the
# output register of bit 15 at the south edge and its new gate.
set ::windows [list \
  [file normalize $build/reports/eco_node.png] {28 0 44 10} \
  [file normalize $build/reports/eco_output.png] {203 0 219 10}]
# Only the new nets' wires are drawn, over the cells.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name eco_ring_* -highlight 0
  select -type Net -name eco_ring_* -highlight 1
  foreach {image area} $::windows {
    save_image -area $area -resolution 0.02 $image
  }
} false
