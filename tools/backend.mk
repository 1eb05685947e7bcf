# Layout tool settings for the clock tree, routing and the timing ECO

# Bound the skew of the tree, which the layout tool would otherwise spend on data paths.
CTS_TOOL_ARGS = -max_skew 50

# Keep the ECO's timing repair local: cells stay where they are and nothing is placed again.
# Ends that miss hold are aimed 5 ps past zero, the flow's hold margin, and ends that meet hold get nothing.
ECO_TOOL_ARGS = -skip_cell_moves -skip_placing_again -hold_missed_only -hold_beyond 5
ECO_TOOL_TCL = $(CURDIR)/tools/eco_hooks.tcl

LAYOUT_BACKEND_VARIABLES = CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" ECO_TOOL_ARGS="$(ECO_TOOL_ARGS)" \
	ECO_TOOL_TCL=$(ECO_TOOL_TCL)
