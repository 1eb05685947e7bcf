# 900 MHz part

# sources
# The part implements the released RTL with the patches in eco/.
GRADE_SOURCE = eco1

# core clock in ps
GRADE_CORE_PERIOD = 1111

# floorplan
# The core starts one row above the south edge, as in the 1 GHz grade, so that the first row's VSS rail, its via
# stacks and the ends of the M5 and M9 straps, which the grid stops at the core edge, stay inside the outline.
GRADE_CORE_AREA = 0 0.270 236.032 354.048

# placement
# Keep global placement off a 3 um strip along the export macros' pin face, as in the 1 GHz grade, whose first
# routing in this floorplan overflowed one M6 track in the gcell beside that face.
GRADE_FLOW_SETTINGS = FEX_EXPORT_FACE_STRIP=3.0

# global routing
# Take nothing off M4 and M5 beyond their obstructions. The via pads of the M5 straps already come off M4 as
# obstructions, as in the 1 GHz grade, and the straps themselves off M5, so the platform's share counts them twice.
# The first routing of the part left one M5 edge one track over the adjusted capacity, with free tracks (GRT-9010),
# at the pin face of bank 5's record macro.
GRADE_FLOW_SETTINGS += FEX_ROUTE_ADJUSTMENTS="M4 0.0 M5 0.0"
