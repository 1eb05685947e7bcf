# Floorplan hook

# scan flops in place of plain flops
source $::env(FEX_FLOW_DIR)/scan_swap.tcl
