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
# Take nothing off M4, M5 and M6 beyond their obstructions, and 5% off M3. The via pads of the M5 straps already
# come off M4 as obstructions, as in the 1 GHz grade, and the M5 and M6 straps off their own layers, so the
# platform's share counts them twice. The first routings of the part left one or two edges one track over the
# adjusted capacity with free tracks (GRT-9010) at the pin face of bank 5's record macro, on M5, then on M3 and M6
# as each layer was freed. With these figures global routing of the same clock tree database ends without overflow
# (run base-grt, +95.6 ps of setup).
GRADE_FLOW_SETTINGS += FEX_ROUTE_ADJUSTMENTS="M3 0.05 M4 0.0 M5 0.0 M6 0.0"

# timing ECO
# Count hold below 5 ps as missed on the routed database, as in the compact derivative, whose sign-off read the worst
# hold 1.5 ps lower than the ECO's own timing of the same layout. The first routed database of the part had +1.0 ps
# of hold at the fast corner in the ECO's timing.
GRADE_FLOW_SETTINGS += FEX_ECO_HOLD_MARGIN=5
