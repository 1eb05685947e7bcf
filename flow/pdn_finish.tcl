# Grid vias and reserved tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Join the M5 straps to the one-track M6 straps with single VIA56 cuts.
# The grid generator finds no via rule for a 0.032 um M6 strap over a wider M5 strap, so the vias are placed here.
set via [$tech findVia VIA56]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set verticals {}
  set horizontals {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[$shape getTechLayer] eq $m5} { lappend verticals [list $swire $shape] }
      if {[$shape getTechLayer] eq $m6} { lappend horizontals $shape }
    }
  }
  foreach vertical $verticals {
    lassign $vertical swire strap
    foreach crossing $horizontals {
      if {[$crossing xMin] > [$strap xMin] || [$crossing xMax] < [$strap xMax]} continue
      if {[$crossing yMin] < [$strap yMin] || [$crossing yMax] > [$strap yMax]} continue
      set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
      set y [expr {([$crossing yMin] + [$crossing yMax]) / 2}]
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr added
    }
  }
}
puts "grid: $added M5 to M6 vias added"

# reserve tracks for the routes over the slices
source $::env(RULES_TCL)
apply_track_rule

# Write the floorplan as DEF, since viewers and checks outside the flow read DEF.
write_def $::env(RESULTS_DIR)/2_floorplan.def
