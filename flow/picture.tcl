# Layout picture

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# read the layout, placed by default
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PICTURE_DEF)]} {
  read_def $::env(PICTURE_DEF)
} else {
  read_def $results/3_place.def
}

# Hide the supply grid and the reserved-track obstructions, which would cover the cells.
set hidden {}
foreach control {Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground Blockages/Routing} {
  lappend hidden -display_option [list $control false]
}

# save the picture
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$hidden $::env(PICTURE)
puts "picture written to $::env(PICTURE)"
