# Layout tool settings for the clock tree and routing

# Bound the skew of the tree, which the layout tool would otherwise spend on data paths.
CTS_TOOL_ARGS = -max_skew 50

# Hold the clock trunk nets to the clock layers with the tool's own per-net layer range.
TRUNK_ROUTING_TCL = $(CURDIR)/tools/trunk_routing.tcl

LAYOUT_BACKEND_VARIABLES = CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" TRUNK_ROUTING_TCL=$(TRUNK_ROUTING_TCL)
