# Detailed placement hook

# pad wide cells, scan flops and clock gates
source $::env(FEX_FLOW_DIR)/place.tcl

# Add the spare cells of a derivative that sets a spare lattice, between global and detailed placement.
# The flow sources this hook inside a procedure, so the spare script runs at global level, where its own
# procedures find its settings.
if {[info exists ::env(FEX_SPARE_PITCH)]} {
  uplevel #0 [list source $::env(FEX_FLOW_DIR)/spares.tcl]
}
