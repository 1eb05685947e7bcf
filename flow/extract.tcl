# Parasitics of the routed block

set layout $::env(VIEWS_LAYOUT)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "views: extracting $layout with $rules"
read_db $layout

# extract with the kit's rules
# The kit has one rule set, so every corner gets the same parasitics and differs in its cells only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# write one file per corner
foreach corner $::env(VIEWS_CORNERS) {
  set path [string map [list %CORNER% $corner] $::env(VIEWS_SPEF)]
  write_spef $path
  puts "views: written $path"
}
