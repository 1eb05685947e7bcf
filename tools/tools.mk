# Team tools

# synthesis
SYNTHESIS_TOOL ?= gatesyn
SYNTHESIZE = $(SYNTHESIS_TOOL) $(CURDIR)/tools/synth.tcl

# placement and routing, under the flow's own variable
LAYOUT_TOOL ?= /usr/local/bin/laypnr
LAYOUT_FLOW_VARIABLES = OPENROAD_EXE=$(LAYOUT_TOOL)
