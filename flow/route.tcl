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

# Apply a grade's own adjustments, pairs of layer range and figure, after these.
if {[info exists ::env(FEX_ROUTE_ADJUSTMENTS)]} {
  foreach {layers adjustment} $::env(FEX_ROUTE_ADJUSTMENTS) {
    puts "route: capacity adjustment $adjustment on $layers"
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# Return whether a buffer or inverter of the clock tree lies below a net, through clock gates too, and
# collect every net of the tree with that answer.
proc mark_trunk {net} {
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKBUF|INV|CKINV|ICG)} $master]} continue
    if {![string match ICG* $master]} { set trunk 1 }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [mark_trunk [$output getNet]]} {
        set trunk 1
      }
    }
  }
  dict set ::clock_nets [$net getName] $trunk
  return $trunk
}

# collect the clock trunk nets
set ::clock_nets [dict create]
foreach port {clk_core clk_fabric} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "route: clock port $port not found"
  }
  mark_trunk [$bterm getNet]
}
set trunk_nets [dict keys [dict filter $::clock_nets value 1]]
puts "route: [dict size $::clock_nets] clock nets, [llength $trunk_nets] trunk nets"

# Hold every trunk net to the clock layers.
# The router gives set_routing_layers -clock only to clock nets that touch no register or clock gate clock
# pin, so the nets into gated branches would otherwise fall to the signal layers.
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
  source $::env(TRUNK_ROUTING_TCL)
} else {
  puts "route: no TRUNK_ROUTING_TCL, trunk nets get the clock layers only where the router gives them"
}
