# Clock trunk layers for laypnr

# Name the nets as the timer does, without the database's escapes.
set trunk_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set held [get_nets -quiet [lmap name $trunk_nets {string map {\\ {} [ \\[ ] \\]} $name}]]
if {[llength $held] != [llength $trunk_nets]} {
  error "route: [llength $held] of [llength $trunk_nets] trunk nets found by the timer"
}
set_net_routing -layers $trunk_layers $held
puts "route: [llength $held] trunk nets held to $trunk_layers"
