# Placement picture

set build $env(BUILD_DIR)

# Read the kit and the placed DEF
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $build/3_place.def

# Draw cells, macros and pins without nets and the grid
set ::image [file normalize $build/reports/placement.png]
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
  save_image -resolution 0.15 $::image
} false
