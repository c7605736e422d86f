# Parasitics of a final layout

source [file join [file dirname [info script]] check_common.tcl]
set check_name SPEF

# Read the layout
set level [setting LEVEL]
set input [setting CHECK_INPUT build]
set stage [setting CHECK_STAGE 6_final]
set layout [need $input/$level/$stage.odb]
puts "$check_name: extracting $layout"
read_db $layout

# Extract with the kit's rules, which serve every corner
set_extraction_rules_file [need [setting PLATFORM_DIR]/rcx_patterns.rules]
extract_parasitics -for_timing
set spef $input/$level/$stage.spef
write_spef $spef
need $spef
puts "$check_name: wrote $spef"
verdict "$level ([source_name])"
