# Design load at the slow and fast corners

set level $env(LEVEL)
set build $env(BUILD_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(THREADS)

# Read the kit and the blocks
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}

# Read both corners
# The SRAMs' typical view serves both.
define_corners slow fast
foreach lib [concat $env(CELL_LIBS) $env(MACRO_LIBS) $env(BLOCK_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_CELL_LIBS) $env(MACRO_LIBS) $env(FAST_BLOCK_LIBS)] {
  read_liberty -corner fast $lib
}

# Read the design
read_db $env(STAGE_INPUT)

# Read the constraints
# Behind the clock tree the port budgets count from the mean clock arrival,
# which the constraints find only once the tree is marked as built.
if {[info exists env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
foreach sdc $env(SDC_FILES) {
  read_sdc $sdc
}
if {[info exists env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# Set wire values and cell choices
# The platform's clock wire value is an average over layers; the tree runs
# on M5, whose resistance is less than half of it.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $env(PNR_DONT_USE)
set_opt_config -keep_sizing_vt 1
source flow/$level/settings.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Repair slew and load, with scan_en free at the steps that the level lists
# The functional case holds scan_en constant, which hides its tree from the
# repair; the shift mode drives that net, so its slews count too. Steps that
# the level does not list keep the plain repair (tree, route, unless the
# level lists its own plain_slew_repair_steps) or none (route_hold,
# eco_hold).
proc repair_slews {step} {
  global slew_repair_steps plain_slew_repair_steps
  if {![info exists plain_slew_repair_steps]} {
    set plain_slew_repair_steps {tree route}
  }
  if {[lsearch -exact $slew_repair_steps $step] >= 0} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
  } elseif {$step in $plain_slew_repair_steps} {
    repair_design
  }
}
