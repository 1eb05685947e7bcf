# Layout tool settings for the clock tree, routing and the timing ECO

# Bound the skew of the tree, which the layout tool would otherwise spend on data paths.
CTS_TOOL_ARGS = -max_skew 50

# Hold the clock trunk nets to the clock layers with the tool's own per-net layer range.
TRUNK_ROUTING_TCL = $(CURDIR)/tools/trunk_routing.tcl

# Keep the ECO's timing repair local: cells stay where they are and nothing is placed again.
# Ends that miss hold are aimed 5 ps past zero, and ends that meet hold get nothing.
ECO_TOOL_ARGS = -skip_cell_moves -skip_placing_again -hold_missed_only -hold_beyond 5
ECO_TOOL_TCL = $(CURDIR)/tools/eco_hooks.tcl

LAYOUT_BACKEND_VARIABLES = CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" TRUNK_ROUTING_TCL=$(TRUNK_ROUTING_TCL) \
	ECO_TOOL_ARGS="$(ECO_TOOL_ARGS)" ECO_TOOL_TCL=$(ECO_TOOL_TCL)
