# Layout tool settings for the clock tree and routing

# Bound the skew of the tree, which the layout tool would otherwise spend on data paths.
CTS_TOOL_ARGS = -max_skew 50

LAYOUT_BACKEND_VARIABLES = CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
