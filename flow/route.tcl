# Global routing preparation

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# pad wide cells, scan flops and clock gates
source $::env(RULES_TCL)
apply_padding_rule

# Stop when the reserved M6 and M7 tracks have lost their obstructions on the way here.
set blocked {}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL"} { dict incr blocked [$layer getName] }
}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [llength [$grid getGridY]] : [llength [$grid getGridX]]}]
  set expected [expr {($tracks + 3) / 4}]
  set found [expr {[dict exists $blocked $layer_name] ? [dict get $blocked $layer_name] : 0}]
  puts "route: $found of $expected reserved $layer_name tracks obstructed"
  if {$found < $expected} {
    error "route: reserved $layer_name tracks are not all obstructed"
  }
}

# Lower the capacity adjustment below the platform's 25%.
# The M5 straps and the reserved M6 and M7 tracks already come off as obstructions, so the stock figure counted them twice and left overflow at the record macros' pin edges.
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M5-M6 0.05
