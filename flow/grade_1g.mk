# 1 GHz speed grade

# sources
# The grade implements release 1.1, the released RTL with the patches in eco/.
GRADE_SOURCE = eco1

# core clock in ps
GRADE_CORE_PERIOD = 1000

# floorplan
# The core starts one row above the south edge, so that the first row's VSS rail, its via stacks and the ends of
# the M5 and M9 straps, which the grid stops at the core edge, stay inside the outline. The die and macros keep
# the 900 MHz part's places.
GRADE_CORE_AREA = 0 0.270 236.032 354.048

# placement
# Keep global placement off a 3 um strip along the export macros' pin face. The first routing of the grade
# overflowed one M6 track in the gcell beside that face, among the stream's data multiplexers.
GRADE_FLOW_SETTINGS = FEX_EXPORT_FACE_STRIP=3.0

# global routing
# Take nothing off M4 beyond its obstructions. Every placement of the grade left one or two M4 edges over by
# one track in the gcells of an M5 strap column above bank 2's record macro, where the close record buses of
# the south banks run to the spine. The via pads of the straps already come off M4 as obstructions, so the
# platform's share counted them twice there, and 5% still left one edge over.
GRADE_FLOW_SETTINGS += FEX_ROUTE_ADJUSTMENTS="M4 0.0"
