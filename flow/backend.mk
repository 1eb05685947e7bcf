# Clock tree, routing and finishing settings for fex

# The flow may be started on this file alone, which then reads the main settings first.
ifndef DESIGN_NAME
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
endif

# constraints sourced again once the tree is built
export FEX_SDC = $(FEX_ROOT)/constraints/func.sdc

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 50
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FEX_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FEX_FLOW_DIR)/cts_repair.tcl

# timing repair, in ps
# Hold is repaired 10 ps beyond the derated check to cover the step from estimated to extracted wires,
# which took up to 12 ps off scan input and SRAM write data paths.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Keep 10% from the Liberty slew and capacitance limits, which extracted wires passed by up to 12 ps.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FEX_FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FEX_FLOW_DIR)/route_check.tcl

# detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FEX_FLOW_DIR)/detail_route.tcl

# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing
# The kit ships no layout for any fakeram7 macro, so the merge leaves them as empty cells.
export GDS_ALLOW_EMPTY = fakeram7_.*
export PRE_FINAL_REPORT_TCL = $(FEX_FLOW_DIR)/finish.tcl
