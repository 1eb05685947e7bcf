# Placed DEF with one macro flipped

# Usage: openroad -exit tests/cases/flipped_macro.tcl, with PLATFORM_DIR, PLACED_DEF and FLIPPED_DEF set.
set platform $::env(PLATFORM_DIR)

# read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

# Mirror bank 0's record macro about its vertical axis, so its pins face the west edge instead of channel A.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_bank_0*u_record* [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    puts "flipping [$inst getName] from [$inst getOrient] to MX"
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_def $::env(FLIPPED_DEF)
puts "written $::env(FLIPPED_DEF)"
